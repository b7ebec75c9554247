`timescale 1ns / 1ps

module tb_ahb_regs;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tile_end = 1'b0;
  logic        run_drained = 1'b0;
  int          errors = 0;

  always #0.4545 clk = !clk;
  always #1.25 hclk = !hclk;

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
  logic        reset_seen;
  logic        reset_root;
  logic        run_start;
  logic        active_next;
  logic [10:0] length;
  logic [15:0] tiles;
  logic [7:0]  token_enable;
  logic [39:0] token_shift;

  lgu_ahb_regs dut_regs (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata,
    .hready (1'b1), .hreadyout, .hresp, .hrdata, .scan_en (1'b0),
    .req, .reset_ack, .hold_length, .hold_tiles, .hold_enable, .hold_shift,
    .ack, .reset_flag, .active, .tile_toggle, .done_toggle
  );

  lgu_core_ctrl dut_core (
    .clk, .rst_n, .test_mode (1'b0), .scan_en (1'b0), .reset_seen, .reset_root,
    .req, .reset_ack, .hold_length, .hold_tiles, .hold_enable, .hold_shift,
    .ack, .reset_flag, .active, .tile_toggle, .done_toggle, .run_start, .active_next,
    .tile_end, .run_drained, .length, .tiles, .token_enable, .token_shift
  );

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // one transfer, address phase then data phase
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read(8'h04, status);
      if (!status[1])
        return;
    end
    $display("FAIL PENDING never fell");
    errors++;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // hrdata is zero outside a read data phase
  always @(negedge hclk) begin
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("FAIL hreadyout or hresp");
      errors++;
    end
  end

  logic [31:0] value;

  initial begin
    repeat (6) @(posedge hclk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // first cycle after hresetn, then readback of the new value in the next address phase
    write(8'h08, 32'hFFFF_F805);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 8'h08;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    check("LENGTH after write", hrdata, 32'h0000_0005);
    @(negedge hclk);
    check("hrdata outside a read", hrdata, 32'h0);

    // field masks, ignored writes, unmapped offsets
    write(8'h0C, 32'hABCD_0001);
    write(8'h10, 32'hFF8A_0312);
    write(8'h14, 32'h8081_8283);
    write(8'h20, 32'h1F03_0201);
    write(8'h24, 32'h0000_0A04);
    write(8'h08, 32'h0000_0007, 3'd1);
    write(8'h09, 32'h0000_0007);
    write(8'h18, 32'hFFFF_FFFF);
    read(8'h0C, value);
    check("TILES", value, 32'h0000_0001);
    read(8'h10, value);
    check("TOKENS0", value, 32'h8F8A_0302);
    read(8'h14, value);
    check("TOKENS1", value, 32'h8081_8283);
    read(8'h20, value);
    check("SHIFT0", value, 32'h1F03_0201);
    read(8'h08, value);
    check("LENGTH after ignored writes", value, 32'h0000_0005);
    read(8'h18, value);
    check("unmapped", value, 32'h0);
    read(8'h00, value);
    check("CTRL", value, 32'h0);
    read(8'h04, value);
    check("STATUS idle", value, 32'h0);

    // START: BUSY and PENDING in the very next read
    write(8'h00, 32'h1);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 8'h04;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    check("STATUS after START", hrdata & 32'h3, 32'h3);
    wait_not_pending();
    read(8'h04, value);
    check("STATUS running", value, 32'h0000_0005);
    check("core LENGTH", {21'd0, length}, 32'd5);
    check("core TILES", {16'd0, tiles}, 32'd1);
    check("core enables", {24'd0, token_enable}, 32'hFC);
    // token 0 uses adapter 2, token 1 adapter 3, token 2 adapter 10, token 3 adapter 15
    check("core shift token 0", {27'd0, token_shift[4:0]}, 32'd3);
    check("core shift token 1", {27'd0, token_shift[9:5]}, 32'd31);
    check("core shift token 2", {27'd0, token_shift[14:10]}, 32'd0);
    check("core shift token 4", {27'd0, token_shift[24:20]}, 32'd31);

    // tables written during a run reach the core only at the next START
    write(8'h08, 32'h0000_0009);
    pulse(tile_end);
    pulse(tile_end);
    repeat (6) @(posedge hclk);
    read(8'h04, value);
    check("TILES_DONE", value, 32'h0002_0005);
    check("core LENGTH unchanged", {21'd0, length}, 32'd5);

    // queued START, then a refused one while pending
    write(8'h00, 32'h1);
    write(8'h00, 32'h1);
    read(8'h04, value);
    check("STATUS queued and refused", value & 32'h0000_0203, 32'h0000_0203);
    check("TILES_DONE cleared", value >> 16, 32'h0);
    repeat (20) @(posedge hclk);
    check("queued run not taken while running", {21'd0, length}, 32'd5);
    read(8'h04, value);
    check("still pending", value & 32'h2, 32'h2);

    // first run ends, the queued one starts
    @(negedge clk);
    run_drained = 1'b1;
    @(negedge clk);
    run_drained = 1'b0;
    wait_not_pending();
    check("queued run copied", {21'd0, length}, 32'd9);
    read(8'h04, value);
    check("STATUS second run", value & 32'h0000_0207, 32'h0000_0205);
    write(8'h04, 32'h0000_0200);
    read(8'h04, value);
    check("REFUSED cleared", value & 32'h0000_0200, 32'h0);

    // core reset in mid-run
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge hclk);
    read(8'h04, value);
    check("STATUS after core reset", value, 32'h0000_0100);
    check("core idle after reset", {31'd0, active}, 32'd0);
    write(8'h04, 32'h0000_0100);
    read(8'h04, value);
    check("ABORTED cleared", value, 32'h0);

    // a new START after the reset is taken
    write(8'h00, 32'h1);
    wait_not_pending();
    read(8'h04, value);
    check("STATUS after restart", value & 32'h7, 32'h5);

    // fabric reset alone leaves the run going
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    read(8'h04, value);
    check("STATUS after fabric reset", value, 32'h0000_0004);
    read(8'h08, value);
    check("LENGTH after fabric reset", value, 32'h0);
    check("core LENGTH kept", {21'd0, length}, 32'd9);
    pulse(run_drained);
    repeat (10) @(posedge hclk);
    read(8'h04, value);
    check("STATUS after the run ends", value, 32'h0);

    if (errors == 0)
      $display("PASS tb_ahb_regs");
    else
      $display("FAIL tb_ahb_regs, %0d errors", errors);
    $finish;
  end

endmodule
