module lgu_distributor (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_root,
  input  logic         reset_seen,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [63:0]  act_data,
  input  logic         run_start,
  input  logic         active_next,
  input  logic [10:0]  length,
  input  logic [15:0]  tiles,
  output logic         tile_end,
  output logic         run_drained,
  output logic         last_base,
  input  logic         gather_end,
  input  logic         rank_read,
  input  logic [2:0]   rank_token,
  output logic [2:0]   q_token,
  output logic [2:0]   q_pair,
  input  logic [15:0]  q_data,
  output logic         block_done,
  input  logic         credit_return,
  output logic [37:0]  control,
  output logic [255:0] wt_data
);

  logic core_reset;

  always_ff @(posedge clk)
    core_reset <= reset_root;

  // input buffers
  logic         wgt_push;
  logic         wgt_use;
  logic [255:0] wgt_head;
  logic [2:0]   wgt_count;
  logic         act_push;
  logic         act_take;
  logic [63:0]  act_head;
  logic [63:0]  act_second;
  logic [2:0]   act_count;

  assign wgt_push = wgt_valid && wgt_ready;
  assign act_push = act_valid && act_ready;

  // The second output of the weight buffer is left open because weight beats leave one at a time.
  /* verilator lint_off PINCONNECTEMPTY */
  lgu_input_buffer #(
    .WIDTH (256)
  ) u_wgt_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .push       (wgt_push),
    .push_data  (wgt_data),
    .pop        ({1'b0, wgt_use}),
    .head       (wgt_head),
    .second     (),
    .count      (wgt_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  lgu_input_buffer #(
    .WIDTH (64)
  ) u_act_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .push       (act_push),
    .push_data  (act_data),
    .pop        ({act_take, 1'b0}),
    .head       (act_head),
    .second     (act_second),
    .count      (act_count)
  );

  // accepted weight beats, counted against the run's total
  logic        wgt_accept_up;
  logic [6:0]  wgt_accept_index;
  logic [11:0] wgt_accept_count;
  logic [15:0] wgt_accept_tile;
  logic        wgt_accept_done;
  logic        wgt_accept_end;
  logic        wgt_final_tile;
  logic        wgt_accept_last;
  logic        wgt_done_next;

  assign wgt_accept_last = wgt_accept_end && wgt_final_tile;
  assign wgt_done_next = !run_start && (wgt_accept_done || (wgt_push && wgt_accept_last));

  always_ff @(posedge clk) begin
    if (core_reset || run_start) begin
      wgt_accept_up <= 1'b0;
      wgt_accept_index <= '0;
      wgt_accept_count <= '0;
      wgt_accept_tile <= '0;
      wgt_accept_end <= 1'b0;
    end else if (wgt_push) begin
      wgt_accept_end <= wgt_accept_up && wgt_accept_count == 12'hFFE;
      if (!wgt_accept_up) begin
        if (wgt_accept_index == 7'd71) begin
          wgt_accept_index <= '0;
          if (wgt_accept_count[10:0] == length) begin
            wgt_accept_up <= 1'b1;
            wgt_accept_count <= '0;
          end else begin
            wgt_accept_count <= wgt_accept_count + 12'd1;
          end
        end else begin
          wgt_accept_index <= wgt_accept_index + 7'd1;
        end
      end else begin
        wgt_accept_count <= wgt_accept_count + 12'd1;
        if (wgt_accept_count == 12'hFFF) begin
          wgt_accept_up <= 1'b0;
          wgt_accept_tile <= wgt_accept_tile + 16'd1;
        end
      end
    end
  end

  // accepted activation beats
  logic [11:0] act_accept_count;
  logic [15:0] act_accept_tile;
  logic        act_accept_done;
  logic        act_tile_last;
  logic        act_final_tile;
  logic        act_run_last;
  logic        act_done_next;

  assign act_run_last = act_tile_last && act_final_tile;
  assign act_done_next = !run_start && (act_accept_done || (act_push && act_run_last));

  always_ff @(posedge clk) begin
    if (core_reset || run_start) begin
      act_accept_count <= '0;
      act_accept_tile <= '0;
      act_tile_last <= 1'b0;
    end else if (act_push) begin
      if (act_tile_last) begin
        act_accept_count <= '0;
        act_accept_tile <= act_accept_tile + 16'd1;
        act_tile_last <= 1'b0;
      end else begin
        act_accept_count <= act_accept_count + 12'd1;
        act_tile_last <= act_accept_count == {length, 1'b0};
      end
    end
  end

  // The tile compares are registered and trail the counters by one cycle. They are read only
  // with the last beat of a tile, which comes at least one beat after the tile count and the run's
  // table last changed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wgt_final_tile <= 1'b0;
      act_final_tile <= 1'b0;
    end else begin
      wgt_final_tile <= wgt_accept_tile == tiles;
      act_final_tile <= act_accept_tile == tiles;
    end
  end

  // ready outputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wgt_accept_done <= 1'b0;
      act_accept_done <= 1'b0;
    end else begin
      wgt_accept_done <= wgt_done_next;
      act_accept_done <= act_done_next;
    end
  end

  // Both outcomes of the current transfer are formed first, so that the late valid inputs only select one.
  logic        ready_base;
  logic [2:0]  wgt_count_kept;
  logic [2:0]  act_count_kept;
  logic        wgt_ready_pushed;
  logic        wgt_ready_kept;
  logic        act_ready_pushed;
  logic        act_ready_kept;

  assign ready_base = !reset_seen && active_next;
  assign wgt_count_kept = wgt_count - {2'b00, wgt_use};
  assign act_count_kept = act_count - {act_take, 1'b0};
  assign wgt_ready_pushed = ready_base && (run_start || (!wgt_accept_done && !wgt_accept_last)) && wgt_count_kept <= 3'd1;
  assign wgt_ready_kept = ready_base && !(wgt_accept_done && !run_start) && wgt_count_kept <= 3'd2;
  assign act_ready_pushed = ready_base && (run_start || (!act_accept_done && !act_run_last)) && act_count_kept <= 3'd1;
  assign act_ready_kept = ready_base && !(act_accept_done && !run_start) && act_count_kept <= 3'd2;

  always_ff @(posedge clk) begin
    wgt_ready <= (wgt_valid && wgt_ready) ? wgt_ready_pushed : wgt_ready_kept;
    act_ready <= (act_valid && act_ready) ? act_ready_pushed : act_ready_kept;
  end

  // use pointer, the next beat of the tile to leave the weight buffer
  logic        use_up;
  logic [10:0] use_pair;
  logic [2:0]  use_token;
  logic [3:0]  use_index;
  logic [11:0] up_count;
  logic        up_block_end;
  logic        up_tile_end;
  logic [1:0]  lead;
  logic        wgt_present;
  logic        use_a;
  logic        use_base;
  logic        use_b;
  logic        group_complete;

  // issue state, the next base step of the tile
  logic        issue_up;
  logic [3:0]  issue_group;
  logic [2:0]  issue_token;
  logic        issue_first;
  logic        issue_start;
  logic        issue_base;
  logic        issue_group_end;
  logic [3:0]  credits;

  assign wgt_present = wgt_count != 3'd0;
  assign use_a = use_index == 4'd8;
  assign issue_start = issue_token == 3'd0 && lead != 2'd0 && (issue_group != 4'd0 || act_count >= 3'd2);
  assign issue_base = issue_token != 3'd0 || issue_start;
  assign issue_group_end = issue_base && issue_token == 3'd7;

  // A W beat waits until the first step of the group before it has been issued.
  assign use_base = wgt_present && !use_up && (use_a || lead == 2'd0 || (lead == 2'd1 && issue_base));
  assign use_b = wgt_present && use_up && issue_up && (!up_block_end || credits[3]);
  assign wgt_use = use_base || use_b;
  assign group_complete = use_base && (use_index == 4'd3 || use_a);
  assign act_take = issue_start && issue_group == 4'd0;

  assign tile_end = use_b && up_tile_end;
  assign block_done = use_b && up_block_end;
  assign last_base = issue_group_end && use_up && lead == 2'd1;

  always_ff @(posedge clk) begin
    if (core_reset || run_start || tile_end) begin
      use_up <= 1'b0;
      use_pair <= '0;
      use_token <= '0;
      use_index <= '0;
      up_count <= '0;
      up_block_end <= 1'b0;
      up_tile_end <= 1'b0;
    end else if (use_base) begin
      if (use_a) begin
        use_index <= '0;
        use_token <= use_token + 3'd1;
        if (use_token == 3'd7) begin
          if (use_pair == length)
            use_up <= 1'b1;
          else
            use_pair <= use_pair + 11'd1;
        end
      end else begin
        use_index <= use_index + 4'd1;
      end
    end else if (use_b) begin
      up_count <= up_count + 12'd1;
      up_block_end <= up_count[4:0] == 5'h1E;
      up_tile_end <= up_count == 12'hFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || run_start || tile_end) begin
      lead <= '0;
      issue_up <= 1'b0;
      issue_group <= '0;
      issue_token <= '0;
      issue_first <= 1'b1;
    end else begin
      lead <= lead + {1'b0, group_complete} - {1'b0, issue_group_end};
      if (gather_end)
        issue_up <= 1'b1;
      if (issue_base)
        issue_token <= issue_token + 3'd1;
      if (issue_group_end) begin
        issue_group <= issue_group + 4'd1;
        if (issue_group == 4'd15)
          issue_first <= 1'b0;
      end
    end
  end

  // credits and run end
  logic beats_done;

  assign run_drained = beats_done && credits[3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 4'd8;
      beats_done <= 1'b0;
    end else begin
      credits <= credits - (block_done ? 4'd8 : 4'd0) + {3'b000, credit_return};
      if (run_start)
        beats_done <= 1'b0;
      else if (tile_end && wgt_accept_done)
        beats_done <= 1'b1;
    end
  end

  // activation pair of the input pair being issued
  logic        pair_clk;
  logic [63:0] pair_even;
  logic [63:0] pair_odd;

  lgu_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (act_take),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (core_reset) begin
      pair_even <= '0;
      pair_odd <= '0;
    end else begin
      pair_even <= act_head;
      pair_odd <= act_second;
    end
  end

  // sequencer output register
  logic [15:0] step_data;

  assign q_token = up_count[7:5];
  assign q_pair = up_count[4:2];

  always_comb begin
    if (issue_up)
      step_data = q_data;
    else if (act_take)
      step_data = {act_second[7:0], act_head[7:0]};
    else
      step_data = {pair_odd[8 * issue_token +: 8], pair_even[8 * issue_token +: 8]};
  end

  // control fields: beat, wt_sel, wt_valid, bc_rkrd, bc_data, bc_lpair, bc_rpair,
  // bc_last, bc_first, bc_group, bc_token, bc_up, bc_valid
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control <= '0;
    end else begin
      control[0] <= wgt_use;
      control[3:1] <= use_a ? 3'd4 : {1'b0, use_index[1:0]};
      control[4] <= use_base;
      control[5] <= rank_read;
      control[21:6] <= step_data;
      control[23:22] <= up_count[1:0];
      control[26:24] <= up_count[4:2];
      control[27] <= block_done;
      control[28] <= issue_base && issue_first;
      control[32:29] <= issue_up ? up_count[11:8] : issue_group;
      control[35:33] <= rank_read ? rank_token : (issue_up ? up_count[7:5] : issue_token);
      control[36] <= use_b;
      control[37] <= issue_base || use_b;
    end
  end

  logic word_clk;

  lgu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (wgt_use),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (core_reset)
      wt_data <= '0;
    else
      wt_data <= wgt_head;
  end

endmodule
