module lgu_port_dump;
  timeunit 1ns;
  timeprecision 100fs;

  string level;
  string file_name;
  int window_cycles;
  longint clk_cycles = 0;
  longint first_cycle;

  always @(posedge lgu_tb.clk)
    clk_cycles = clk_cycles + 1;

  initial begin
    if (!$value$plusargs("port_dump=%s", level) || !$value$plusargs("port_dump_file=%s", file_name) ||
        !$value$plusargs("port_dump_cycles=%d", window_cycles))
      $fatal(1, "port dump: +port_dump, +port_dump_file and +port_dump_cycles are needed");
    if (level != "engine" && level != "slice")
      $fatal(1, "port dump: no level %s, only engine or slice", level);
    if (window_cycles < 1)
      $fatal(1, "port dump: window of %0d cycles", window_cycles);

    // window from the first clk edge at which the core takes weights
    @(posedge lgu_tb.clk iff lgu_tb.dut.wgt_ready === 1'b1);
    @(negedge lgu_tb.clk);
    first_cycle = clk_cycles;
    $dumpfile(file_name);
    if (level == "engine")
      $dumpvars(1, lgu_tb.dut.clk, lgu_tb.dut.rst_n,
                lgu_tb.dut.wgt_valid, lgu_tb.dut.wgt_ready, lgu_tb.dut.wgt_data,
                lgu_tb.dut.act_valid, lgu_tb.dut.act_ready, lgu_tb.dut.act_data,
                lgu_tb.dut.res_valid, lgu_tb.dut.res_ready, lgu_tb.dut.res_data,
                lgu_tb.dut.hclk, lgu_tb.dut.hresetn, lgu_tb.dut.hsel, lgu_tb.dut.haddr,
                lgu_tb.dut.htrans, lgu_tb.dut.hwrite, lgu_tb.dut.hsize, lgu_tb.dut.hburst,
                lgu_tb.dut.hprot, lgu_tb.dut.hmastlock, lgu_tb.dut.hwdata, lgu_tb.dut.hready,
                lgu_tb.dut.hreadyout, lgu_tb.dut.hresp, lgu_tb.dut.hrdata,
                lgu_tb.dut.scan_en, lgu_tb.dut.test_mode, lgu_tb.dut.scan_in, lgu_tb.dut.scan_out);
    else
      $dumpvars(1, lgu_tb.dut.u_slice0.clk, lgu_tb.dut.u_slice0.rst_n,
                lgu_tb.dut.u_slice0.bc_valid, lgu_tb.dut.u_slice0.bc_up, lgu_tb.dut.u_slice0.bc_token,
                lgu_tb.dut.u_slice0.bc_group, lgu_tb.dut.u_slice0.bc_first, lgu_tb.dut.u_slice0.bc_last,
                lgu_tb.dut.u_slice0.bc_rpair, lgu_tb.dut.u_slice0.bc_lpair, lgu_tb.dut.u_slice0.bc_data,
                lgu_tb.dut.u_slice0.bc_rkrd,
                lgu_tb.dut.u_slice0.wt_valid, lgu_tb.dut.u_slice0.wt_sel, lgu_tb.dut.u_slice0.wt_data,
                lgu_tb.dut.u_slice0.ro_valid, lgu_tb.dut.u_slice0.ro_ready, lgu_tb.dut.u_slice0.ro_data,
                lgu_tb.dut.u_slice0.rk_data,
                lgu_tb.dut.u_slice0.scan_en, lgu_tb.dut.u_slice0.scan_in, lgu_tb.dut.u_slice0.scan_out);
    repeat (window_cycles) @(negedge lgu_tb.clk);

    // stop a step after the last falling edge, so that the edge is kept
    #1step;
    $dumpoff;
    $display("port dump %s: clk cycles %0d to %0d", level, first_cycle, clk_cycles);
  end
endmodule
