`timescale 1ns / 1ps

module tb_status_crossing;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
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
  int          errors = 0;

  always #0.4545 clk = !clk;
  always #1.25 hclk = !hclk;

  logic        req;
  logic        reset_ack;
  logic [10:0] hold_length;
  logic [15:0] hold_tiles;
  logic [7:0]  hold_enable;
  logic [39:0] hold_shift;

  // core side, as the core leaves its reset
  logic        ack = 1'b0;
  logic        reset_flag = 1'b1;
  logic        active = 1'b0;
  logic        tile_toggle = 1'b0;
  logic        done_toggle = 1'b0;

  lgu_ahb_regs dut (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata,
    .hready (1'b1), .hreadyout, .hresp, .hrdata, .scan_en (1'b0),
    .req, .reset_ack, .hold_length, .hold_tiles, .hold_enable, .hold_shift,
    .ack, .reset_flag, .active, .tile_toggle, .done_toggle
  );

  // request and reset acknowledge, taken in clk as the core takes them
  logic req_meta;
  logic req_sync;
  logic reset_ack_meta;
  logic reset_ack_sync;

  always @(posedge clk) begin
    req_meta <= req;
    req_sync <= req_meta;
    reset_ack_meta <= reset_ack;
    reset_ack_sync <= reset_ack_meta;
    if (!active && req_sync && !ack && !reset_flag) begin
      ack <= 1'b1;
      active <= 1'b1;
    end else if (ack && !req_sync) begin
      ack <= 1'b0;
    end
    if (reset_flag && reset_ack_sync && !req_sync)
      reset_flag <= 1'b0;
  end

  // Each toggle is held for a few hclk cycles, as the core's runs and tiles
  // last far longer than the synchronizer.
  task automatic tile_end();
    @(negedge clk);
    tile_toggle = !tile_toggle;
    repeat (4) @(negedge hclk);
  endtask

  task automatic run_end();
    @(negedge clk);
    done_toggle = !done_toggle;
    active = 1'b0;
    repeat (4) @(negedge hclk);
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // one transfer, address phase then data phase
  task automatic write(input logic [7:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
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

  task automatic wait_not_pending(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read(8'h04, status);
      if (!status[1])
        return;
    end
    $display("FAIL %s: PENDING never fell", what);
    errors++;
  endtask

  task automatic start(input string what);
    write(8'h00, 32'h1);
    wait_not_pending(what);
  endtask

  task automatic fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // core reset edge, timed from a rising edge of hclk
  task automatic core_reset_edge(input realtime toggles_at, input realtime flag_at);
    @(posedge hclk);
    fork
      begin
        #(toggles_at);
        tile_toggle = 1'b0;
        done_toggle = 1'b0;
        active = 1'b0;
        ack = 1'b0;
      end
      begin
        #(flag_at);
        reset_flag = 1'b1;
      end
    join
  endtask

  // back-to-back reads of STATUS, one in every hclk cycle while sampling is set
  bit          sampling = 1'b0;
  logic [31:0] samples [$];

  task automatic sample_status();
    samples = {};
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 8'h04;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    while (sampling) begin
      @(negedge hclk);
      samples.push_back(hrdata);
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // A core reset in a run with one tile done. It clears both toggles at the
  // edge that raises the flag, and the times place them on either side of
  // an hclk edge, so that their synchronizers take them one edge apart.
  task automatic core_reset_case(input string name, input realtime toggles_at, input realtime flag_at);
    logic [31:0] value;

    // a run of two tiles ends, so that both toggles are 1 in the next run
    start(name);
    tile_end();
    tile_end();
    run_end();
    repeat (8) @(negedge hclk);
    read(8'h04, value);
    check({name, ", STATUS after the first run"}, value, 32'h0002_0000);

    start(name);
    tile_end();
    repeat (8) @(negedge hclk);
    read(8'h04, value);
    check({name, ", STATUS with one tile done"}, value, 32'h0001_0005);

    sampling = 1'b1;
    fork
      sample_status();
      begin
        @(posedge hclk);
        core_reset_edge(toggles_at, flag_at);
        wait (reset_flag == 1'b0);
        repeat (8) @(posedge hclk);
        sampling = 1'b0;
      end
    join

    // the tile count stays and BUSY falls exactly as ABORTED rises
    foreach (samples[index]) begin
      if (samples[index][31:16] !== 16'd1 || samples[index][0] === samples[index][8]
          || samples[index][9] !== 1'b0) begin
        $display("FAIL %s: read %0d of STATUS in the reset gave %h", name, index, samples[index]);
        errors++;
        break;
      end
    end
    wait_not_pending(name);
    read(8'h04, value);
    check({name, ", STATUS after the core reset"}, value, 32'h0001_0100);
    write(8'h04, 32'h0000_0100);
    read(8'h04, value);
    check({name, ", STATUS after ABORTED is cleared"}, value, 32'h0001_0000);
  endtask

  // A run taken before hresetn ends after a START accepted behind it. The
  // second run's acknowledge and the first run's end are placed on either
  // side of an hclk edge.
  task automatic fabric_reset_case(input string name, input realtime ack_at, input realtime done_at);
    logic [31:0] value;
    int reads;

    start(name);
    read(8'h04, value);
    check({name, ", STATUS in the first run"}, value, 32'h0000_0005);
    fabric_reset();
    read(8'h04, value);
    check({name, ", STATUS after hresetn"}, value, 32'h0000_0004);

    // the core stays active, so it takes the second START only by hand
    write(8'h00, 32'h1);
    read(8'h04, value);
    check({name, ", STATUS after the second START"}, value, 32'h0000_0007);

    sampling = 1'b1;
    fork
      sample_status();
      begin
        repeat (6) @(posedge hclk);
        tile_end();
        repeat (6) @(posedge hclk);
        fork
          begin
            #(done_at);
            done_toggle = !done_toggle;
          end
          begin
            #(ack_at);
            ack = 1'b1;
          end
        join
        repeat (12) @(posedge hclk);
        tile_end();
        repeat (12) @(posedge hclk);
        sampling = 1'b0;
      end
    join

    foreach (samples[index]) begin
      if (samples[index][0] !== 1'b1 || samples[index][8] !== 1'b0) begin
        $display("FAIL %s: read %0d of STATUS before the second run ended gave %h", name, index, samples[index]);
        errors++;
        break;
      end
    end

    // second run ends
    run_end();
    reads = 0;
    do begin
      read(8'h04, value);
      reads++;
    end while ((value[0] !== 1'b0 || value[2] !== 1'b0) && reads < 10);
    check({name, ", STATUS after the second run"}, value, 32'h0002_0000);
  endtask

  // a core reset while the START behind hresetn still waits for the core
  task automatic pending_reset_case(input string name);
    logic [31:0] value;
    start(name);
    fabric_reset();
    write(8'h00, 32'h1);
    read(8'h04, value);
    check({name, ", STATUS after the second START"}, value, 32'h0000_0007);
    core_reset_edge(2.48, 2.48);
    repeat (4) @(negedge hclk);
    wait_not_pending(name);
    read(8'h04, value);
    check({name, ", STATUS after the core reset"}, value, 32'h0000_0100);
    write(8'h04, 32'h0000_0100);
  endtask

  logic [31:0] value;

  initial begin
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    wait_not_pending("power-up");
    read(8'h04, value);
    check("STATUS after power-up", value, 32'h0);

    core_reset_case("flag with the toggles", 2.48, 2.48);
    core_reset_case("toggles before the flag", 2.48, 2.54);
    core_reset_case("flag before the toggles", 2.54, 2.48);

    fabric_reset_case("ack before the end of the run before hresetn", 2.49, 2.51);
    fabric_reset_case("end of the run before hresetn before ack", 2.51, 2.49);
    pending_reset_case("core reset with the second START pending");

    if (errors == 0)
      $display("PASS tb_status_crossing");
    else
      $display("FAIL tb_status_crossing, %0d errors", errors);
    $finish;
  end

endmodule
