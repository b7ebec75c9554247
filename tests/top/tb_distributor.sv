`timescale 1ns / 1ps

module tb_distributor;

  localparam int PAIRS = 2;
  localparam int TILES = 2;
  localparam int BASE_BEATS = PAIRS * 72;
  localparam int TILE_BEATS = BASE_BEATS + 4096;
  localparam int RUN_BEATS = TILES * TILE_BEATS;
  localparam int RUN_ACTS = TILES * PAIRS * 2;

  logic         clk = 1'b0;
  logic         reset_root = 1'b1;
  logic         reset_seen = 1'b1;
  logic         wgt_valid = 1'b1;
  logic         wgt_ready;
  logic [255:0] wgt_data = '0;
  logic         act_valid = 1'b1;
  logic         act_ready;
  logic [63:0]  act_data = '0;
  logic         run_start = 1'b0;
  logic         active = 1'b0;
  logic         active_next;
  logic         tile_end;
  logic         run_drained;
  logic         last_base;
  logic         gather_end = 1'b0;
  logic [2:0]   q_token;
  logic [2:0]   q_pair;
  logic         block_done;
  logic         credit_return = 1'b0;
  logic [37:0]  control;
  logic [255:0] wt_data;

  always #5 clk = !clk;

  assign active_next = run_start || (active && !run_drained);

  lgu_distributor dut (
    .clk, .scan_en (1'b0), .reset_root, .reset_seen,
    .wgt_valid, .wgt_ready, .wgt_data, .act_valid, .act_ready, .act_data,
    .run_start, .active_next, .length (11'(PAIRS - 1)), .tiles (16'(TILES - 1)),
    .tile_end, .run_drained, .last_base, .gather_end,
    .rank_read (1'b0), .rank_token (3'd0), .q_token, .q_pair, .q_data ({2'b0, q_token, q_pair, 2'b0, q_pair, q_token}),
    .block_done, .credit_return, .control, .wt_data
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    if (errors < 20)
      $display("FAIL cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // stream and collector model
  int wgt_accepted = 0;
  int act_accepted = 0;
  int wgt_used = 0;
  int wgt_accept_cycle [RUN_BEATS];
  int act_accept_cycle [RUN_ACTS];
  int result_enter [$];
  int result_taken [$];
  bit output_valid = 0;
  int block_cycles [$];
  int gather_end_cycle = -1;
  int pending_returns [$];

  // cycle of each step (t = 0 only) and of the last beat of each group
  int step_cycle [TILES][PAIRS][16];
  int next_tile = 0;
  int next_pair = 0;
  int next_group = 0;
  int next_token = 0;
  int previous_step = -1;
  int last_base_cycle = -1;
  int previous_use = -1;
  int first_step = -1;
  int last_result = -1;

  function automatic logic [255:0] beat_value(input int index);
    return {8{32'(index)}};
  endfunction

  // credits seen by the sequencer in cycle n
  function automatic int credits_at(input int n);
    int credits = 8;
    foreach (block_cycles[index])
      if (block_cycles[index] < n)
        credits -= 8;
    foreach (result_taken[index])
      if (result_taken[index] + 3 <= n)
        credits++;
    return credits;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wgt_valid && wgt_ready) begin
      wgt_accept_cycle[wgt_accepted] = cycle + 1;
      wgt_accepted++;
    end
    if (act_valid && act_ready) begin
      act_accept_cycle[act_accepted] = cycle + 1;
      act_accepted++;
    end
    active <= active_next;
  end

  // vector unit model: ready except in stretches, results leave one per edge in order
  logic res_ready;

  assign res_ready = (cycle % 700) < 500;

  always @(negedge clk) begin
    wgt_data = beat_value(wgt_accepted);
    act_data = {8{8'(act_accepted)}};
    gather_end = cycle == gather_end_cycle;
    credit_return = 1'b0;
    foreach (result_taken[index])
      if (result_taken[index] + 2 == cycle)
        credit_return = 1'b1;
    #1;
    check_cycle();
  end

  // the whole sequence of checks for one cycle
  task automatic check_cycle();
    int occupancy;
    bit expected_ready;
    int beat;
    int tile;
    int offset;
    int allowed;
    int decided;

    // sequencer output, decided in the cycle before
    decided = cycle - 1;

    // base steps in the order kp, g, t
    if (control[37] && !control[36]) begin
      if (control[35:33] !== 3'(next_token) || control[32:29] !== 4'(next_group) || control[28] !== (next_pair == 0))
        fail($sformatf("base step (%0d, %0d, %0d) expected", next_pair, next_group, next_token));
      if (control[21:6] !== {8'(next_tile * PAIRS * 2 + 2 * next_pair + 1), 8'(next_tile * PAIRS * 2 + 2 * next_pair)})
        fail("base step activation pair");
      if (next_token != 0 && decided != previous_step + 1)
        fail("gap inside a group");
      if (next_token == 0) begin
        step_cycle[next_tile][next_pair][next_group] = decided;
        if (first_step < 0)
          first_step = decided;
        // every pair after the first takes exactly 128 cycles
        if (next_pair > 0 && next_group == 0 && decided != step_cycle[next_tile][next_pair - 1][0] + 128)
          fail("input pair did not take 128 cycles");
      end
      previous_step = decided;
      next_token++;
      if (next_token == 8) begin
        next_token = 0;
        next_group++;
        if (next_group == 16) begin
          next_group = 0;
          next_pair++;
          if (next_pair == PAIRS) begin
            next_pair = 0;
            last_base_cycle = decided;
            next_tile++;
          end
        end
      end
    end

    // weight beats
    if (control[0]) begin
      beat = wgt_used;
      tile = beat / TILE_BEATS;
      offset = beat % TILE_BEATS;
      if (wt_data !== beat_value(beat))
        fail($sformatf("beat %0d out of order", beat));
      allowed = wgt_accept_cycle[beat];
      if (previous_use + 1 > allowed)
        allowed = previous_use + 1;
      if (offset < BASE_BEATS) begin
        int pair = offset / 72;
        int slot = offset % 72;
        int group = 2 * (slot / 9) + ((slot % 9) >= 4 ? 1 : 0);
        if (slot % 9 == 8) begin
          if (control[3:1] !== 3'd4 || !control[4])
            fail("A beat not loaded as an A word");
        end else begin
          if (control[3:1] !== 3'(slot % 9 % 4) || !control[4])
            fail("W beat with a wrong lane pair");
          // the step (g - 1, 0) before it must have been issued
          if (pair != 0 || group != 0) begin
            int before_pair = (group == 0) ? pair - 1 : pair;
            int before_group = (group == 0) ? 15 : group - 1;
            if (step_cycle[tile][before_pair][before_group] < 0)
              fail("W beat used before the step that frees its shadow");
            else if (step_cycle[tile][before_pair][before_group] > allowed)
              allowed = step_cycle[tile][before_pair][before_group];
          end
        end
      end else begin
        int up = offset - BASE_BEATS;
        if (!control[37] || !control[36] || control[4])
          fail("B beat without an up step");
        if (control[23:22] !== 2'(up % 4) || control[26:24] !== 3'(up / 4 % 8) ||
            control[35:33] !== 3'(up / 32 % 8) || control[32:29] !== 4'(up / 256))
          fail("up step fields");
        if (control[21:6] !== {2'b0, control[35:33], control[26:24], 2'b0, control[26:24], control[35:33]})
          fail("up step data not read from the gather store");
        if (control[27] !== (up % 32 == 31))
          fail("bc_last");
        if (up == 0 && last_base_cycle + 32 > allowed)
          allowed = last_base_cycle + 32;
        if (up % 32 == 31)
          while (credits_at(allowed) < 8 && allowed < decided)
            allowed++;
        if (up % 32 == 31 && credits_at(decided) < 8)
          fail("last beat of a block used without 8 credits");
      end
      if (decided != allowed)
        fail($sformatf("beat %0d used in cycle %0d, allowed from %0d", beat, decided, allowed));
      previous_use = decided;
      wgt_used++;
    end

    // ready rule
    occupancy = wgt_accepted - wgt_used;
    expected_ready = active && wgt_accepted < RUN_BEATS && occupancy <= 2 && !reset_seen;
    if (wgt_ready !== expected_ready)
      fail($sformatf("wgt_ready %b, expected %b (occupancy %0d)", wgt_ready, expected_ready, occupancy));

    // gather and collector models, driven by the sequencer's own pulses of this cycle
    if (last_base) begin
      if (next_token != 7 || next_group != 15 || next_pair != PAIRS - 1)
        fail("last_base at the wrong step");
      gather_end_cycle = cycle + 31;
    end
    if (block_done) begin
      block_cycles.push_back(cycle);
      for (int slice = 0; slice < 8; slice++)
        result_enter.push_back(cycle + 16 + slice);
    end

    // output register: offered from the cycle after an entry enters
    if (output_valid && res_ready) begin
      result_taken.push_back(cycle + 1);
      last_result = cycle;
      output_valid = 0;
      void'(result_enter.pop_front());
    end
    if (!output_valid && result_enter.size() > 0 && result_enter[0] + 1 <= cycle + 1)
      output_valid = 1;

    if (tile_end && run_drained)
      fail("tile_end and run_drained together");
  endtask

  initial begin
    for (int tile = 0; tile < TILES; tile++)
      for (int pair = 0; pair < PAIRS; pair++)
        for (int group = 0; group < 16; group++)
          step_cycle[tile][pair][group] = -1;
    repeat (4) @(negedge clk);
    reset_seen = 1'b0;
    @(negedge clk);
    reset_root = 1'b0;
    repeat (4) @(negedge clk);
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    wait (run_drained);
    @(negedge clk);
    repeat (20) @(negedge clk);

    if (wgt_accepted != RUN_BEATS || wgt_used != RUN_BEATS)
      fail($sformatf("weight beats accepted %0d, used %0d", wgt_accepted, wgt_used));
    if (act_accepted != RUN_ACTS)
      fail($sformatf("activation beats accepted %0d", act_accepted));
    if (next_tile != TILES)
      fail("not every base step was issued");
    if (active)
      fail("run did not end");
    $display("INFO tile cycles from first beat to last result %0d", last_result - wgt_accept_cycle[0] + 1);
    if (errors == 0)
      $display("PASS tb_distributor");
    else
      $display("FAIL tb_distributor, %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_distributor, timeout");
    $finish;
  end

endmodule
