module lgu_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [63:0]  act_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_LENGTH  = 8'h08;
  localparam logic [7:0] ADDR_TILES   = 8'h0C;
  localparam logic [7:0] ADDR_TOKENS0 = 8'h10;
  localparam logic [7:0] ADDR_TOKENS1 = 8'h14;
  localparam logic [7:0] ADDR_SHIFT0  = 8'h20;
  localparam logic [7:0] ADDR_SHIFT3  = 8'h2C;

  localparam int B_BEATS = 4096;

  localparam int PHASE_BASE = 0;
  localparam int PHASE_UP   = 1;
  localparam int PHASE_DONE = 2;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;
  assign scan_out  = '0;

  // register block state
  logic [10:0] length_reg;
  logic [15:0] tiles_reg;
  logic [31:0] tokens_reg [2];
  logic [31:0] shift_reg [4];
  logic        req;
  logic        reset_ack;
  logic [1:0]  run_count;
  logic        aborted;
  logic        refused;
  logic [15:0] tiles_done;
  logic        phase_write;
  logic        phase_read;
  logic        phase_word;
  logic [7:0]  phase_addr;

  // holding register, loaded by an accepted START only
  logic [10:0] hold_length;
  logic [15:0] hold_tiles;
  logic [31:0] hold_tokens [2];
  logic [31:0] hold_shift [4];

  // crossings into hclk
  logic ack_meta, ack_sync;
  logic flag_meta, flag_sync;
  logic active_meta, active_sync;
  logic tile_meta, tile_sync, tile_seen;
  logic done_meta, done_sync, done_seen;

  // core state visible to the register block
  logic core_ack;
  logic core_flag;
  logic core_active;
  logic tile_toggle;
  logic done_toggle;

  function automatic logic [31:0] read_value(input logic [7:0] addr,
                                            input logic [31:0] status);
    logic [31:0] value;
    value = '0;
    case (addr[7:2])
      ADDR_STATUS[7:2]:  value = status;
      ADDR_LENGTH[7:2]:  value = {21'd0, length_reg};
      ADDR_TILES[7:2]:   value = {16'd0, tiles_reg};
      ADDR_TOKENS0[7:2]: value = tokens_reg[0];
      ADDR_TOKENS1[7:2]: value = tokens_reg[1];
      6'h08, 6'h09, 6'h0A, 6'h0B: value = shift_reg[addr[3:2]];
      default:           value = '0;
    endcase
    return value;
  endfunction

  always @(posedge hclk) begin : fabric
    logic        pending;
    logic        tile_change;
    logic        done_change;
    logic        next_req;
    logic        next_reset_ack;
    logic [1:0]  next_run_count;
    logic        next_aborted;
    logic        next_refused;
    logic [15:0] next_tiles_done;
    logic        next_read;
    logic [7:0]  next_addr;
    logic [31:0] status;

    // synchronizers, never reset
    ack_meta    <= core_ack;
    ack_sync    <= ack_meta;
    flag_meta   <= core_flag;
    flag_sync   <= flag_meta;
    active_meta <= core_active;
    active_sync <= active_meta;
    tile_meta   <= tile_toggle;
    tile_sync   <= tile_meta;
    done_meta   <= done_toggle;
    done_sync   <= done_meta;
    tile_seen   <= tile_sync;
    done_seen   <= done_sync;

    if (!hresetn) begin
      length_reg  <= '0;
      tiles_reg   <= '0;
      tokens_reg  <= '{default: '0};
      shift_reg   <= '{default: '0};
      req         <= 1'b0;
      reset_ack   <= 1'b0;
      run_count   <= '0;
      aborted     <= 1'b0;
      refused     <= 1'b0;
      tiles_done  <= '0;
      phase_write <= 1'b0;
      phase_read  <= 1'b0;
      phase_word  <= 1'b0;
      phase_addr  <= '0;
      hrdata      <= '0;
    end else begin
      pending     = req || ack_sync || flag_sync || reset_ack;
      tile_change = tile_sync != tile_seen;
      done_change = done_sync != done_seen;

      next_req        = req;
      next_reset_ack  = reset_ack;
      next_run_count  = run_count;
      next_aborted    = aborted;
      next_refused    = refused;
      next_tiles_done = tiles_done;

      // core events
      if (tile_change && !flag_sync)
        next_tiles_done = tiles_done + 16'd1;
      if (done_change && !flag_sync && run_count != 0)
        next_run_count = run_count - 2'd1;

      // handshake
      if (req && ack_sync)
        next_req = 1'b0;
      if (reset_ack && !flag_sync)
        next_reset_ack = 1'b0;

      // write data phase
      if (phase_write && phase_word) begin
        case (phase_addr)
          ADDR_CTRL: begin
            if (hwdata[0]) begin
              if (!pending) begin
                hold_length    <= length_reg;
                hold_tiles     <= tiles_reg;
                hold_tokens    <= tokens_reg;
                hold_shift     <= shift_reg;
                next_req        = 1'b1;
                next_run_count  = next_run_count + 2'd1;
                next_tiles_done = '0;
              end else begin
                next_refused = 1'b1;
              end
            end
          end
          ADDR_STATUS: begin
            if (hwdata[8])
              next_aborted = 1'b0;
            if (hwdata[9])
              next_refused = 1'b0;
          end
          ADDR_LENGTH:  length_reg    <= hwdata[10:0];
          ADDR_TILES:   tiles_reg     <= hwdata[15:0];
          ADDR_TOKENS0: tokens_reg[0] <= hwdata & 32'h8F8F8F8F;
          ADDR_TOKENS1: tokens_reg[1] <= hwdata & 32'h8F8F8F8F;
          8'h20, 8'h24, 8'h28, ADDR_SHIFT3:
                        shift_reg[phase_addr[3:2]] <= hwdata & 32'h1F1F1F1F;
          default: ;
        endcase
      end

      // core reset seen, takes precedence over a clear by software
      if (flag_sync && !reset_ack) begin
        next_reset_ack = 1'b1;
        next_req       = 1'b0;
        next_run_count = '0;
        if (run_count != 0)
          next_aborted = 1'b1;
      end

      // address phase
      next_read = 1'b0;
      next_addr = haddr;
      if (hsel && hready && htrans[1]) begin
        phase_write <= hwrite;
        next_read    = !hwrite;
        phase_word  <= hsize == 3'd2 && haddr[1:0] == 2'd0;
      end else begin
        phase_write <= 1'b0;
        phase_word  <= 1'b0;
      end
      phase_read <= next_read;
      phase_addr <= next_addr;

      req        <= next_req;
      reset_ack  <= next_reset_ack;
      run_count  <= next_run_count;
      aborted    <= next_aborted;
      refused    <= next_refused;
      tiles_done <= next_tiles_done;

      // hrdata is a register, so a read sees the block's own registers after this edge
      // but the synchronizer outputs as they stood before it
      status = {next_tiles_done, 6'd0, next_refused, next_aborted, 5'd0, active_sync,
                next_req || ack_sync || flag_sync || next_reset_ack, next_run_count != 0};
      if (next_read) begin
        if (phase_write && phase_word && phase_addr[7:2] == next_addr[7:2] &&
            phase_addr != ADDR_CTRL && phase_addr != ADDR_STATUS)
          hrdata <= read_bypass(next_addr, hwdata);
        else
          hrdata <= read_value(next_addr, status);
      end else begin
        hrdata <= '0;
      end
    end
  end

  // a write completing at the same edge as a read address phase
  function automatic logic [31:0] read_bypass(input logic [7:0] addr,
                                             input logic [31:0] data);
    case (addr[7:2])
      ADDR_LENGTH[7:2]:  return {21'd0, data[10:0]};
      ADDR_TILES[7:2]:   return {16'd0, data[15:0]};
      ADDR_TOKENS0[7:2], ADDR_TOKENS1[7:2]: return data & 32'h8F8F8F8F;
      6'h08, 6'h09, 6'h0A, 6'h0B: return data & 32'h1F1F1F1F;
      default:           return '0;
    endcase
  endfunction

  // core side

  typedef struct {
    longint       edge_number;
    logic [255:0] data;
  } entry_t;

  longint now = 0;

  // the model predicts nothing before its first core reset
  bit seen_reset = 1'b0;

  logic rst_meta, rst_sync;
  logic reset_root, core_reset;
  logic req_meta, req_sync;
  logic rack_meta, rack_sync;

  logic       reset_flag;
  logic       active;
  int         phase;
  int         half_length;
  int         tile_total;
  int         tile;
  int         weight_pos;
  int         base_beats;
  int         weight_total;
  int         act_total;
  int         weight_taken;
  int         act_taken;
  logic [3:0] adapter [8];
  logic       enable [8];
  logic [4:0] shift [16];

  int step_pair;
  int step_group;
  int step_token;
  int group_loaded;
  int gather_wait;
  int credits;
  logic credit_delay [3];

  logic [255:0] weight_fifo [$];
  logic [63:0]  act_fifo [$];
  entry_t       result_pipe [$];
  entry_t       result_fifo [$];

  // tile arithmetic
  logic [31:0] weight_word [16][4][8];
  logic [31:0] rank_word [8][8];
  logic signed [7:0]  x_even [8];
  logic signed [7:0]  x_odd [8];
  logic signed [31:0] psum [8][8][16][8];
  logic signed [31:0] rank_sum [8][16];
  logic signed [7:0]  q [8][16];
  logic signed [31:0] up_sum [8][8];

  function automatic logic signed [31:0] dot2(input logic [15:0] weights,
                                              input logic signed [7:0] a,
                                              input logic signed [7:0] b);
    int w0;
    int w1;
    int x0;
    int x1;
    w0 = $signed(weights[7:0]);
    w1 = $signed(weights[15:8]);
    x0 = a;
    x1 = b;
    return w0 * x0 + w1 * x1;
  endfunction

  function automatic logic signed [7:0] requantize(input logic signed [31:0] z,
                                                   input logic [4:0] n);
    logic signed [31:0] rounded;
    rounded = z >>> n;
    if (n != 0 && z[n - 1])
      rounded = rounded + 1;
    if (rounded > 127)
      return 8'sd127;
    if (rounded < -128)
      return -8'sd128;
    return rounded[7:0];
  endfunction

  task automatic base_step(input int pair, input int group, input int token);
    for (int s = 0; s < 8; s++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] word;
        logic [15:0] weights;
        logic signed [31:0] product;
        word    = weight_word[group][lane / 2][s];
        weights = lane[0] ? word[31:16] : word[15:0];
        product = dot2(weights, x_even[token], x_odd[token]);
        psum[token][s][group][lane] = pair == 0 ? product : psum[token][s][group][lane] + product;
      end
    end

    // rank rows of token h ride in the group after A(kp, h)
    if (group[0] && token == 0) begin
      for (int s = 0; s < 8; s++) begin
        for (int row = 0; row < 2; row++) begin
          logic signed [31:0] product;
          product = dot2(row ? rank_word[group / 2][s][31:16] : rank_word[group / 2][s][15:0],
                         x_even[group / 2], x_odd[group / 2]);
          rank_sum[group / 2][2 * s + row] = pair == 0 ? product
                                           : rank_sum[group / 2][2 * s + row] + product;
        end
      end
    end
  endtask

  task automatic gather();
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < 16; i++)
        q[t][i] = enable[t] ? requantize(rank_sum[t][i], shift[adapter[t]]) : 8'sd0;
  endtask

  task automatic up_step(input logic [255:0] beat, input int position);
    int group;
    int token;
    int rank_pair;
    int lane_pair;
    group     = position / 256;
    token     = (position / 32) % 8;
    rank_pair = (position / 4) % 8;
    lane_pair = position % 4;
    for (int s = 0; s < 8; s++) begin
      for (int half = 0; half < 2; half++) begin
        logic signed [31:0] product;
        int lane;
        lane    = 2 * lane_pair + half;
        product = dot2(beat[32 * s + 16 * half +: 16], q[token][2 * rank_pair],
                       q[token][2 * rank_pair + 1]);
        up_sum[s][lane] = rank_pair == 0 ? product : up_sum[s][lane] + product;
      end
    end

    // last beat of the block sends the eight entries
    if (rank_pair == 7 && lane_pair == 3) begin
      for (int s = 0; s < 8; s++) begin
        entry_t entry;
        for (int lane = 0; lane < 8; lane++)
          entry.data[32 * lane +: 32] = psum[token][s][group][lane] + up_sum[s][lane];
        entry.edge_number = now + 15 + s;
        result_pipe.push_back(entry);
      end
    end
  endtask

  task automatic start_run();
    half_length  = int'(hold_length) + 1;
    tile_total   = int'(hold_tiles) + 1;
    base_beats   = half_length * 72;
    weight_total = tile_total * (base_beats + B_BEATS);
    act_total    = tile_total * 2 * half_length;
    for (int t = 0; t < 8; t++) begin
      adapter[t] = hold_tokens[t / 4][8 * (t % 4) +: 4];
      enable[t]  = hold_tokens[t / 4][8 * (t % 4) + 7];
    end
    for (int a = 0; a < 16; a++)
      shift[a] = hold_shift[a / 4][8 * (a % 4) +: 5];
    weight_taken = 0;
    act_taken    = 0;
    credits      = 8;
    tile         = 0;
    phase        = PHASE_BASE;
    weight_pos   = 0;
    step_pair    = 0;
    step_group   = 0;
    step_token   = 0;
    group_loaded = -1;
    gather_wait  = 0;
    active       = 1'b1;
  endtask

  always @(posedge clk) begin : core
    logic weight_take;
    logic act_take;
    logic result_take;
    logic reset_seen;
    logic issue;
    logic use_weight;
    int   need;
    int   lin_issued;
    int   beat_pair;
    int   beat_rest;
    int   beat_token;
    int   beat_slot;
    logic [255:0] head;
    logic block_end;
    logic run_end;

    now = now + 1;

    weight_take = wgt_valid && wgt_ready;
    act_take    = act_valid && act_ready;
    result_take = res_valid && res_ready;
    reset_seen  = test_mode ? !rst_n : !rst_sync;

    // reset synchronizer and distribution, never reset
    rst_meta   <= rst_n;
    rst_sync   <= rst_meta;
    reset_root <= reset_seen;
    core_reset <= reset_root;
    req_meta   <= req;
    req_sync   <= req_meta;
    rack_meta  <= reset_ack;
    rack_sync  <= rack_meta;

    if (core_reset) begin
      seen_reset   = 1'b1;
      reset_flag   = 1'b1;
      core_ack    <= 1'b0;
      active       = 1'b0;
      phase        = PHASE_DONE;
      tile_toggle <= 1'b0;
      done_toggle <= 1'b0;
      credits      = 8;
      credit_delay = '{default: 1'b0};
      weight_fifo.delete();
      act_fifo.delete();
      result_pipe.delete();
      result_fifo.delete();
      weight_taken = 0;
      act_taken    = 0;
      weight_total = 0;
      act_total    = 0;
      wgt_ready   <= 1'b0;
      act_ready   <= 1'b0;
      res_valid   <= 1'b0;
      res_data    <= '0;
    end else if (seen_reset) begin
      issue      = 1'b0;
      use_weight = 1'b0;
      block_end  = 1'b0;
      run_end    = active && phase == PHASE_DONE && credits == 8;

      // base pass: step first, then the weight beat that may follow it
      if (active && phase == PHASE_BASE) begin
        if (step_token != 0) begin
          issue = 1'b1;
        end else begin
          need = step_pair * 72 + (step_group / 2) * 9 + (step_group[0] ? 9 : 4);
          if (weight_pos >= need && (step_group != 0 || act_fifo.size() >= 2))
            issue = 1'b1;
        end

        lin_issued = group_loaded;
        if (issue && step_token == 0)
          lin_issued = step_pair * 16 + step_group;

        if (weight_fifo.size() > 0 && weight_pos < base_beats) begin
          beat_pair = weight_pos / 72;
          beat_rest = weight_pos % 72;
          beat_token = beat_rest / 9;
          beat_slot = beat_rest % 9;
          if (beat_slot == 8)
            use_weight = 1'b1;
          else if (beat_pair * 16 + 2 * beat_token + (beat_slot >= 4 ? 1 : 0) <= lin_issued + 1)
            use_weight = 1'b1;
        end
      end else if (active && phase == PHASE_UP) begin
        if (weight_fifo.size() > 0 && gather_wait == 0) begin
          block_end = (weight_pos - base_beats) % 32 == 31;
          if (!block_end || credits >= 8)
            use_weight = 1'b1;
          else
            block_end = 1'b0;
        end
      end

      // issue the step
      if (issue) begin
        if (step_group == 0 && step_token == 0) begin
          logic [63:0] even_beat;
          logic [63:0] odd_beat;
          even_beat = act_fifo.pop_front();
          odd_beat  = act_fifo.pop_front();
          for (int t = 0; t < 8; t++) begin
            x_even[t] = even_beat[8 * t +: 8];
            x_odd[t]  = odd_beat[8 * t +: 8];
          end
        end
        base_step(step_pair, step_group, step_token);
        group_loaded = lin_issued;
        step_token++;
        if (step_token == 8) begin
          step_token = 0;
          step_group++;
          if (step_group == 16) begin
            step_group = 0;
            step_pair++;
          end
        end
      end

      // use the weight beat at the head
      if (use_weight) begin
        head = weight_fifo.pop_front();
        if (phase == PHASE_BASE) begin
          if (beat_slot == 8) begin
            for (int s = 0; s < 8; s++)
              rank_word[beat_token][s] = head[32 * s +: 32];
          end else begin
            for (int s = 0; s < 8; s++)
              weight_word[2 * beat_token + (beat_slot >= 4 ? 1 : 0)][beat_slot % 4][s] = head[32 * s +: 32];
          end
        end else begin
          up_step(head, weight_pos - base_beats);
        end
        weight_pos++;
      end

      // credits return three cycles after a result beat is taken
      if (block_end)
        credits = credits - 8;
      if (credit_delay[2])
        credits = credits + 1;
      credit_delay[2] = credit_delay[1];
      credit_delay[1] = credit_delay[0];
      credit_delay[0] = result_take;

      // phase changes
      if (gather_wait > 0)
        gather_wait--;
      if (issue && step_pair == half_length) begin
        gather();
        phase       = PHASE_UP;
        gather_wait = 31;
      end
      if (use_weight && phase == PHASE_UP && weight_pos == base_beats + B_BEATS) begin
        tile_toggle <= !tile_toggle;
        tile++;
        if (tile == tile_total) begin
          phase = PHASE_DONE;
        end else begin
          phase        = PHASE_BASE;
          weight_pos   = 0;
          step_pair    = 0;
          step_group   = 0;
          step_token   = 0;
          group_loaded = -1;
        end
      end

      // run control and handshake
      if (run_end) begin
        active = 1'b0;
        done_toggle <= !done_toggle;
      end
      if (!active && !run_end && req_sync && !core_ack && !reset_flag) begin
        start_run();
        core_ack <= 1'b1;
      end else if (core_ack && !req_sync) begin
        core_ack <= 1'b0;
      end
      if (reset_flag && rack_sync && !req_sync)
        reset_flag = 1'b0;

      // transfers at this edge
      if (weight_take) begin
        weight_fifo.push_back(wgt_data);
        weight_taken++;
      end
      if (act_take) begin
        act_fifo.push_back(act_data);
        act_taken++;
      end

      // result buffer
      if (result_take)
        void'(result_fifo.pop_front());
      while (result_pipe.size() > 0 && result_pipe[0].edge_number == now)
        result_fifo.push_back(result_pipe.pop_front());
      if (result_fifo.size() > 0 && result_fifo[0].edge_number < now) begin
        res_valid <= 1'b1;
        res_data  <= result_fifo[0].data;
      end else begin
        res_valid <= 1'b0;
      end

      // ready outputs for this cycle
      wgt_ready <= !reset_seen && active && weight_taken < weight_total && weight_fifo.size() <= 2;
      act_ready <= !reset_seen && active && act_taken < act_total && act_fifo.size() <= 2;
    end

    core_flag   <= reset_flag;
    core_active <= active;
  end

endmodule
