module four_state_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_LENGTH  = 8'h08;
  localparam logic [7:0] ADDR_TILES   = 8'h0C;
  localparam logic [7:0] ADDR_TOKENS0 = 8'h10;
  localparam logic [7:0] ADDR_TOKENS1 = 8'h14;
  localparam logic [7:0] ADDR_SHIFT0  = 8'h20;

  localparam int RESULT_BEATS = 1024;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int POWER_UP_HCLK_CYCLES = 6;
  localparam int FLUSH_CYCLES = 4000;
  localparam int SHIFT_CHECK_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wgt_valid = 1'b0;
  logic [255:0] wgt_data = '0;
  logic         act_valid = 1'b0;
  logic [63:0]  act_data = '0;
  logic         res_ready = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;

  logic         wgt_ready;
  logic         act_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [39:0]  scan_out;

  lgu_engine dut (.*);

  // clocks
  // hclk edges sit 0.3 ps off the clk grid so that the two clocks never share an edge.
  always #0.4545 clk = !clk;

  initial begin
    #0.0003;
    forever #1.25 hclk = !hclk;
  end

  int errors = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  int shift_checks = 0;
  int result_beats = 0;

  task automatic unknown(input string what, input logic [255:0] value);
    errors++;
    if (errors <= 20)
      $error("%t: %s is unknown (%h)", $realtime, what, value);
  endtask

  // core outputs, from the edge at which the first core reset has acted
  // In the shift mode they show chain contents, and scan_out is defined only
  // once every chain holds what scan_in gave it.
  bit shifting = 1'b0;
  bit flushed = 1'b0;
  int core_reset_edges = 0;

  always @(posedge clk)
    if (!rst_n || core_reset_edges > 0)
      if (core_reset_edges < 5)
        core_reset_edges++;

  always @(negedge clk) begin
    if (flushed) begin
      shift_checks++;
      if ($isunknown(scan_out))
        unknown("scan_out after the chains were flushed", scan_out);
    end
    if (core_reset_edges >= 3 && !shifting) begin
      core_checks++;
      if ($isunknown(wgt_ready))
        unknown("wgt_ready", wgt_ready);
      if ($isunknown(act_ready))
        unknown("act_ready", act_ready);
    end
    if (core_reset_edges >= 5 && !shifting) begin
      if ($isunknown(res_valid))
        unknown("res_valid", res_valid);
      if (res_valid === 1'b1 && $isunknown(res_data))
        unknown("res_data of a valid beat", res_data);
    end
  end

  // fabric outputs, from the first hclk edge in the fabric reset
  bit fabric_reset_acted = 1'b0;

  always @(posedge hclk)
    if (!hresetn)
      fabric_reset_acted <= 1'b1;

  always @(negedge hclk) begin
    if (fabric_reset_acted && !shifting) begin
      fabric_checks++;
      if ($isunknown(hreadyout))
        unknown("hreadyout", hreadyout);
      if ($isunknown(hresp))
        unknown("hresp", hresp);
      if ($isunknown(hrdata))
        unknown("hrdata", hrdata);
    end
  end

  // streams with known data
  logic [31:0] pattern = 32'h1357_9BDF;
  bit streaming = 1'b0;
  int weight_beats = 0;

  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  bit weight_take = 1'b0;
  bit result_take = 1'b0;

  always @(negedge clk) begin
    if (!shifting) begin
      weight_beats += weight_take;
      result_beats += result_take;
    end
    pattern   = next_pattern(pattern);
    wgt_valid = streaming;
    wgt_data  = {8{pattern}};
    act_valid = streaming;
    act_data  = {pattern, ~pattern};
    res_ready = pattern[7:0] > 8'd40;
    weight_take = wgt_valid && wgt_ready === 1'b1;
    result_take = res_ready && res_valid === 1'b1;
  end

  // AHB-Lite master, called and left just after a falling edge of hclk
  task automatic ahb_access(input logic write, input logic [7:0] addr, input logic [31:0] value,
                            output logic [31:0] data);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
    @(negedge hclk);
    data   = hrdata;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    @(negedge hclk);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    ahb_access(1'b1, addr, value, data);
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_access(1'b0, ADDR_STATUS, '0, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 200);
    if (polls == 200) begin
      errors++;
      $error("PENDING stays high");
    end
  endtask

  task automatic start_run();
    wait_not_pending();
    ahb_write(ADDR_LENGTH, 32'h0);
    ahb_write(ADDR_TILES, 32'h0);
    ahb_write(ADDR_TOKENS0, 32'h8382_8180);
    ahb_write(ADDR_TOKENS1, 32'h0786_8584);
    ahb_write(ADDR_SHIFT0, 32'h0403_0201);
    ahb_write(ADDR_STATUS, 32'h0000_0300);
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  initial begin
    // power-up: both resets low together for the minimum time
    repeat (POWER_UP_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    // a K = 2 tile with a fabric reset alone in its up-projection
    start_run();
    streaming = 1'b1;
    wait (weight_beats >= 1000);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    fork
      wait (result_beats == RESULT_BEATS);
      repeat (20000) @(negedge clk);
    join_any
    disable fork;
    streaming = 1'b0;
    if (result_beats != RESULT_BEATS) begin
      errors++;
      $error("%0d result beats of %0d", result_beats, RESULT_BEATS);
    end

    // a core reset alone in the base pass of the next run
    @(negedge hclk);
    start_run();
    weight_beats = 0;
    streaming = 1'b1;
    wait (weight_beats >= 40);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    streaming = 1'b0;
    repeat (4) @(negedge hclk);
    wait_not_pending();
    repeat (50) @(negedge clk);

    // shift mode: flush every chain with known bits, then watch scan_out
    shifting  = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (FLUSH_CYCLES) begin
      @(negedge clk);
      scan_in = {pattern[7:0], pattern};
    end
    flushed = 1'b1;
    repeat (SHIFT_CHECK_CYCLES) begin
      @(negedge clk);
      scan_in = {pattern[7:0], pattern};
    end

    $display("%0d core, %0d fabric and %0d shift cycles checked, %0d result beats, %0d unknown outputs",
             core_checks, fabric_checks, shift_checks, result_beats, errors);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
