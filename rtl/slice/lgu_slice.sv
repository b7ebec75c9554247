module lgu_slice #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bc_valid,
  input  logic                bc_up,
  input  logic [2:0]          bc_token,
  input  logic [3:0]          bc_group,
  input  logic                bc_first,
  input  logic                bc_last,
  input  logic [2:0]          bc_rpair,
  input  logic [1:0]          bc_lpair,
  input  logic [15:0]         bc_data,
  input  logic                bc_rkrd,
  input  logic                wt_valid,
  input  logic [2:0]          wt_sel,
  input  logic [31:0]         wt_data,
  output logic                ro_valid,
  input  logic                ro_ready,
  output logic [32*LANES-1:0] ro_data,
  output logic [63:0]         rk_data,
  input  logic                scan_en,
  // chains are stitched after placement, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out
);

  logic [LANES/2-1:0]  shadow_load;
  logic                active_load;
  logic                a_load;
  logic [15:0]         x_pair;
  logic [LANES-1:0]    lane_product;
  logic                use_shadow;
  logic [LANES-1:0]    lane_dot;
  logic [LANES-1:0]    lane_acc;
  logic                acc_restart;
  logic                sum_enable;
  logic                sum_use_acc;
  logic                result_load;
  logic                rank_step;
  logic                rank_first;
  logic [2:0]          rank_token;
  logic                rank_read;
  logic                read_enable;
  logic                read_bank;
  logic [5:0]          read_address;
  logic                capture;
  logic                clear;
  logic                write_enable;
  logic                write_bank;
  logic [5:0]          write_address;
  logic [32*LANES-1:0] read_data;
  logic [32*LANES-1:0] write_data;

  assign scan_out = '0;

  lgu_slice_ctrl #(
    .LANES (LANES)
  ) ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_valid      (bc_valid),
    .bc_up         (bc_up),
    .bc_token      (bc_token),
    .bc_group      (bc_group),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_rpair      (bc_rpair),
    .bc_lpair      (bc_lpair),
    .bc_data       (bc_data),
    .bc_rkrd       (bc_rkrd),
    .wt_valid      (wt_valid),
    .wt_sel        (wt_sel),
    .ro_ready      (ro_ready),
    .ro_valid      (ro_valid),
    .shadow_load   (shadow_load),
    .active_load   (active_load),
    .a_load        (a_load),
    .x_pair        (x_pair),
    .lane_product  (lane_product),
    .use_shadow    (use_shadow),
    .lane_dot      (lane_dot),
    .lane_acc      (lane_acc),
    .acc_restart   (acc_restart),
    .sum_enable    (sum_enable),
    .sum_use_acc   (sum_use_acc),
    .result_load   (result_load),
    .rank_step     (rank_step),
    .rank_first    (rank_first),
    .rank_token    (rank_token),
    .rank_read     (rank_read),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .capture       (capture),
    .clear         (clear),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address)
  );

  // lanes, lane 2k+1 takes the upper half of the word of lane pair k
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lgu_lane lane_unit (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .shadow_load    (shadow_load[lane / 2]),
      .weight_pair    (wt_data[16*(lane % 2) +: 16]),
      .active_load    (active_load),
      .product_enable (lane_product[lane]),
      .use_shadow     (use_shadow),
      .x_pair         (x_pair),
      .dot_enable     (lane_dot[lane]),
      .acc_enable     (lane_acc[lane]),
      .acc_restart    (acc_restart),
      .sum_enable     (sum_enable),
      .sum_use_acc    (sum_use_acc),
      .read_data      (read_data[32*lane +: 32]),
      .sum            (write_data[32*lane +: 32]),
      .result_load    (result_load),
      .result         (ro_data[32*lane +: 32])
    );
  end

  lgu_rank rank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_load  (a_load),
    .a_word  (wt_data),
    .step    (rank_step),
    .first   (rank_first),
    .token   (rank_token),
    .x_pair  (x_pair),
    .read    (rank_read),
    .rk_data (rk_data)
  );

  lgu_psum_store #(
    .LANES (LANES)
  ) store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .capture       (capture),
    .clear         (clear),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
