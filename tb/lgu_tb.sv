module lgu_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_LENGTH  = 8'h08;
  localparam logic [7:0] ADDR_TILES   = 8'h0C;
  localparam logic [7:0] ADDR_TOKENS0 = 8'h10;
  localparam logic [7:0] ADDR_TOKENS1 = 8'h14;
  localparam logic [7:0] ADDR_SHIFT0  = 8'h20;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_ACTIVE  = 2;
  localparam int STATUS_ABORTED = 8;
  localparam int STATUS_REFUSED = 9;

  localparam int TILE_CYCLE_LIMIT = 70136;

  typedef struct packed {
    logic [31:0] seed;
    logic [15:0] tiles;
    logic [15:0] half_length;
    logic [7:0]  enable;
    logic [31:0] adapters;
    logic [79:0] shifts;
  } run_t;

  typedef struct packed {
    logic        sel;
    logic        ready;
    logic        write;
    logic [7:0]  addr;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_op_t;

  // ports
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
  logic [2:0]   hsize = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;

  logic         dut_wgt_ready;
  logic         dut_act_ready;
  logic         dut_res_valid;
  logic [255:0] dut_res_data;
  logic         dut_hreadyout;
  logic         dut_hresp;
  logic [31:0]  dut_hrdata;
  logic [39:0]  dut_scan_out;

  logic         model_wgt_ready;
  logic         model_act_ready;
  logic         model_res_valid;
  logic [255:0] model_res_data;
  logic         model_hreadyout;
  logic         model_hresp;
  logic [31:0]  model_hrdata;
  logic [39:0]  model_scan_out;

  lgu_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wgt_valid (wgt_valid),
    .wgt_ready (dut_wgt_ready),
    .wgt_data  (wgt_data),
    .act_valid (act_valid),
    .act_ready (dut_act_ready),
    .act_data  (act_data),
    .res_valid (dut_res_valid),
    .res_ready (res_ready),
    .res_data  (dut_res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (dut_hreadyout),
    .hresp     (dut_hresp),
    .hrdata    (dut_hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (dut_scan_out)
  );

  lgu_model model (
    .clk       (clk),
    .rst_n     (rst_n),
    .wgt_valid (wgt_valid),
    .wgt_ready (model_wgt_ready),
    .wgt_data  (wgt_data),
    .act_valid (act_valid),
    .act_ready (model_act_ready),
    .act_data  (act_data),
    .res_valid (model_res_valid),
    .res_ready (res_ready),
    .res_data  (model_res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (model_hreadyout),
    .hresp     (model_hresp),
    .hrdata    (model_hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (model_scan_out)
  );

  // clocks
  // hclk edges sit 0.3 ps off the clk grid so that the two clocks never share an edge.
  real period_ns = 0.909;
  real hclk_period_ns = 2.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(hclk_period_ns / 2.0 + 0.0003);
    forever begin
      hclk = !hclk;
      #(hclk_period_ns / 2.0);
    end
  end

  longint cycle = 0;
  always @(negedge clk)
    cycle = cycle + 1;

  // failures
  int errors = 0;
  string test_name = "workload";
  int unsigned seed = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    if (errors == 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // random numbers and data
  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b,
                                      input logic [31:0] c, input logic [31:0] d);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ b;
    h = (h ^ (h >> 16)) * 32'h85EBCA6B;
    h = h ^ c;
    h = (h ^ (h >> 13)) * 32'hC2B2AE35;
    h = h ^ d;
    h = (h ^ (h >> 16)) * 32'h27D4EB2F;
    return h ^ (h >> 15);
  endfunction

  function automatic logic [7:0] w_value(input run_t run, input int tile, input int row, input int k);
    return mix(run.seed, 1, tile, row * 8192 + k) >> 8;
  endfunction

  function automatic logic [7:0] x_value(input run_t run, input int tile, input int token, input int k);
    return mix(run.seed, 2, tile, token * 8192 + k) >> 8;
  endfunction

  function automatic logic [7:0] a_value(input run_t run, input int tile, input int adapter,
                                         input int rank, input int k);
    return mix(run.seed, 3, tile, (adapter * 16 + rank) * 8192 + k) >> 8;
  endfunction

  function automatic logic [7:0] b_value(input run_t run, input int tile, input int adapter,
                                         input int row, input int rank);
    return mix(run.seed, 4, tile, (adapter * 1024 + row) * 16 + rank) >> 8;
  endfunction

  function automatic int adapter_of(input run_t run, input int token);
    return run.adapters[4 * token +: 4];
  endfunction

  function automatic int weight_beats(input run_t run);
    return int'(run.half_length) * 72 + 4096;
  endfunction

  function automatic int act_beats(input run_t run);
    return 2 * int'(run.half_length);
  endfunction

  // stream beats
  function automatic logic [255:0] weight_beat(input run_t run, input int tile, input int index);
    logic [255:0] beat;
    int base_beats;
    base_beats = int'(run.half_length) * 72;
    for (int s = 0; s < 8; s++) begin
      logic [31:0] word;
      if (index < base_beats) begin
        int pair;
        int token;
        int slot;
        pair  = index / 72;
        token = (index % 72) / 9;
        slot  = (index % 72) % 9;
        if (slot == 8) begin
          int adapter;
          adapter = adapter_of(run, token);
          word = {a_value(run, tile, adapter, 2 * s + 1, 2 * pair + 1),
                  a_value(run, tile, adapter, 2 * s + 1, 2 * pair),
                  a_value(run, tile, adapter, 2 * s, 2 * pair + 1),
                  a_value(run, tile, adapter, 2 * s, 2 * pair)};
        end else begin
          int group;
          int row;
          group = 2 * token + slot / 4;
          row   = 128 * s + 8 * group + 2 * (slot % 4);
          word = {w_value(run, tile, row + 1, 2 * pair + 1),
                  w_value(run, tile, row + 1, 2 * pair),
                  w_value(run, tile, row, 2 * pair + 1),
                  w_value(run, tile, row, 2 * pair)};
        end
      end else begin
        int position;
        int group;
        int token;
        int rank_pair;
        int row;
        int adapter;
        position  = index - base_beats;
        group     = position / 256;
        token     = (position / 32) % 8;
        rank_pair = (position / 4) % 8;
        row       = 128 * s + 8 * group + 2 * (position % 4);
        adapter   = adapter_of(run, token);
        word = {b_value(run, tile, adapter, row + 1, 2 * rank_pair + 1),
                b_value(run, tile, adapter, row + 1, 2 * rank_pair),
                b_value(run, tile, adapter, row, 2 * rank_pair + 1),
                b_value(run, tile, adapter, row, 2 * rank_pair)};
      end
      beat[32 * s +: 32] = word;
    end
    return beat;
  endfunction

  function automatic logic [63:0] act_beat(input run_t run, input int tile, input int k);
    logic [63:0] beat;
    for (int t = 0; t < 8; t++)
      beat[8 * t +: 8] = x_value(run, tile, t, k);
    return beat;
  endfunction

  run_t runs [$];

  // expected results, straight from the matrices
  int expected_y [8][1024];
  int expected_run = -1;
  int expected_tile = -1;
  byte x_cache [8][4096];

  function automatic int requantized(input int z, input int n);
    longint value;
    value = z;
    if (n > 0)
      value = (value + (64'sd1 <<< (n - 1))) >>> n;
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return int'(value);
  endfunction

  task automatic compute_expected(input int run_index, input int tile);
    run_t run;
    int k_total;
    int z;
    int q [8][16];
    int acc [8];
    run = runs[run_index];
    k_total = act_beats(run);
    for (int t = 0; t < 8; t++)
      for (int k = 0; k < k_total; k++)
        x_cache[t][k] = x_value(run, tile, t, k);

    // base pass
    for (int row = 0; row < 1024; row++) begin
      acc = '{default: 0};
      for (int k = 0; k < k_total; k++) begin
        int w;
        w = $signed(w_value(run, tile, row, k));
        for (int t = 0; t < 8; t++)
          acc[t] += w * x_cache[t][k];
      end
      for (int t = 0; t < 8; t++)
        expected_y[t][row] = acc[t];
    end

    // down-projection and requantization
    for (int t = 0; t < 8; t++) begin
      int adapter;
      adapter = adapter_of(run, t);
      for (int i = 0; i < 16; i++) begin
        z = 0;
        for (int k = 0; k < k_total; k++)
          z += $signed(a_value(run, tile, adapter, i, k)) * x_cache[t][k];
        q[t][i] = run.enable[t] ? requantized(z, run.shifts[5 * adapter +: 5]) : 0;
      end
    end

    // up-projection
    for (int t = 0; t < 8; t++) begin
      int adapter;
      adapter = adapter_of(run, t);
      for (int row = 0; row < 1024; row++) begin
        int up;
        up = 0;
        for (int i = 0; i < 16; i++)
          up += $signed(b_value(run, tile, adapter, row, i)) * q[t][i];
        expected_y[t][row] += up;
      end
    end
    expected_run  = run_index;
    expected_tile = tile;
  endtask

  // runs as the streams see them
  int weight_run = 0;
  int weight_tile = 0;
  int weight_index = 0;
  int act_run = 0;
  int act_tile = 0;
  int act_index = 0;
  int result_run = 0;
  int result_tile = 0;
  int result_index = 0;
  longint first_weight_cycle [int];
  longint last_result_cycle [int];

  int weight_valid_pct = 100;
  int act_valid_pct = 100;
  int result_ready_pct = 100;
  bit act_starved = 1'b0;
  bit result_blocked = 1'b0;
  logic [31:0] weight_random = 32'h1234567;
  logic [31:0] act_random = 32'h2345671;
  logic [31:0] result_random = 32'h3456712;
  logic [31:0] bench_random = 32'h4567123;

  bit weight_take = 1'b0;
  bit act_take = 1'b0;
  bit compare_core = 1'b0;
  bit compare_fabric = 1'b0;
  bit read_phase = 1'b0;

  task automatic abandon_streams();
    weight_run   = runs.size();
    weight_tile  = 0;
    weight_index = 0;
    act_run      = runs.size();
    act_tile     = 0;
    act_index    = 0;
    result_run   = runs.size();
    result_tile  = 0;
    result_index = 0;
  endtask

  // weight source
  always @(negedge clk) begin
    if (weight_take) begin
      if (weight_tile == 0 && weight_index == 0)
        first_weight_cycle[weight_run] = cycle;
      weight_index++;
      if (weight_index == weight_beats(runs[weight_run])) begin
        weight_index = 0;
        weight_tile++;
        if (weight_tile == int'(runs[weight_run].tiles)) begin
          weight_tile = 0;
          weight_run++;
        end
      end
    end
    if (weight_run < runs.size() && xorshift(weight_random) % 100 < weight_valid_pct) begin
      wgt_valid = 1'b1;
      wgt_data  = weight_beat(runs[weight_run], weight_tile, weight_index);
    end else begin
      wgt_valid = 1'b0;
      wgt_data  = {8{xorshift(weight_random)}};
    end
    weight_take = wgt_valid && dut_wgt_ready;
  end

  // activation source
  always @(negedge clk) begin
    if (act_take) begin
      act_index++;
      if (act_index == act_beats(runs[act_run])) begin
        act_index = 0;
        act_tile++;
        if (act_tile == int'(runs[act_run].tiles)) begin
          act_tile = 0;
          act_run++;
        end
      end
    end
    if (act_run < runs.size() && !act_starved && xorshift(act_random) % 100 < act_valid_pct) begin
      act_valid = 1'b1;
      act_data  = act_beat(runs[act_run], act_tile, act_index);
    end else begin
      act_valid = 1'b0;
      act_data  = {2{xorshift(act_random)}};
    end
    act_take = act_valid && dut_act_ready;
  end

  // result sink, checked against the matrices
  always @(negedge clk) begin
    res_ready = !result_blocked && xorshift(result_random) % 100 < result_ready_pct;
    if (compare_core && res_ready && dut_res_valid === 1'b1) begin
      if (result_run >= runs.size()) begin
        fail("result beat with no run outstanding");
      end else begin
        int group;
        int token;
        int slice;
        if (expected_run != result_run || expected_tile != result_tile)
          compute_expected(result_run, result_tile);
        group = result_index / 64;
        token = (result_index / 8) % 8;
        slice = result_index % 8;
        for (int lane = 0; lane < 8; lane++) begin
          if (dut_res_data[32 * lane +: 32] !== expected_y[token][128 * slice + 8 * group + lane])
            fail($sformatf("run %0d tile %0d g %0d t %0d s %0d lane %0d: res_data %0d, y %0d",
                           result_run, result_tile, group, token, slice, lane,
                           $signed(dut_res_data[32 * lane +: 32]),
                           expected_y[token][128 * slice + 8 * group + lane]));
        end
        result_index++;
        if (result_index == 1024) begin
          result_index = 0;
          if (result_tile == 0)
            last_result_cycle[result_run] = cycle;
          result_tile++;
          if (result_tile == int'(runs[result_run].tiles)) begin
            result_tile = 0;
            result_run++;
          end
        end
      end
    end
  end

  // compare every output with the model

  // from a random start the core's outputs mean nothing until edge 5 of the first core reset
  bit core_reset_sampled = 1'b0;
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_sampled = 1'b1;
    if (core_reset_sampled && core_reset_edges < 5)
      core_reset_edges++;
  end

  always @(negedge clk) begin
    if (core_reset_edges >= 5)
      compare_core = 1'b1;
    if (compare_core) begin
      if (dut_wgt_ready !== model_wgt_ready)
        fail($sformatf("wgt_ready %b, model %b", dut_wgt_ready, model_wgt_ready));
      if (dut_act_ready !== model_act_ready)
        fail($sformatf("act_ready %b, model %b", dut_act_ready, model_act_ready));
      if (dut_res_valid !== model_res_valid)
        fail($sformatf("res_valid %b, model %b", dut_res_valid, model_res_valid));
      else if (model_res_valid && dut_res_data !== model_res_data)
        fail($sformatf("res_data %h, model %h", dut_res_data, model_res_data));
      // a netlist drives each chain's last flop here, which holds no
      // defined value outside the shift mode, so only a known level is checked
      if ($isunknown(dut_scan_out))
        fail($sformatf("scan_out %h", dut_scan_out));
    end
  end

  always @(posedge hclk)
    read_phase <= hresetn && hsel && hready && htrans[1] && !hwrite;

  always @(negedge hclk) begin
    if (!hresetn)
      compare_fabric = 1'b1;
    if (compare_fabric) begin
      if (dut_hreadyout !== 1'b1)
        fail("hreadyout low");
      if (dut_hresp !== 1'b0)
        fail("hresp not OKAY");
      if (!read_phase && dut_hrdata !== 32'd0)
        fail($sformatf("hrdata %h outside a read data phase", dut_hrdata));
      if (dut_hrdata !== model_hrdata)
        fail($sformatf("hrdata %h, model %h", dut_hrdata, model_hrdata));
    end
  end

  // AHB-Lite master, called and left at a falling edge of hclk
  function automatic ahb_op_t write_op(input logic [7:0] addr, input logic [31:0] data,
                                       input logic [2:0] size = 3'd2);
    return '{sel: 1'b1, ready: 1'b1, write: 1'b1, addr: addr, size: size, data: data};
  endfunction

  function automatic ahb_op_t read_op(input logic [7:0] addr);
    return '{sel: 1'b1, ready: 1'b1, write: 1'b0, addr: addr, size: 3'd2, data: '0};
  endfunction

  task automatic ahb_idle();
    hsel   = xorshift(bench_random) % 4 == 0;
    htrans = hsel ? 2'b00 : 2'(xorshift(bench_random));
    haddr  = 8'(xorshift(bench_random));
    hwrite = xorshift(bench_random) % 2;
    hready = 1'b1;
  endtask

  task automatic ahb_sequence(input ahb_op_t ops [$], output logic [31:0] data [$]);
    bit taken [$];
    data = {};
    for (int i = 0; i <= ops.size(); i++) begin
      if (i > 0) begin
        data.push_back(dut_hrdata);
        hwdata = taken[i - 1] && ops[i - 1].write ? ops[i - 1].data : xorshift(bench_random);
      end
      if (i < ops.size()) begin
        hsel      = ops[i].sel;
        hready    = ops[i].ready;
        htrans    = 2'b10;
        haddr     = ops[i].addr;
        hwrite    = ops[i].write;
        hsize     = ops[i].size;
        hburst    = 3'(xorshift(bench_random));
        hprot     = 4'(xorshift(bench_random));
        hmastlock = xorshift(bench_random) % 2;
        taken.push_back(hresetn && ops[i].sel && ops[i].ready);
      end else begin
        ahb_idle();
      end
      @(negedge hclk);
    end
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] value,
                           input logic [2:0] size = 3'd2);
    logic [31:0] data [$];
    ahb_sequence('{write_op(addr, value, size)}, data);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] value);
    logic [31:0] data [$];
    ahb_sequence('{read_op(addr)}, data);
    value = data[0];
  endtask

  task automatic fabric_align();
    @(negedge hclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  task automatic expect_field(input string what, input logic [31:0] value, input logic [31:0] mask,
                              input logic [31:0] want);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: read %h, expected %h under mask %h", what, value, want, mask));
  endtask

  task automatic wait_not_pending(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 2000) begin
        fail("PENDING stays high");
        break;
      end
    end while (status[STATUS_PENDING] !== 1'b0);
  endtask

  // software side of a run
  function automatic run_t make_run(input int k_total, input int tiles, input bit all_enabled,
                                    input bit distinct);
    run_t run;
    int level;
    logic [15:0] used;
    run.seed        = xorshift(bench_random);
    run.tiles       = tiles;
    run.half_length = k_total / 2;
    run.enable      = all_enabled ? 8'hFF : 8'(xorshift(bench_random));
    used = '0;
    for (int t = 0; t < 8; t++) begin
      int adapter;
      adapter = xorshift(bench_random) % 16;
      while (distinct && used[adapter])
        adapter = (adapter + 1) % 16;
      used[adapter] = 1'b1;
      run.adapters[4 * t +: 4] = adapter;
    end

    // shifts around the size of a rank sum, with both ends of the range now and then
    level = 13 + $clog2(k_total) / 2;
    for (int a = 0; a < 16; a++) begin
      int value;
      case (xorshift(bench_random) % 10)
        0:       value = 0;
        1:       value = 31;
        default: value = level - 9 + int'(xorshift(bench_random) % 12);
      endcase
      run.shifts[5 * a +: 5] = value < 0 ? 0 : value > 31 ? 31 : value;
    end
    return run;
  endfunction

  function automatic logic [31:0] tokens_word(input run_t run, input int first);
    logic [31:0] word;
    for (int t = 0; t < 4; t++)
      word[8 * t +: 8] = {run.enable[first + t], 3'd0, run.adapters[4 * (first + t) +: 4]};
    return word;
  endfunction

  function automatic logic [31:0] shift_word(input run_t run, input int register);
    logic [31:0] word;
    for (int i = 0; i < 4; i++)
      word[8 * i +: 8] = {3'd0, run.shifts[5 * (4 * register + i) +: 5]};
    return word;
  endfunction

  task automatic program_run(input run_t run);
    logic [31:0] data [$];
    ahb_sequence('{write_op(ADDR_LENGTH, 32'(run.half_length - 1)),
                   write_op(ADDR_TILES, 32'(run.tiles - 1)),
                   write_op(ADDR_TOKENS0, tokens_word(run, 0)),
                   write_op(ADDR_TOKENS1, tokens_word(run, 4)),
                   write_op(ADDR_SHIFT0, shift_word(run, 0)),
                   write_op(ADDR_SHIFT0 + 8'h04, shift_word(run, 1)),
                   write_op(ADDR_SHIFT0 + 8'h08, shift_word(run, 2)),
                   write_op(ADDR_SHIFT0 + 8'h0C, shift_word(run, 3))}, data);
  endtask

  task automatic start_run(input run_t run);
    runs.push_back(run);
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic program_and_start(input run_t run);
    logic [31:0] status;
    program_run(run);
    wait_not_pending(status);
    start_run(run);
  endtask

  task automatic wait_results(input int run_index, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (result_run <= run_index && result_run < runs.size() && cycle < deadline)
      @(negedge clk);
    if (result_run <= run_index && result_run < runs.size())
      fail($sformatf("run %0d: results incomplete after %0d cycles", run_index, limit));
  endtask

  task automatic wait_idle(input longint limit);
    logic [31:0] status;
    int polls;
    wait_results(runs.size() - 1, limit);
    fabric_align();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[STATUS_BUSY] !== 1'b0 || status[STATUS_PENDING] !== 1'b0 ||
                status[STATUS_ACTIVE] !== 1'b0) && polls < 200);
    if (polls >= 200)
      fail($sformatf("engine not idle, STATUS %h", status));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_weight_position(input int run_index, input int tile, input int index);
    while (weight_run < run_index ||
           (weight_run == run_index && (weight_tile < tile || (weight_tile == tile && weight_index < index))))
      @(negedge clk);
  endtask

  // resets, each starting and ending at a falling edge of its own clock
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // streams restart once the core reset has acted
  task automatic core_reset_cleanup();
    fork
      begin
        wait_cycles(6);
        abandon_streams();
      end
    join_none
  endtask

  // PENDING shows a core reset only once the reset flag has crossed to hclk
  task automatic wait_reset_crossing();
    repeat (4) @(negedge hclk);
  endtask

  task automatic fabric_reset_pulse(input int length);
    hresetn = 1'b0;
    ahb_idle();
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic both_resets_pulse();
    fork
      core_reset_pulse(4);
      begin
        fabric_align();
        fabric_reset_pulse(2);
      end
    join
    core_reset_cleanup();
  endtask

  task automatic initial_reset(input bit minimum);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    // power-up minimum: both low together for 6 hclk cycles
    if (minimum) begin
      repeat (6) @(negedge hclk);
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end else begin
      repeat (16) @(negedge clk);
      fabric_align();
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end
    fabric_align();
  endtask

  // whether the run last started actually runs, after PENDING has fallen
  task automatic settle_start(input int run_index, output bit started);
    logic [31:0] status;
    wait_not_pending(status);
    read_status(status);
    started = status[STATUS_ACTIVE];
    if (!started && result_run == run_index && (weight_run > run_index || weight_index > 0 || weight_tile > 0))
      fail("beats were taken by a run that CORE_ACTIVE does not show");
    if (!started && weight_run == run_index)
      abandon_streams();
  endtask

  // tests
  task automatic test_workload();
    run_t run;
    longint tile_cycles;
    logic [31:0] status;
    initial_reset(1'b0);
    run = make_run(1024, 1, 1'b1, 1'b1);
    program_and_start(run);
    wait_idle(100000);
    tile_cycles = last_result_cycle[0] + 1 - first_weight_cycle[0];
    $display("FIGURE tile_cycles %0d", tile_cycles);
    if (tile_cycles > TILE_CYCLE_LIMIT)
      fail($sformatf("tile takes %0d cycles, limit %0d", tile_cycles, TILE_CYCLE_LIMIT));
    read_status(status);
    expect_field("TILES_DONE after the workload", status, 32'hFFFF_0000, 32'h0001_0000);
  endtask

  task automatic test_stalls();
    run_t first;
    run_t second;
    logic [31:0] status;
    initial_reset(1'b0);
    weight_valid_pct = 70;
    act_valid_pct    = 60;
    result_ready_pct = 75;
    first  = make_run(16, 3, 1'b0, 1'b0);
    second = make_run(10, 2, 1'b1, 1'b0);
    program_and_start(first);

    // queue the second run behind the first
    program_run(second);
    wait_not_pending(status);
    start_run(second);

    // input starvation in the base pass of tile 1
    wait_weight_position(0, 1, 300);
    act_starved = 1'b1;
    wait_cycles(400);
    act_starved = 1'b0;

    // long back-pressure in the up-projection of tile 1
    wait_weight_position(0, 1, 8 * 72 + 700);
    result_blocked = 1'b1;
    wait_cycles(600);
    result_blocked = 1'b0;

    // weight starvation in the up-projection of tile 2
    wait_weight_position(0, 2, 8 * 72 + 100);
    weight_valid_pct = 0;
    wait_cycles(300);
    weight_valid_pct = 70;
    wait_idle(200000);
    read_status(status);
    expect_field("TILES_DONE since the queued START", status, 32'hFFFF_0000, 32'h0005_0000);
  endtask

  task automatic test_tables();
    run_t first;
    run_t second;
    run_t third;
    initial_reset(1'b0);
    weight_valid_pct = 90;
    act_valid_pct    = 90;
    result_ready_pct = 90;
    first = make_run(2, 2, 1'b0, 1'b0);
    first.enable = 8'b1010_0101;
    program_and_start(first);

    // new tables while the first run goes on
    second = make_run(2, 1, 1'b0, 1'b0);
    second.seed = first.seed;
    second.enable = ~first.enable;
    wait_cycles(300);
    fabric_align();
    program_run(second);
    wait_idle(40000);

    program_and_start(second);
    wait_idle(20000);

    third = make_run(6, 1, 1'b1, 1'b0);
    program_and_start(third);
    wait_idle(20000);
  endtask

  // about 266,000 cycles, too long for the sign-off runs
  task automatic test_longest();
    run_t run;
    logic [31:0] status;
    initial_reset(1'b0);
    run = make_run(4096, 1, 1'b0, 1'b1);
    program_and_start(run);
    wait_idle(300000);
    read_status(status);
    expect_field("TILES_DONE after the longest tile", status, 32'hFFFF_0000, 32'h0001_0000);
  endtask

  task automatic core_reset_case(input string where, input run_t run, input int pulse_at);
    logic [31:0] status;
    bit started;
    int index;
    fabric_align();
    program_and_start(run);
    index = runs.size() - 1;
    case (pulse_at)
      0: wait_weight_position(index, 0, 200);
      1: wait (model.phase == 1 && model.gather_wait > 8 && model.gather_wait < 24);
      default: wait_weight_position(index, 1, int'(run.half_length) * 72 + 2000);
    endcase
    $display("core reset in the %s", where);
    core_reset_pulse(4);
    core_reset_cleanup();

    // START in the first hclk cycle after the reset
    fabric_align();
    start_run(run);
    wait_cycles(8);
    settle_start(runs.size() - 1, started);
    read_status(status);
    if (!started) begin
      expect_field("ABORTED after a core reset in a run", status, 32'h0000_0107, 32'h0000_0100);
      ahb_write(ADDR_STATUS, 32'h0000_0300);
      start_run(run);
    end
    wait_idle(40000);
  endtask

  task automatic test_core_reset();
    run_t run;
    run_t queued;
    logic [31:0] status;
    initial_reset(1'b0);
    weight_valid_pct = 95;
    act_valid_pct    = 95;
    result_ready_pct = 90;
    run = make_run(8, 2, 1'b0, 1'b0);
    core_reset_case("base pass", run, 0);
    core_reset_case("gather", run, 1);
    core_reset_case("up-projection", run, 2);

    // a queued START is discarded with the run before it
    run    = make_run(4, 1, 1'b1, 1'b0);
    queued = make_run(4, 1, 1'b0, 1'b0);
    program_and_start(run);
    program_run(queued);
    wait_not_pending(status);
    start_run(queued);
    read_status(status);
    expect_field("queued START", status, 32'h0000_0003, 32'h0000_0003);
    wait_weight_position(runs.size() - 2, 0, 100);
    core_reset_pulse(4);
    core_reset_cleanup();
    fabric_align();
    wait_reset_crossing();
    wait_not_pending(status);
    read_status(status);
    expect_field("after discarding the queued START", status, 32'h0000_0307, 32'h0000_0100);
    repeat (200) begin
      @(negedge clk);
      if (dut_wgt_ready !== 1'b0 || dut_act_ready !== 1'b0)
        fail("ready high with no START after a core reset");
    end
    fabric_align();
    ahb_write(ADDR_STATUS, 32'h0000_0100);
    read_status(status);
    expect_field("ABORTED cleared", status, 32'h0000_0100, 32'h0);
    start_run(queued);
    wait_idle(20000);

    // a core reset through the test-mode bypass of the synchronizer
    // test_mode changes only while rst_n and the synchronizer output agree, so that the bypass adds no pulse.
    run = make_run(4, 1, 1'b0, 1'b0);
    program_and_start(run);
    wait_weight_position(runs.size() - 1, 0, 100);
    test_mode = 1'b1;
    core_reset_pulse(4);
    core_reset_cleanup();
    wait_cycles(4);
    test_mode = 1'b0;
    fabric_align();
    wait_reset_crossing();
    wait_not_pending(status);
    read_status(status);
    expect_field("ABORTED after a core reset in test_mode", status, 32'h0000_0307, 32'h0000_0100);
    ahb_write(ADDR_STATUS, 32'h0000_0100);
    start_run(run);
    wait_idle(20000);
  endtask

  task automatic test_fabric_reset();
    run_t run;
    logic [31:0] status;
    logic [31:0] data [$];
    bit started;
    initial_reset(1'b0);
    weight_valid_pct = 90;
    act_valid_pct    = 90;
    result_ready_pct = 90;

    // mid-traffic, with a write and a read in the first cycle after
    run = make_run(8, 2, 1'b0, 1'b0);
    program_and_start(run);
    wait_weight_position(0, 0, 300);
    fabric_align();
    fabric_reset_pulse(2);
    ahb_sequence('{write_op(ADDR_LENGTH, 32'h0000_0123), read_op(ADDR_LENGTH)}, data);
    expect_field("LENGTH written after hresetn", data[1], 32'hFFFF_FFFF, 32'h0000_0123);
    read_status(status);
    expect_field("STATUS after hresetn in a run", status, 32'hFFFF_0307, 32'h0000_0004);
    wait_weight_position(0, 1, int'(run.half_length) * 72 + 300);
    fabric_align();
    fabric_reset_pulse(2);
    ahb_sequence('{read_op(ADDR_STATUS), write_op(ADDR_TILES, 32'h0000_BEEF)}, data);
    expect_field("STATUS in the first cycle after hresetn", data[0], 32'hFFFF_0303, 32'h0);
    wait_idle(40000);
    read_status(status);
    expect_field("TILES_DONE after hresetn", status, 32'hFFFF_0000, 32'h0001_0000);

    // each cycle of the START handshake
    weight_valid_pct = 100;
    act_valid_pct    = 100;
    result_ready_pct = 100;
    for (int delay = 0; delay < 10; delay++) begin
      run = make_run(2, 1, 1'b1, 1'b0);
      program_run(run);
      wait_not_pending(status);
      start_run(run);
      repeat (delay) @(negedge hclk);
      fabric_reset_pulse(2);
      ahb_sequence('{read_op(ADDR_STATUS), write_op(ADDR_LENGTH, 32'h0000_0001)}, data);
      settle_start(runs.size() - 1, started);
      $display("hresetn %0d hclk cycles after START: CORE_ACTIVE %0d", delay, started);
      wait_idle(20000);
    end
  endtask

  task automatic test_both_resets();
    run_t run;
    logic [31:0] status;
    logic [31:0] data [$];
    bit started;
    initial_reset(1'b1);
    weight_valid_pct = 100;
    act_valid_pct    = 100;
    result_ready_pct = 100;

    // mid-traffic
    run = make_run(4, 1, 1'b1, 1'b0);
    program_and_start(run);
    wait_weight_position(0, 0, 100);
    both_resets_pulse();
    ahb_sequence('{write_op(ADDR_LENGTH, 32'h0000_0001), read_op(ADDR_STATUS)}, data);
    wait_not_pending(status);
    read_status(status);
    expect_field("STATUS after both resets", status, 32'hFFFF_0307, 32'h0);

    // each clk cycle of the handshake
    for (int delay = 0; delay < 24; delay++) begin
      run = make_run(2, 1, 1'b0, 1'b0);
      program_run(run);
      wait_not_pending(status);
      start_run(run);
      wait_cycles(delay);
      both_resets_pulse();
      ahb_sequence('{read_op(ADDR_STATUS), read_op(ADDR_LENGTH)}, data);
      wait_not_pending(status);
      read_status(status);
      expect_field("STATUS after both resets in the handshake", status, 32'h0000_0007, 32'h0);
      if (status[STATUS_ABORTED])
        ahb_write(ADDR_STATUS, 32'h0000_0100);
    end

    run = make_run(2, 1, 1'b1, 1'b0);
    program_and_start(run);
    wait_idle(20000);
  endtask

  task automatic test_registers();
    run_t run;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] data [$];
    logic [31:0] pattern;
    initial_reset(1'b0);
    weight_valid_pct = 80;
    act_valid_pct    = 80;
    result_ready_pct = 60;

    // values after reset
    wait_not_pending(status);
    expect_field("STATUS after reset", status, 32'hFFFF_FFFF, 32'h0);
    for (int offset = 0; offset < 256; offset += 4) begin
      ahb_read(8'(offset), value);
      if (offset != 4)
        expect_field($sformatf("offset %h after reset", offset), value, 32'hFFFF_FFFF, 32'h0);
    end

    // every writable bit, read back in the next address phase
    pattern = xorshift(bench_random);
    ahb_sequence('{write_op(ADDR_LENGTH, pattern), read_op(ADDR_LENGTH),
                   write_op(ADDR_TILES, ~pattern), read_op(ADDR_TILES),
                   write_op(ADDR_TOKENS0, 32'hFFFF_FFFF), read_op(ADDR_TOKENS0),
                   write_op(ADDR_TOKENS1, pattern), read_op(ADDR_TOKENS1),
                   write_op(ADDR_SHIFT0 + 8'h0C, 32'hFFFF_FFFF), read_op(ADDR_SHIFT0 + 8'h0C),
                   write_op(ADDR_CTRL, 32'hFFFF_FFFE), read_op(ADDR_CTRL),
                   write_op(8'h18, 32'hFFFF_FFFF), read_op(8'h18),
                   write_op(8'h30, 32'hFFFF_FFFF), read_op(8'h30)}, data);
    expect_field("LENGTH", data[1], 32'hFFFF_FFFF, pattern & 32'h7FF);
    expect_field("TILES", data[3], 32'hFFFF_FFFF, ~pattern & 32'hFFFF);
    expect_field("TOKENS0", data[5], 32'hFFFF_FFFF, 32'h8F8F_8F8F);
    expect_field("TOKENS1", data[7], 32'hFFFF_FFFF, pattern & 32'h8F8F_8F8F);
    expect_field("SHIFT3", data[9], 32'hFFFF_FFFF, 32'h1F1F_1F1F);
    expect_field("CTRL", data[11], 32'hFFFF_FFFF, 32'h0);
    expect_field("unmapped 0x18", data[13], 32'hFFFF_FFFF, 32'h0);
    expect_field("unmapped 0x30", data[15], 32'hFFFF_FFFF, 32'h0);

    // byte, halfword and unaligned writes are ignored, and so are idle and unselected ones
    ahb_write(ADDR_LENGTH, 32'h0000_0055);
    ahb_sequence('{write_op(ADDR_LENGTH, 32'h0000_07AA, 3'd0), write_op(ADDR_LENGTH, 32'h0000_07AA, 3'd1),
                   write_op(ADDR_LENGTH + 8'h01, 32'h0000_07AA), write_op(ADDR_LENGTH + 8'h02, 32'h0000_07AA, 3'd1),
                   '{sel: 1'b0, ready: 1'b1, write: 1'b1, addr: ADDR_LENGTH, size: 3'd2, data: 32'h7AA},
                   '{sel: 1'b1, ready: 1'b0, write: 1'b1, addr: ADDR_LENGTH, size: 3'd2, data: 32'h7AA},
                   read_op(ADDR_LENGTH)}, data);
    expect_field("LENGTH after ignored writes", data[6], 32'hFFFF_FFFF, 32'h0000_0055);
    ahb_sequence('{write_op(ADDR_STATUS, 32'hFFFF_FFFF), read_op(ADDR_STATUS)}, data);
    expect_field("STATUS after a write of ones", data[1], 32'hFFFF_FFFF, 32'h0);

    // BUSY in the read right after START, REFUSED while PENDING
    run = make_run(4, 2, 1'b0, 1'b0);
    program_run(run);
    runs.push_back(run);
    ahb_sequence('{write_op(ADDR_CTRL, 32'h1), read_op(ADDR_STATUS), write_op(ADDR_CTRL, 32'h1),
                   read_op(ADDR_STATUS)}, data);
    expect_field("STATUS right after START", data[1], 32'h0000_0303, 32'h0000_0003);
    expect_field("STATUS after START while PENDING", data[3], 32'hFFFF_0301, 32'h0000_0201);
    ahb_sequence('{write_op(ADDR_STATUS, 32'h0000_0100), read_op(ADDR_STATUS),
                   write_op(ADDR_STATUS, 32'h0000_0200), read_op(ADDR_STATUS)}, data);
    expect_field("REFUSED kept by a clear of ABORTED", data[1], 32'h0000_0300, 32'h0000_0200);
    expect_field("REFUSED cleared", data[3], 32'h0000_0300, 32'h0000_0000);

    // BUSY holds until the last result has been taken
    while (result_run < runs.size()) begin
      read_status(status);
      if (result_run < runs.size() && status[STATUS_BUSY] !== 1'b1)
        fail("BUSY low with results outstanding");
    end
    wait_idle(40000);
    read_status(status);
    expect_field("STATUS after the run", status, 32'hFFFF_0307, 32'h0002_0000);

    // ABORTED set by a core reset in a run, then cleared
    run = make_run(2, 1, 1'b1, 1'b0);
    program_and_start(run);
    wait_weight_position(runs.size() - 1, 0, 50);
    core_reset_pulse(4);
    core_reset_cleanup();
    fabric_align();
    wait_reset_crossing();
    wait_not_pending(status);
    read_status(status);
    expect_field("ABORTED after a core reset", status, 32'h0000_0307, 32'h0000_0100);
    ahb_sequence('{write_op(ADDR_STATUS, 32'h0000_0200), read_op(ADDR_STATUS),
                   write_op(ADDR_STATUS, 32'h0000_0100), read_op(ADDR_STATUS)}, data);
    expect_field("ABORTED kept by a clear of REFUSED", data[1], 32'h0000_0300, 32'h0000_0100);
    expect_field("ABORTED cleared", data[3], 32'h0000_0300, 32'h0000_0000);
    program_and_start(run);
    wait_idle(20000);
  endtask

  // watchdog and test selection
  longint cycle_limit = 400000;

  initial begin
    wait (cycle >= cycle_limit);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench_random  = mix(seed, 11, 0, 0) | 1;
    weight_random = mix(seed, 12, 0, 0) | 1;
    act_random    = mix(seed, 13, 0, 0) | 1;
    result_random = mix(seed, 14, 0, 0) | 1;
    $timeformat(-9, 1, " ns", 0);
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "tables":       test_tables();
      "longest":      test_longest();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets":  test_both_resets();
      "registers":    test_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    if (result_run < runs.size())
      fail($sformatf("%0d runs without all their results", runs.size() - result_run));
    $display("%0d runs, %0d cycles, %0d errors", runs.size(), cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
