module lgu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  // htrans[0] only tells SEQ from NONSEQ, which a slave without wait states treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  output logic        req,
  output logic        reset_ack,
  output logic [10:0] hold_length,
  output logic [15:0] hold_tiles,
  output logic [7:0]  hold_enable,
  output logic [39:0] hold_shift,
  input  logic        ack,
  input  logic        reset_flag,
  input  logic        active,
  input  logic        tile_toggle,
  input  logic        done_toggle
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] LENGTH = 6'h02;
  localparam logic [5:0] TILES = 6'h03;
  localparam logic [5:0] TOKENS0 = 6'h04;
  localparam logic [5:0] TOKENS1 = 6'h05;
  localparam logic [5:0] SHIFT0 = 6'h08;
  localparam logic [5:0] SHIFT1 = 6'h09;
  localparam logic [5:0] SHIFT2 = 6'h0A;
  localparam logic [5:0] SHIFT3 = 6'h0B;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // core status crossing
  logic ack_sync;
  logic reset_flag_sync;
  logic active_sync;
  logic tile_sync;
  logic done_sync;

  lgu_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk      (hclk),
    .data_in  ({done_toggle, tile_toggle, active, reset_flag, ack}),
    .data_out ({done_sync, tile_sync, active_sync, reset_flag_sync, ack_sync})
  );

  // These follow the synchronized toggles in reset too, so that no change is counted when hresetn ends.
  logic tile_seen;
  logic done_seen;

  always_ff @(posedge hclk) begin
    tile_seen <= tile_sync;
    done_seen <= done_sync;
  end

  logic tile_change;
  logic done_change;

  assign tile_change = (tile_sync != tile_seen) && !reset_flag_sync;
  assign done_change = (done_sync != done_seen) && !reset_flag_sync;

  // address phase
  logic       taken;
  logic       data_write;
  logic [5:0] data_index;

  assign taken = hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_index <= '0;
    end else begin
      data_write <= taken && hwrite && hsize == 3'd2 && haddr[1:0] == 2'd0;
      data_index <= haddr[7:2];
    end
  end

  // data phase writes
  logic write_ctrl;
  logic write_status;
  logic write_length;
  logic write_tiles;
  logic write_tokens0;
  logic write_tokens1;
  logic [3:0] write_shift;

  assign write_ctrl = data_write && data_index == CTRL;
  assign write_status = data_write && data_index == STATUS;
  assign write_length = data_write && data_index == LENGTH;
  assign write_tiles = data_write && data_index == TILES;
  assign write_tokens0 = data_write && data_index == TOKENS0;
  assign write_tokens1 = data_write && data_index == TOKENS1;
  assign write_shift[0] = data_write && data_index == SHIFT0;
  assign write_shift[1] = data_write && data_index == SHIFT1;
  assign write_shift[2] = data_write && data_index == SHIFT2;
  assign write_shift[3] = data_write && data_index == SHIFT3;

  // configuration
  logic [10:0] length;
  logic [15:0] tiles;
  logic [3:0]  adapter [8];
  logic [7:0]  enable;
  logic [4:0]  shift [16];
  logic [10:0] length_next;
  logic [15:0] tiles_next;
  logic [3:0]  adapter_next [8];
  logic [7:0]  enable_next;
  logic [4:0]  shift_next [16];

  always_comb begin
    length_next = write_length ? hwdata[10:0] : length;
    tiles_next = write_tiles ? hwdata[15:0] : tiles;
    for (int token = 0; token < 8; token++) begin
      if ((token < 4) ? write_tokens0 : write_tokens1) begin
        adapter_next[token] = hwdata[8 * (token % 4) +: 4];
        enable_next[token] = hwdata[8 * (token % 4) + 7];
      end else begin
        adapter_next[token] = adapter[token];
        enable_next[token] = enable[token];
      end
    end
    for (int index = 0; index < 16; index++) begin
      if (write_shift[index / 4])
        shift_next[index] = hwdata[8 * (index % 4) +: 5];
      else
        shift_next[index] = shift[index];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      length <= '0;
      tiles <= '0;
      enable <= '0;
      for (int token = 0; token < 8; token++)
        adapter[token] <= '0;
      for (int index = 0; index < 16; index++)
        shift[index] <= '0;
    end else begin
      length <= length_next;
      tiles <= tiles_next;
      enable <= enable_next;
      adapter <= adapter_next;
      shift <= shift_next;
    end
  end

  // START handshake
  logic        pending;
  logic        start;
  logic        start_accept;
  logic        reset_event;
  logic [1:0]  run_count;
  logic        aborted;
  logic        refused;
  logic [15:0] tiles_done;
  logic        req_next;
  logic        reset_ack_next;
  logic [1:0]  run_count_next;
  logic        aborted_next;
  logic        refused_next;
  logic [15:0] tiles_done_next;

  assign pending = req || ack_sync || reset_flag_sync || reset_ack;
  assign start = write_ctrl && hwdata[0];
  assign start_accept = start && !pending;
  assign reset_event = reset_flag_sync && !reset_ack;

  always_comb begin
    req_next = start_accept || (req && !ack_sync && !reset_event);
    reset_ack_next = reset_event || (reset_ack && reset_flag_sync);

    // a run that ends after a fabric reset finds the count already at zero
    if (reset_event)
      run_count_next = '0;
    else if (start_accept && !done_change)
      run_count_next = run_count + 2'd1;
    else if (done_change && !start_accept && run_count != 2'd0)
      run_count_next = run_count - 2'd1;
    else
      run_count_next = run_count;

    aborted_next = (reset_event && run_count != 2'd0) || (aborted && !(write_status && hwdata[8]));
    refused_next = (start && pending) || (refused && !(write_status && hwdata[9]));

    if (start_accept)
      tiles_done_next = '0;
    else if (tile_change)
      tiles_done_next = tiles_done + 16'd1;
    else
      tiles_done_next = tiles_done;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
      reset_ack <= 1'b0;
      run_count <= '0;
      aborted <= 1'b0;
      refused <= 1'b0;
      tiles_done <= '0;
    end else begin
      req <= req_next;
      reset_ack <= reset_ack_next;
      run_count <= run_count_next;
      aborted <= aborted_next;
      refused <= refused_next;
      tiles_done <= tiles_done_next;
    end
  end

  // holding register, loaded only by an accepted START and never reset
  logic holding_clk;

  lgu_clock_gate u_holding_gate (
    .clk       (hclk),
    .enable    (start_accept),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    hold_length <= length;
    hold_tiles <= tiles;
    hold_enable <= enable;
    for (int token = 0; token < 8; token++)
      hold_shift[5 * token +: 5] <= shift[adapter[token]];
  end

  // read data, from the state after this edge
  logic [31:0] read_value;
  logic        pending_next;

  assign pending_next = req_next || ack_sync || reset_flag_sync || reset_ack_next;

  always_comb begin
    read_value = '0;
    case (haddr[7:2])
      STATUS: begin
        read_value[0] = run_count_next != 2'd0;
        read_value[1] = pending_next;
        read_value[2] = active_sync;
        read_value[8] = aborted_next;
        read_value[9] = refused_next;
        read_value[31:16] = tiles_done_next;
      end
      LENGTH: read_value[10:0] = length_next;
      TILES: read_value[15:0] = tiles_next;
      TOKENS0, TOKENS1: begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          read_value[8 * byte_index +: 4] = adapter_next[4 * haddr[2] + byte_index];
          read_value[8 * byte_index + 7] = enable_next[4 * haddr[2] + byte_index];
        end
      end
      SHIFT0, SHIFT1, SHIFT2, SHIFT3: begin
        for (int byte_index = 0; byte_index < 4; byte_index++)
          read_value[8 * byte_index +: 5] = shift_next[4 * haddr[3:2] + byte_index];
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= '0;
    else if (taken && !hwrite)
      hrdata <= read_value;
    else
      hrdata <= '0;
  end

endmodule
