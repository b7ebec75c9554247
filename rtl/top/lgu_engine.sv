module lgu_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [63:0]  act_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // not used by a slave without wait states or protection
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 32 to 39 are stitched after placement
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // register block
  logic        req;
  logic        reset_ack;
  logic [10:0] hold_length;
  logic [15:0] hold_tiles;
  logic [7:0]  hold_enable;
  logic [39:0] hold_shift;
  logic        ack;
  logic        reset_flag;
  logic        active;
  logic        tile_toggle;
  logic        done_toggle;

  lgu_ahb_regs u_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .req         (req),
    .reset_ack   (reset_ack),
    .hold_length (hold_length),
    .hold_tiles  (hold_tiles),
    .hold_enable (hold_enable),
    .hold_shift  (hold_shift),
    .ack         (ack),
    .reset_flag  (reset_flag),
    .active      (active),
    .tile_toggle (tile_toggle),
    .done_toggle (done_toggle)
  );

  // core control
  logic        reset_seen;
  logic        reset_root;
  logic        run_start;
  logic        active_next;
  logic        tile_end;
  logic        run_drained;
  logic [10:0] length;
  logic [15:0] tiles;
  logic [7:0]  token_enable;
  logic [39:0] token_shift;

  lgu_core_ctrl u_core_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reset_seen   (reset_seen),
    .reset_root   (reset_root),
    .req          (req),
    .reset_ack    (reset_ack),
    .hold_length  (hold_length),
    .hold_tiles   (hold_tiles),
    .hold_enable  (hold_enable),
    .hold_shift   (hold_shift),
    .ack          (ack),
    .reset_flag   (reset_flag),
    .active       (active),
    .tile_toggle  (tile_toggle),
    .done_toggle  (done_toggle),
    .run_start    (run_start),
    .active_next  (active_next),
    .tile_end     (tile_end),
    .run_drained  (run_drained),
    .length       (length),
    .tiles        (tiles),
    .token_enable (token_enable),
    .token_shift  (token_shift)
  );

  // distributor
  logic         last_base;
  logic         gather_end;
  logic         rank_read;
  logic [2:0]   rank_token;
  logic [2:0]   q_token;
  logic [2:0]   q_pair;
  logic [15:0]  q_data;
  logic         block_done;
  logic         credit_return;
  logic [37:0]  control;
  logic [255:0] wt_data;

  lgu_distributor u_distributor (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_root    (reset_root),
    .reset_seen    (reset_seen),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .run_start     (run_start),
    .active_next   (active_next),
    .length        (length),
    .tiles         (tiles),
    .tile_end      (tile_end),
    .run_drained   (run_drained),
    .last_base     (last_base),
    .gather_end    (gather_end),
    .rank_read     (rank_read),
    .rank_token    (rank_token),
    .q_token       (q_token),
    .q_pair        (q_pair),
    .q_data        (q_data),
    .block_done    (block_done),
    .credit_return (credit_return),
    .control       (control),
    .wt_data       (wt_data)
  );

  // spine
  logic [3:0]   column_rst_n;
  logic [147:0] column_control;
  logic [255:0] slice_word;

  lgu_spine u_spine (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_root     (reset_root),
    .control        (control),
    .wt_data        (wt_data),
    .column_rst_n   (column_rst_n),
    .column_control (column_control),
    .slice_word     (slice_word)
  );

  // gather
  logic [511:0] rk_data;

  lgu_gather u_gather (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_root   (reset_root),
    .last_base    (last_base),
    .gather_end   (gather_end),
    .rank_read    (rank_read),
    .rank_token   (rank_token),
    .rk_data      (rk_data),
    .token_enable (token_enable),
    .token_shift  (token_shift),
    .q_token      (q_token),
    .q_pair       (q_pair),
    .q_data       (q_data)
  );

  // collector
  logic [7:0]    ro_valid;
  logic [7:0]    ro_ready;
  logic [2047:0] ro_data;

  lgu_collector u_collector (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_root    (reset_root),
    .block_done    (block_done),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .ro_data       (ro_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .credit_return (credit_return)
  );

  // slices, column s mod 4, control fields as the sequencer packs them
  lgu_slice u_slice0 (
    .clk      (clk),
    .rst_n    (column_rst_n[0]),
    .bc_valid (column_control[36]),
    .bc_up    (column_control[35]),
    .bc_token (column_control[34:32]),
    .bc_group (column_control[31:28]),
    .bc_first (column_control[27]),
    .bc_last  (column_control[26]),
    .bc_rpair (column_control[25:23]),
    .bc_lpair (column_control[22:21]),
    .bc_data  (column_control[20:5]),
    .bc_rkrd  (column_control[4]),
    .wt_valid (column_control[3]),
    .wt_sel   (column_control[2:0]),
    .wt_data  (slice_word[31:0]),
    .ro_valid (ro_valid[0]),
    .ro_ready (ro_ready[0]),
    .ro_data  (ro_data[255:0]),
    .rk_data  (rk_data[63:0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (scan_out[3:0])
  );

  lgu_slice u_slice1 (
    .clk      (clk),
    .rst_n    (column_rst_n[1]),
    .bc_valid (column_control[73]),
    .bc_up    (column_control[72]),
    .bc_token (column_control[71:69]),
    .bc_group (column_control[68:65]),
    .bc_first (column_control[64]),
    .bc_last  (column_control[63]),
    .bc_rpair (column_control[62:60]),
    .bc_lpair (column_control[59:58]),
    .bc_data  (column_control[57:42]),
    .bc_rkrd  (column_control[41]),
    .wt_valid (column_control[40]),
    .wt_sel   (column_control[39:37]),
    .wt_data  (slice_word[63:32]),
    .ro_valid (ro_valid[1]),
    .ro_ready (ro_ready[1]),
    .ro_data  (ro_data[511:256]),
    .rk_data  (rk_data[127:64]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (scan_out[7:4])
  );

  lgu_slice u_slice2 (
    .clk      (clk),
    .rst_n    (column_rst_n[2]),
    .bc_valid (column_control[110]),
    .bc_up    (column_control[109]),
    .bc_token (column_control[108:106]),
    .bc_group (column_control[105:102]),
    .bc_first (column_control[101]),
    .bc_last  (column_control[100]),
    .bc_rpair (column_control[99:97]),
    .bc_lpair (column_control[96:95]),
    .bc_data  (column_control[94:79]),
    .bc_rkrd  (column_control[78]),
    .wt_valid (column_control[77]),
    .wt_sel   (column_control[76:74]),
    .wt_data  (slice_word[95:64]),
    .ro_valid (ro_valid[2]),
    .ro_ready (ro_ready[2]),
    .ro_data  (ro_data[767:512]),
    .rk_data  (rk_data[191:128]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (scan_out[11:8])
  );

  lgu_slice u_slice3 (
    .clk      (clk),
    .rst_n    (column_rst_n[3]),
    .bc_valid (column_control[147]),
    .bc_up    (column_control[146]),
    .bc_token (column_control[145:143]),
    .bc_group (column_control[142:139]),
    .bc_first (column_control[138]),
    .bc_last  (column_control[137]),
    .bc_rpair (column_control[136:134]),
    .bc_lpair (column_control[133:132]),
    .bc_data  (column_control[131:116]),
    .bc_rkrd  (column_control[115]),
    .wt_valid (column_control[114]),
    .wt_sel   (column_control[113:111]),
    .wt_data  (slice_word[127:96]),
    .ro_valid (ro_valid[3]),
    .ro_ready (ro_ready[3]),
    .ro_data  (ro_data[1023:768]),
    .rk_data  (rk_data[255:192]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (scan_out[15:12])
  );

  lgu_slice u_slice4 (
    .clk      (clk),
    .rst_n    (column_rst_n[0]),
    .bc_valid (column_control[36]),
    .bc_up    (column_control[35]),
    .bc_token (column_control[34:32]),
    .bc_group (column_control[31:28]),
    .bc_first (column_control[27]),
    .bc_last  (column_control[26]),
    .bc_rpair (column_control[25:23]),
    .bc_lpair (column_control[22:21]),
    .bc_data  (column_control[20:5]),
    .bc_rkrd  (column_control[4]),
    .wt_valid (column_control[3]),
    .wt_sel   (column_control[2:0]),
    .wt_data  (slice_word[159:128]),
    .ro_valid (ro_valid[4]),
    .ro_ready (ro_ready[4]),
    .ro_data  (ro_data[1279:1024]),
    .rk_data  (rk_data[319:256]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[19:16]),
    .scan_out (scan_out[19:16])
  );

  lgu_slice u_slice5 (
    .clk      (clk),
    .rst_n    (column_rst_n[1]),
    .bc_valid (column_control[73]),
    .bc_up    (column_control[72]),
    .bc_token (column_control[71:69]),
    .bc_group (column_control[68:65]),
    .bc_first (column_control[64]),
    .bc_last  (column_control[63]),
    .bc_rpair (column_control[62:60]),
    .bc_lpair (column_control[59:58]),
    .bc_data  (column_control[57:42]),
    .bc_rkrd  (column_control[41]),
    .wt_valid (column_control[40]),
    .wt_sel   (column_control[39:37]),
    .wt_data  (slice_word[191:160]),
    .ro_valid (ro_valid[5]),
    .ro_ready (ro_ready[5]),
    .ro_data  (ro_data[1535:1280]),
    .rk_data  (rk_data[383:320]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[23:20]),
    .scan_out (scan_out[23:20])
  );

  lgu_slice u_slice6 (
    .clk      (clk),
    .rst_n    (column_rst_n[2]),
    .bc_valid (column_control[110]),
    .bc_up    (column_control[109]),
    .bc_token (column_control[108:106]),
    .bc_group (column_control[105:102]),
    .bc_first (column_control[101]),
    .bc_last  (column_control[100]),
    .bc_rpair (column_control[99:97]),
    .bc_lpair (column_control[96:95]),
    .bc_data  (column_control[94:79]),
    .bc_rkrd  (column_control[78]),
    .wt_valid (column_control[77]),
    .wt_sel   (column_control[76:74]),
    .wt_data  (slice_word[223:192]),
    .ro_valid (ro_valid[6]),
    .ro_ready (ro_ready[6]),
    .ro_data  (ro_data[1791:1536]),
    .rk_data  (rk_data[447:384]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[27:24]),
    .scan_out (scan_out[27:24])
  );

  lgu_slice u_slice7 (
    .clk      (clk),
    .rst_n    (column_rst_n[3]),
    .bc_valid (column_control[147]),
    .bc_up    (column_control[146]),
    .bc_token (column_control[145:143]),
    .bc_group (column_control[142:139]),
    .bc_first (column_control[138]),
    .bc_last  (column_control[137]),
    .bc_rpair (column_control[136:134]),
    .bc_lpair (column_control[133:132]),
    .bc_data  (column_control[131:116]),
    .bc_rkrd  (column_control[115]),
    .wt_valid (column_control[114]),
    .wt_sel   (column_control[113:111]),
    .wt_data  (slice_word[255:224]),
    .ro_valid (ro_valid[7]),
    .ro_ready (ro_ready[7]),
    .ro_data  (ro_data[2047:1792]),
    .rk_data  (rk_data[511:448]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[31:28]),
    .scan_out (scan_out[31:28])
  );

  assign scan_out[39:32] = '0;

endmodule
