`timescale 1ns / 1ps

module lgu_slice_tb;

  localparam int LANES = 8;
  localparam int GROUPS = 16;
  localparam int TOKENS = 8;
  localparam int MAX_PAIRS = 4;
  localparam int RANK_PAIRS = 8;
  localparam realtime DRIVE_DELAY = 0.1;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                bc_valid = 1'b0;
  logic                bc_up = 1'b0;
  logic [2:0]          bc_token = '0;
  logic [3:0]          bc_group = '0;
  logic                bc_first = 1'b0;
  logic                bc_last = 1'b0;
  logic [2:0]          bc_rpair = '0;
  logic [1:0]          bc_lpair = '0;
  logic [15:0]         bc_data = '0;
  logic                bc_rkrd = 1'b0;
  logic                wt_valid = 1'b0;
  logic [2:0]          wt_sel = '0;
  logic [31:0]         wt_data = '0;
  logic                ro_valid;
  logic                ro_ready = 1'b0;
  logic [32*LANES-1:0] ro_data;
  logic [63:0]         rk_data;
  logic                scan_en = 1'b0;
  logic [3:0]          scan_in = '0;
  logic [3:0]          scan_out;

  lgu_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .bc_valid (bc_valid),
    .bc_up    (bc_up),
    .bc_token (bc_token),
    .bc_group (bc_group),
    .bc_first (bc_first),
    .bc_last  (bc_last),
    .bc_rpair (bc_rpair),
    .bc_lpair (bc_lpair),
    .bc_data  (bc_data),
    .bc_rkrd  (bc_rkrd),
    .wt_valid (wt_valid),
    .wt_sel   (wt_sel),
    .wt_data  (wt_data),
    .ro_valid (ro_valid),
    .ro_ready (ro_ready),
    .ro_data  (ro_data),
    .rk_data  (rk_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #0.5 clk = !clk;

  // operands of one tile
  byte weight [GROUPS][LANES][2*MAX_PAIRS];
  byte x [TOKENS][2*MAX_PAIRS];
  byte a_weight [TOKENS][2][2*MAX_PAIRS];
  byte b_weight [GROUPS][TOKENS][LANES][2*RANK_PAIRS];
  byte q [TOKENS][2*RANK_PAIRS];

  // expected values, 32-bit wrap
  int expected_base [TOKENS][GROUPS][LANES];
  int expected_rank [TOKENS][2];

  // checker queues, each entry due at an edge
  typedef struct {
    int                  due;
    logic [32*LANES-1:0] data;
  } result_entry;

  typedef struct {
    int          due;
    logic [63:0] data;
  } rank_entry;

  result_entry results [$];
  rank_entry   rank_reads [$];
  int          edge_count = 0;
  int          errors = 0;
  int          results_checked = 0;
  int          rank_reads_checked = 0;
  int          bubble_percent = 0;

  // one cycle at the pins: the values set before the call are seen by the next edge,
  // and every drive comes a little after the edge to keep clear of it
  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY);
    edge_count++;
    bc_valid = 1'b0;
    bc_up = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_rkrd = 1'b0;
    wt_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic byte random_byte();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0)
      return -8'sd128;
    if (pick == 1)
      return 8'sd127;
    return byte'($urandom_range(0, 255));
  endfunction

  function automatic logic [31:0] w_word(int group, int pair, int kp);
    return {weight[group][2*pair+1][2*kp+1], weight[group][2*pair+1][2*kp],
            weight[group][2*pair][2*kp+1], weight[group][2*pair][2*kp]};
  endfunction

  function automatic logic [31:0] a_word(int token, int kp);
    return {a_weight[token][1][2*kp+1], a_weight[token][1][2*kp],
            a_weight[token][0][2*kp+1], a_weight[token][0][2*kp]};
  endfunction

  function automatic logic [31:0] b_word(int group, int token, int j, int pair);
    return {b_weight[group][token][2*pair+1][2*j+1], b_weight[group][token][2*pair+1][2*j],
            b_weight[group][token][2*pair][2*j+1], b_weight[group][token][2*pair][2*j]};
  endfunction

  // flat loops, so that the simulator does not unroll them
  task automatic new_operands(int pairs);
    for (int index = 0; index < GROUPS*LANES*2*MAX_PAIRS; index++)
      weight[index / (LANES*2*MAX_PAIRS)][index / (2*MAX_PAIRS) % LANES][index % (2*MAX_PAIRS)] = random_byte();
    for (int index = 0; index < TOKENS*2*MAX_PAIRS; index++)
      x[index / (2*MAX_PAIRS)][index % (2*MAX_PAIRS)] = random_byte();
    for (int index = 0; index < TOKENS*2*2*MAX_PAIRS; index++)
      a_weight[index / (4*MAX_PAIRS)][index / (2*MAX_PAIRS) % 2][index % (2*MAX_PAIRS)] = random_byte();
    for (int index = 0; index < GROUPS*TOKENS*LANES*2*RANK_PAIRS; index++)
      b_weight[index / (TOKENS*LANES*2*RANK_PAIRS)][index / (LANES*2*RANK_PAIRS) % TOKENS][index / (2*RANK_PAIRS) % LANES][index % (2*RANK_PAIRS)] = random_byte();
    for (int index = 0; index < TOKENS*2*RANK_PAIRS; index++)
      q[index / (2*RANK_PAIRS)][index % (2*RANK_PAIRS)] = random_byte();
    for (int index = 0; index < TOKENS*GROUPS*LANES; index++) begin
      int token;
      int group;
      int lane;
      token = index / (GROUPS*LANES);
      group = index / LANES % GROUPS;
      lane = index % LANES;
      expected_base[token][group][lane] = 0;
      for (int k = 0; k < 2*pairs; k++)
        expected_base[token][group][lane] += int'(weight[group][lane][k]) * int'(x[token][k]);
    end
    for (int index = 0; index < TOKENS*2; index++) begin
      int token;
      int row;
      token = index / 2;
      row = index % 2;
      expected_rank[token][row] = 0;
      for (int k = 0; k < 2*pairs; k++)
        expected_rank[token][row] += int'(a_weight[token][row][k]) * int'(x[token][k]);
    end
  endtask

  task automatic load_w(int group, int pair, int kp);
    wt_valid = 1'b1;
    wt_sel = 3'(pair);
    wt_data = w_word(group, pair, kp);
  endtask

  // weights of the first group, before the first step of a tile
  task automatic preload(int pairs);
    for (int pair = 0; pair < LANES/2; pair++) begin
      load_w(0, pair, 0);
      tick();
    end
  endtask

  // base pass in the stream order, the next group's words ride on steps 0 to 4
  // and the A word of an odd group follows them
  task automatic base_pass(int pairs);
    for (int kp = 0; kp < pairs; kp++) begin
      for (int group = 0; group < GROUPS; group++) begin
        int next_group;
        int next_kp;
        next_group = (group + 1) % GROUPS;
        next_kp = group == GROUPS - 1 ? kp + 1 : kp;
        for (int token = 0; token < TOKENS; token++) begin
          while ($urandom_range(0, 99) < bubble_percent)
            tick();
          bc_valid = 1'b1;
          bc_up = 1'b0;
          bc_token = 3'(token);
          bc_group = 4'(group);
          bc_first = kp == 0;
          bc_data = {x[token][2*kp+1], x[token][2*kp]};
          if (next_kp < pairs && token < 4)
            load_w(next_group, token, next_kp);
          if (next_kp < pairs && token == 4 && next_group % 2 == 1) begin
            wt_valid = 1'b1;
            wt_sel = 3'd4;
            wt_data = a_word(next_group / 2, next_kp);
          end
          tick();
        end
      end
    end
  endtask

  task automatic rank_read(int token);
    rank_entry entry;
    bc_rkrd = 1'b1;
    bc_token = 3'(token);
    entry.due = edge_count + 2;
    entry.data = {expected_rank[token][1], expected_rank[token][0]};
    rank_reads.push_back(entry);
    tick();
  endtask

  task automatic up_pass(int blocks);
    for (int block = 0; block < blocks; block++) begin
      int group;
      int token;
      group = block / TOKENS;
      token = block % TOKENS;
      for (int j = 0; j < RANK_PAIRS; j++) begin
        for (int pair = 0; pair < LANES/2; pair++) begin
          while ($urandom_range(0, 99) < bubble_percent)
            tick();
          bc_valid = 1'b1;
          bc_up = 1'b1;
          bc_token = 3'(token);
          bc_group = 4'(group);
          bc_rpair = 3'(j);
          bc_lpair = 2'(pair);
          bc_data = {q[token][2*j+1], q[token][2*j]};
          wt_data = b_word(group, token, j, pair);
          if (j == RANK_PAIRS - 1 && pair == LANES/2 - 1) begin
            result_entry entry;
            bc_last = 1'b1;
            entry.due = edge_count + 6;
            for (int lane = 0; lane < LANES; lane++) begin
              int total;
              total = expected_base[token][group][lane];
              for (int i = 0; i < 2*RANK_PAIRS; i++)
                total += int'(b_weight[group][token][lane][i]) * int'(q[token][i]);
              entry.data[32*lane +: 32] = total;
            end
            results.push_back(entry);
          end
          tick();
        end
      end
    end
  endtask

  // one tile: W and A words, base pass, rank reads, up-projection
  task automatic tile(int pairs, int bubbles, int blocks);
    bubble_percent = bubbles;
    new_operands(pairs);
    preload(pairs);
    base_pass(pairs);
    idle(8);
    for (int token = 0; token < TOKENS; token++)
      rank_read(token);
    idle(20);
    up_pass(blocks);
  endtask

  // output register model, compared every cycle
  logic                model_valid = 1'b0;
  logic [32*LANES-1:0] model_data = '0;
  logic [63:0]         model_rank = '0;
  logic                take_pending = 1'b0;
  int                  valid_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      results.delete();
      rank_reads.delete();
      model_valid = 1'b0;
      model_rank = '0;
      take_pending = 1'b0;
    end else begin
      if (take_pending)
        model_valid = 1'b0;
      if (results.size() > 0 && results[0].due == edge_count) begin
        if (model_valid) begin
          $error("entry due at edge %0d while the output register is full", edge_count);
          errors++;
        end
        model_valid = 1'b1;
        model_data = results[0].data;
        void'(results.pop_front());
        results_checked++;
      end
      if (ro_valid !== model_valid) begin
        $error("edge %0d: ro_valid %b, expected %b", edge_count, ro_valid, model_valid);
        errors++;
      end else if (model_valid && ro_data !== model_data) begin
        $error("edge %0d: ro_data %h, expected %h", edge_count, ro_data, model_data);
        errors++;
      end
      take_pending = ro_ready;

      if (rank_reads.size() > 0 && rank_reads[0].due == edge_count) begin
        model_rank = rank_reads[0].data;
        void'(rank_reads.pop_front());
        rank_reads_checked++;
      end
      if (rk_data !== model_rank) begin
        $error("edge %0d: rk_data %h, expected %h", edge_count, rk_data, model_rank);
        errors++;
      end

      if (scan_out !== 4'b0000) begin
        $error("edge %0d: scan_out %b", edge_count, scan_out);
        errors++;
      end
    end
  end

  // collector: takes an entry after a random wait, never later than 12 cycles
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (ro_valid)
      valid_cycles++;
    else
      valid_cycles = 0;
    ro_ready = ($urandom_range(0, 2) == 0) || valid_cycles >= 12;
  end

  initial begin
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    edge_count = 0;

    tile(3, 10, GROUPS*TOKENS);
    tile(2, 0, GROUPS*TOKENS);

    // reset while a last update is in flight, then a whole tile
    tile(1, 0, 3);
    idle(2);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    tile(1, 0, GROUPS*TOKENS);
    idle(16);

    if (results.size() != 0 || rank_reads.size() != 0) begin
      $error("%0d results and %0d rank reads never checked", results.size(), rank_reads.size());
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d results and %0d rank reads checked", results_checked, rank_reads_checked);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
