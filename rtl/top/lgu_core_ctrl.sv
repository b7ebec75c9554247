module lgu_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        reset_seen,
  output logic        reset_root,
  input  logic        req,
  input  logic        reset_ack,
  input  logic [10:0] hold_length,
  input  logic [15:0] hold_tiles,
  input  logic [7:0]  hold_enable,
  input  logic [39:0] hold_shift,
  output logic        ack,
  output logic        reset_flag,
  output logic        active,
  output logic        tile_toggle,
  output logic        done_toggle,
  output logic        run_start,
  output logic        active_next,
  input  logic        tile_end,
  input  logic        run_drained,
  output logic [10:0] length,
  output logic [15:0] tiles,
  output logic [7:0]  token_enable,
  output logic [39:0] token_shift
);

  // reset synchronizer and root stage
  logic rst_n_sync;

  lgu_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  lgu_reset_bypass u_reset_bypass (
    .test_mode          (test_mode),
    .reset_direct       (!rst_n),
    .reset_synchronized (!rst_n_sync),
    .reset              (reset_seen)
  );

  logic core_reset;

  always_ff @(posedge clk) begin
    reset_root <= reset_seen;
    core_reset <= reset_root;
  end

  // fabric handshake crossing
  logic req_sync;
  logic reset_ack_sync;

  lgu_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .data_in  ({reset_ack, req}),
    .data_out ({reset_ack_sync, req_sync})
  );

  // run control
  assign run_start = !core_reset && !active && req_sync && !ack && !reset_flag;
  assign active_next = !core_reset && (run_start || (active && !run_drained));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_flag <= 1'b1;
      ack <= 1'b0;
      active <= 1'b0;
      tile_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      if (reset_flag && reset_ack_sync && !req_sync)
        reset_flag <= 1'b0;
      if (run_start)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
      active <= active_next;
      if (tile_end)
        tile_toggle <= !tile_toggle;
      if (active && run_drained)
        done_toggle <= !done_toggle;
    end
  end

  // copy of the holding register
  logic copy_clk;

  lgu_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (run_start),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_reset) begin
      length <= '0;
      tiles <= '0;
      token_enable <= '0;
      token_shift <= '0;
    end else begin
      length <= hold_length;
      tiles <= hold_tiles;
      token_enable <= hold_enable;
      token_shift <= hold_shift;
    end
  end

endmodule
