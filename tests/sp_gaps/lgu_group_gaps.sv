module lgu_group_gaps;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int BASE = 0;

  bit enabled = 1'b0;
  int unsigned seed = 1;
  logic [31:0] gap_random = 32'h5a17c3e9;

  int errors = 0;
  int steps = 0;
  int groups = 0;
  int gaps [4] = '{default: 0};
  int collisions = 0;
  int double_writes = 0;
  int chained = 0;
  int runs_seen = 0;

  // last base step seen, as a step index within the tile
  bit     last_active = 1'b0;
  int     last_phase = 2;
  int     last_step = -1;

  // group starts, for the weight stream gating
  int     started_group = -1;
  longint start_edge = 0;
  longint end_edge = 0;
  int     gap_target [int];

  // store timing of the plan, per bank and edge modulo 16
  bit     read_due [16][2];
  bit     write_due [16][2];
  bit     held_valid = 1'b0;
  bit     held_bank = 1'b0;

  int written_pct = -1;
  int test_pct = 100;

  function automatic logic [31:0] next_random();
    gap_random = gap_random ^ (gap_random << 13);
    gap_random = gap_random ^ (gap_random >> 17);
    gap_random = gap_random ^ (gap_random << 5);
    return gap_random;
  endfunction

  // idle cycles wanted between a group and the next one
  function automatic int pick_gap();
    int roll;
    roll = next_random() % 10;
    if (roll < 2)
      return 0;
    if (roll < 7)
      return 1;
    if (roll < 9)
      return 2;
    return 3;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("group gaps: %s", message);
  endfunction

  function automatic void clear_store();
    read_due = '{default: '{default: 1'b0}};
    write_due = '{default: '{default: 1'b0}};
    held_valid = 1'b0;
  endfunction

  // The group whose last needed beat is at this position of the tile, or -1.
  // A group needs its four W beats and, when odd, the A beat after them.
  function automatic int gated_group(input int position);
    int pair;
    int slot;
    int token;
    pair = position / 72;
    token = (position % 72) / 9;
    slot = position % 9;
    if (slot == 3)
      return 16 * pair + 2 * token;
    if (slot == 8)
      return 16 * pair + 2 * token + 1;
    return -1;
  endfunction

  function automatic void record_step(input int step, input longint edge_number);
    int pair;
    int token;
    int bank;
    pair = step / 128;
    token = step % 8;
    bank = token % 2;
    steps++;
    if (pair > 0)
      read_due[(edge_number + 2) % 16][bank] = 1'b1;
    write_due[(edge_number + 5) % 16][bank] = 1'b1;
    if (token == 0) begin
      int gap;
      gap = int'(edge_number - end_edge) - 1;
      if (step > 0 && gap >= 0)
        gaps[gap > 3 ? 3 : gap]++;
      groups++;
      started_group = step / 8;
      start_edge = edge_number;
      gap_target[started_group + 1] = pick_gap();
    end
    if (token == 7)
      end_edge = edge_number;
  endfunction

  // A write that meets a read of its bank is held and goes in at the next edge.
  function automatic void store_edge(input longint edge_number);
    int  slot;
    bit  retire;
    bit  retire_bank;
    bit  written [2];
    int  held_now;
    slot = edge_number % 16;
    retire = held_valid;
    retire_bank = held_bank;
    held_valid = 1'b0;
    held_now = 0;
    if (retire && (read_due[slot][retire_bank] || write_due[slot][retire_bank]))
      fail($sformatf("edge %0d: a held write for bank %0d meets another access of its bank", edge_number, retire_bank));
    for (int bank = 0; bank < 2; bank++) begin
      written[bank] = (retire && retire_bank == 1'(bank)) || (write_due[slot][bank] && !read_due[slot][bank]);
      if (write_due[slot][bank] && read_due[slot][bank]) begin
        collisions++;
        held_now++;
        held_valid = 1'b1;
        held_bank = 1'(bank);
        if (retire)
          chained++;
      end
    end
    if (held_now > 1)
      fail($sformatf("edge %0d: writes held on both banks", edge_number));
    if (written[0] && written[1])
      double_writes++;
    read_due[slot] = '{default: 1'b0};
    write_due[slot] = '{default: 1'b0};
  endfunction

  function automatic void report(input string when);
    $display("group gaps %s: %0d steps, %0d groups, gaps of 0/1/2/3+ cycles %0d/%0d/%0d/%0d, %0d collisions, %0d as a held write retires, %0d cycles with two writes",
             when, steps, groups, gaps[0], gaps[1], gaps[2], gaps[3], collisions, chained, double_writes);
  endfunction

  initial begin
    enabled = $test$plusargs("group_gaps");
    void'($value$plusargs("seed=%d", seed));
    gap_random = gap_random ^ (seed * 32'h9e3779b9);
    if (gap_random == 0)
      gap_random = 32'h1;
  end

  // Every edge is read a little after it, once the model has moved.
  always @(posedge lgu_tb.clk) begin
    int     step;
    int     position;
    int     group;
    bit     hold;
    longint edge_number;

    if (enabled) begin
      #0.1;
      edge_number = lgu_tb.model.now;
      step = 128 * lgu_tb.model.step_pair + 8 * lgu_tb.model.step_group + lgu_tb.model.step_token;

      if (lgu_tb.model.core_reset) begin
        clear_store();
        last_step = -1;
        started_group = -1;
      end else begin
        if (last_active && last_phase == BASE && step == last_step + 1)
          record_step(last_step, edge_number);
        store_edge(edge_number);
      end

      if (last_active && !lgu_tb.model.active) begin
        runs_seen++;
        report($sformatf("after run %0d", runs_seen - 1));
      end
      if (lgu_tb.model.phase == BASE && last_phase != BASE) begin
        started_group = -1;
        end_edge = edge_number;
      end
      last_active = lgu_tb.model.active;
      last_phase = lgu_tb.model.phase;
      last_step = step;

      // the next beat to be offered is held back when it would start a group too early
      if (lgu_tb.weight_valid_pct != written_pct)
        test_pct = lgu_tb.weight_valid_pct;
      if (lgu_tb.model.active && lgu_tb.model.phase == BASE) begin
        position = lgu_tb.model.weight_pos + lgu_tb.model.weight_fifo.size();
        group = gated_group(position);
        hold = 1'b0;
        if (position < lgu_tb.model.base_beats && group > 0) begin
          if (started_group < group - 1)
            hold = 1'b1;
          else if (started_group == group - 1 && gap_target.exists(group) && gap_target[group] > 0)
            hold = edge_number < start_edge + 5 + gap_target[group];
        end
        written_pct = hold ? 0 : 100;
      end else begin
        written_pct = test_pct;
      end
      lgu_tb.weight_valid_pct = written_pct;
    end
  end

  final begin
    if (enabled) begin
      if (collisions == 0)
        fail("no store collision");
      if (errors != 0) begin
        report("at the end");
        $display("BENCH FAIL");
      end
    end
  end

endmodule

// the locked bench under a top of the derivative's own, beside the gap control
module lgu_sp_tb;
  lgu_tb lgu_tb ();
  lgu_group_gaps group_gaps ();
endmodule
