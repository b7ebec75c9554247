// Shifts random bits through every chain of the slice netlist and finds
// each chain's length from the delay at its output. A chain of L flops
// inverts L times, since the scan flops have only QN.
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int FLOPS = `FLOPS;
  localparam int CYCLES = FLOPS + 256;
  localparam int MIN_COMPARED = 128;

  logic clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic ro_valid;
  logic [255:0] ro_data;
  logic [63:0] rk_data;

  lgu_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .bc_valid  (1'b0),
    .bc_up     (1'b0),
    .bc_token  (3'd0),
    .bc_group  (4'd0),
    .bc_first  (1'b0),
    .bc_last   (1'b0),
    .bc_rpair  (3'd0),
    .bc_lpair  (2'd0),
    .bc_data   (16'd0),
    .bc_rkrd   (1'b0),
    .wt_valid  (1'b0),
    .wt_sel    (3'd0),
    .wt_data   (32'd0),
    .ro_valid  (ro_valid),
    .ro_ready  (1'b0),
    .ro_data   (ro_data),
    .rk_data   (rk_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  bit shifted_in [CHAINS][CYCLES];
  bit shifted_out [CHAINS][CYCLES];

  // delay of a chain's output behind one input, or 0 if none fits
  function automatic int chain_delay(int chain, int source);
    for (int delay = 1; delay <= CYCLES - MIN_COMPARED; delay++) begin
      bit fits = 1;
      for (int t = delay; t < CYCLES && fits; t++)
        fits = shifted_out[chain][t] == (shifted_in[source][t - delay] ^ bit'(delay % 2));
      if (fits)
        return delay;
    end
    return 0;
  endfunction

  initial begin
    int lengths [CHAINS];
    int total = 0;
    int shortest = FLOPS;
    int longest = 0;
    int failures = 0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][t] = scan_out[chain] === 1'b1;
        shifted_in[chain][t] = bit'($urandom % 2);
        scan_in[chain] = shifted_in[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_delay(chain, chain);
      if (lengths[chain] == 0) begin
        for (int source = 0; source < CHAINS; source++)
          if (source != chain && chain_delay(chain, source) != 0)
            $display("FAIL scan_out[%0d] carries scan_in[%0d]", chain, source);
        $display("FAIL chain %0d: scan_out does not follow scan_in", chain);
        failures++;
        continue;
      end
      $display("chain %0d: %0d flops", chain, lengths[chain]);
      total += lengths[chain];
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    if (failures == 0 && total != FLOPS) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d", total, FLOPS);
      failures++;
    end
    if (failures == 0 && longest - shortest > 1) begin
      $display("FAIL chain lengths differ by %0d", longest - shortest);
      failures++;
    end
    if (failures)
      $fatal(1, "scan shift: %0d failures", failures);
    $display("scan shift: passed, %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
