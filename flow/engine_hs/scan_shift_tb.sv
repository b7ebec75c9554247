// Shifts random bits through the 40 chains of the engine netlist, with the
// slices' netlists below it, and finds each chain's length from the delay
// at its output. A chain of L flops inverts L times, since the scan flops
// have only QN. hclk runs a quarter period after clk, so that a chain that
// changes clock loses a stage and fails the count. With +chains=FILE each
// chain that the layout's scan_chains.txt lists must have its listed length.
module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int SLICE_CHAINS = 32;
  localparam int FABRIC_CHAIN = 39;
  localparam int FLOPS = `FLOPS;
  localparam int SCAN_FLOPS = `FLOPS - `SYNC_FLOPS;
  localparam int CYCLES = 1800;
  localparam int MIN_COMPARED = 128;

  logic clk = 0;
  logic hclk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  lgu_engine dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .wgt_valid (1'b0),
    .wgt_ready (),
    .wgt_data  (256'd0),
    .act_valid (1'b0),
    .act_ready (),
    .act_data  (64'd0),
    .res_valid (),
    .res_ready (1'b0),
    .res_data  (),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hmastlock (1'b0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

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

  // longest less shortest chain of a group
  function automatic int spread(int lengths [CHAINS], int first, int last);
    int shortest = lengths[first];
    int longest = lengths[first];
    for (int chain = first; chain <= last; chain++) begin
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    return longest - shortest;
  endfunction

  // chains whose measured length differs from the chain file's
  function automatic int unlisted(int lengths [CHAINS], string path);
    int file = $fopen(path, "r");
    int listed = 0;
    int failures = 0;
    string line;
    int chain;
    int length;
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      return 1;
    end
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "chain %d %d", chain, length) == 2) begin
        listed++;
        if (chain < 0 || chain >= CHAINS) begin
          $display("FAIL %s lists chain %0d", path, chain);
          failures++;
        end else if (lengths[chain] != length) begin
          $display("FAIL chain %0d: %0d flops, %s lists %0d", chain, lengths[chain], path, length);
          failures++;
        end
      end
    $fclose(file);
    if (listed == 0) begin
      $display("FAIL %s lists no chain", path);
      return 1;
    end
    if (failures == 0)
      $display("%0d chains as long as %s lists", listed, path);
    return failures;
  endfunction

  initial begin
    int lengths [CHAINS];
    int total = 0;
    int failures = 0;
    string chain_file;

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
    end

    if (failures == 0 && $value$plusargs("chains=%s", chain_file))
      failures += unlisted(lengths, chain_file);
    if (failures == 0 && total != SCAN_FLOPS) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d besides %0d synchronizer flops",
               total, SCAN_FLOPS, `SYNC_FLOPS);
      failures++;
    end
    if (failures == 0 && spread(lengths, 0, SLICE_CHAINS - 1) > 1) begin
      $display("FAIL slice chain lengths differ by %0d", spread(lengths, 0, SLICE_CHAINS - 1));
      failures++;
    end
    if (failures == 0 && spread(lengths, SLICE_CHAINS, FABRIC_CHAIN - 1) > 1) begin
      $display("FAIL top chain lengths differ by %0d", spread(lengths, SLICE_CHAINS, FABRIC_CHAIN - 1));
      failures++;
    end
    if (failures)
      $fatal(1, "scan shift: %0d failures", failures);
    $display("scan shift: passed, %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
