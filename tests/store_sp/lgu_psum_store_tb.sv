`timescale 1ns / 1ps

module lgu_psum_store_tb;

  localparam int LANES = 8;
  localparam int WIDTH = 32 * LANES;
  localparam int TOKENS = 8;
  localparam int GROUPS = 16;
  localparam int ENTRIES = TOKENS * GROUPS;
  localparam realtime DRIVE_DELAY = 0.1;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             read_enable;
  logic             read_bank;
  logic [5:0]       read_address;
  logic             capture;
  logic             clear;
  logic [WIDTH-1:0] read_data;
  logic             write_enable;
  logic             write_bank;
  logic [5:0]       write_address;
  logic [WIDTH-1:0] write_data;

  lgu_psum_store #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .capture       (capture),
    .clear         (clear),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // macro pins
  lgu_store_checker #(
    .WIDTH (WIDTH)
  ) port_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .macro_enable  ({dut.store_bank[1].sram.memory.ce_in, dut.store_bank[0].sram.memory.ce_in}),
    .macro_write   ({dut.store_bank[1].sram.memory.we_in, dut.store_bank[0].sram.memory.we_in}),
    .macro_address ({dut.store_bank[1].sram.memory.addr_in, dut.store_bank[0].sram.memory.addr_in}),
    .macro_data    ({dut.store_bank[1].sram.memory.wd_in, dut.store_bank[0].sram.memory.wd_in})
  );

  // The slice controller sees the same steps at its pins, and its store
  // requests must equal the ones driven here.
  logic        bc_valid = 1'b0;
  logic        bc_up = 1'b0;
  logic [2:0]  bc_token = '0;
  logic [3:0]  bc_group = '0;
  logic        bc_first = 1'b0;
  logic        bc_last = 1'b0;
  logic [2:0]  bc_rpair = '0;
  logic [1:0]  bc_lpair = '0;
  logic [15:0] bc_data = '0;
  logic        controller_read_enable;
  logic        controller_read_bank;
  logic [5:0]  controller_read_address;
  logic        controller_capture;
  logic        controller_clear;
  logic        controller_write_enable;
  logic        controller_write_bank;
  logic [5:0]  controller_write_address;

  lgu_slice_ctrl #(
    .LANES (LANES)
  ) controller (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_valid      (bc_valid),
    .bc_up         (bc_up),
    .bc_token      (bc_token),
    .bc_group      (bc_group),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_rpair      (bc_rpair),
    .bc_lpair      (bc_lpair),
    .bc_data       (bc_data),
    .bc_rkrd       (1'b0),
    .wt_valid      (1'b0),
    .wt_sel        (3'd0),
    .ro_ready      (1'b1),
    .ro_valid      (),
    .shadow_load   (),
    .active_load   (),
    .a_load        (),
    .x_pair        (),
    .lane_product  (),
    .use_shadow    (),
    .lane_dot      (),
    .lane_acc      (),
    .acc_restart   (),
    .sum_enable    (),
    .sum_use_acc   (),
    .result_load   (),
    .rank_step     (),
    .rank_first    (),
    .rank_token    (),
    .rank_read     (),
    .read_enable   (controller_read_enable),
    .read_bank     (controller_read_bank),
    .read_address  (controller_read_address),
    .capture       (controller_capture),
    .clear         (controller_clear),
    .write_enable  (controller_write_enable),
    .write_bank    (controller_write_bank),
    .write_address (controller_write_address)
  );

  always #0.5 clk = !clk;

  // own random numbers, so that a seed gives the same steps in every simulator
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    logic [WIDTH-1:0] data;
    for (int word = 0; word < WIDTH / 32; word++)
      data[32*word +: 32] = random_word();
    return data;
  endfunction

  function automatic logic [WIDTH-1:0] add_lanes(logic [WIDTH-1:0] left, logic [WIDTH-1:0] right);
    logic [WIDTH-1:0] sum;
    for (int lane = 0; lane < LANES; lane++)
      sum[32*lane +: 32] = left[32*lane +: 32] + right[32*lane +: 32];
    return sum;
  endfunction

  // store requests of each cycle, planned when a step is at the pins
  typedef struct {
    bit               read;
    bit               read_bank;
    logic [5:0]       read_address;
    bit               capture;
    bit               clear;
    bit               check;
    logic [WIDTH-1:0] expected;
    bit               write;
    bit               write_bank;
    logic [5:0]       write_address;
    logic [WIDTH-1:0] addend;
    logic [WIDTH-1:0] sum;
  } slot_t;

  slot_t            plan [int];
  slot_t            empty_slot;
  logic [WIDTH-1:0] reference [ENTRIES];
  bit               visited [ENTRIES];
  int               last_write [ENTRIES];
  int               cycle = 0;
  int               errors = 0;
  int               base_steps = 0;
  int               last_updates = 0;
  int               reads_checked = 0;
  int               core_resets = 0;
  int               scan_cycles = 0;
  bit               compare_controller = 1'b0;
  bit               scan_phase = 1'b0;
  bit               reset_armed = 1'b0;
  bit               tile_aborted = 1'b0;

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void touch(int at);
    if (!plan.exists(at))
      plan[at] = empty_slot;
  endfunction

  function automatic bit read_at(int at);
    return plan.exists(at) && plan[at].read;
  endfunction

  function automatic bit read_on(int at, bit bank);
    return read_at(at) && plan[at].read_bank == bank;
  endfunction

  function automatic bit write_at(int at);
    return plan.exists(at) && plan[at].write;
  endfunction

  function automatic bit write_on(int at, bit bank);
    return write_at(at) && plan[at].write_bank == bank;
  endfunction

  function automatic bit collision_at(int at);
    return read_at(at) && write_at(at) && plan[at].read_bank == plan[at].write_bank;
  endfunction

  // A step fits in cycle n when its bank sees at most one read and one write
  // every other cycle, the store one read and one write a cycle, and its
  // entry's last write, held or not, has gone in before the read.
  function automatic bit fits(int n, bit update, int token, int group, bit first);
    int entry;
    bit bank;
    int read_cycle;
    int write_cycle;
    entry = token * GROUPS + group;
    bank = token[0];
    read_cycle = update ? n + 2 : n + 1;
    write_cycle = n + 4;
    if (plan.exists(read_cycle + 1) && plan[read_cycle + 1].capture)
      return 1'b0;
    if (update || !first) begin
      if (read_at(read_cycle) || read_on(read_cycle - 1, bank) || read_on(read_cycle + 1, bank))
        return 1'b0;
      if (read_cycle < last_write[entry] + 2)
        return 1'b0;
    end
    if (!update) begin
      if (write_at(write_cycle) || write_on(write_cycle - 1, bank) || write_on(write_cycle + 1, bank))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The store's inputs of a cycle take random values where no request is
  // made, and unknown ones now and then. Every value is drawn in every
  // cycle, so that the bench draws the same numbers in every simulator.
  task automatic drive();
    slot_t            slot;
    slot_t            noise;
    int               unknown;

    noise.read = random_below(2);
    noise.capture = random_below(2);
    noise.clear = random_below(2);
    noise.write = random_below(2);
    noise.read_bank = random_below(2);
    noise.write_bank = random_below(2);
    noise.read_address = random_below(64);
    noise.write_address = random_below(64);
    noise.sum = random_data();
    unknown = random_below(16);
    if (unknown == 1)
      noise.read_address = 'x;
    if (unknown == 2)
      noise.write_address = 'x;
    if (unknown == 3)
      noise.sum = 'x;

    slot = empty_slot;
    if (plan.exists(cycle))
      slot = plan[cycle];
    if (scan_phase) begin
      slot = noise;
      slot.read_address = random_below(64);
      slot.write_address = random_below(64);
    end
    read_enable = slot.read;
    read_bank = slot.read ? slot.read_bank : noise.read_bank;
    read_address = slot.read ? slot.read_address : noise.read_address;
    capture = slot.capture;
    clear = slot.capture ? slot.clear : noise.clear;
    write_enable = slot.write;
    write_bank = slot.write ? slot.write_bank : noise.write_bank;
    write_address = slot.write ? slot.write_address : noise.write_address;
    write_data = slot.write ? slot.sum : noise.sum;

    bc_valid = 1'b0;
    bc_up = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_token = random_below(8);
    bc_group = random_below(16);
    bc_rpair = random_below(8);
    bc_lpair = random_below(4);
    bc_data = random_word();
    if (plan.exists(cycle - 3))
      plan.delete(cycle - 3);
  endtask

  function automatic void shuffle(ref int values [$]);
    for (int index = values.size() - 1; index > 0; index--) begin
      int other;
      int value;
      other = random_below(index + 1);
      value = values[index];
      values[index] = values[other];
      values[other] = value;
    end
  endfunction

  // The values set before the call are taken at the next edge. The next
  // cycle's values are driven a little after that edge.
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    cycle++;
    drive();
  endtask

  function automatic bit planned_after(int at);
    foreach (plan[index])
      if (index > at)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain();
    while (planned_after(cycle))
      next_cycle();
    next_cycle();
  endtask

  // The controller is reset with the store, so the requests of the first
  // reset cycle still reach the store and the later ones never come.
  task automatic core_reset(int length);
    int drop [$];
    rst_n = 1'b0;
    foreach (plan[index])
      if (index > cycle)
        drop.push_back(index);
    foreach (drop[index])
      plan.delete(drop[index]);
    repeat (length)
      next_cycle();
    rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic new_tile();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      visited[entry] = 1'b0;
      last_write[entry] = -100;
    end
  endtask

  // one step at the pins: a base step, or a last update that only reads
  task automatic step(bit update, int token, int group, int idle_percent);
    int entry;
    bit first;
    int chance;
    logic [5:0] word;

    while (random_below(100) < idle_percent)
      next_cycle();
    entry = token * GROUPS + group;
    first = !update && !visited[entry];
    while (!fits(cycle, update, token, group, first))
      next_cycle();

    // reset in mid-traffic, preferably in a cycle with a collision
    chance = random_below(400);
    if (reset_armed && (collision_at(cycle) || chance == 0)) begin
      reset_armed = 1'b0;
      core_reset(4 + random_below(3));
      new_tile();
      tile_aborted = 1'b1;
      return;
    end

    word = {token[2:1], group[3:0]};
    bc_valid = 1'b1;
    bc_up = update;
    bc_token = token;
    bc_group = group;
    bc_first = first;
    bc_last = update;
    if (update)
      bc_lpair = 2'd3;

    if (update) begin
      touch(cycle + 2);
      plan[cycle + 2].read = 1'b1;
      plan[cycle + 2].read_bank = token[0];
      plan[cycle + 2].read_address = word;
      touch(cycle + 3);
      plan[cycle + 3].capture = 1'b1;
      plan[cycle + 3].clear = 1'b0;
      touch(cycle + 4);
      plan[cycle + 4].check = 1'b1;
      plan[cycle + 4].expected = reference[entry];
      last_updates++;
    end else begin
      logic [WIDTH-1:0] addend;
      addend = random_data();
      if (!first) begin
        touch(cycle + 1);
        plan[cycle + 1].read = 1'b1;
        plan[cycle + 1].read_bank = token[0];
        plan[cycle + 1].read_address = word;
      end
      touch(cycle + 2);
      plan[cycle + 2].capture = 1'b1;
      plan[cycle + 2].clear = first;
      touch(cycle + 3);
      plan[cycle + 3].check = 1'b1;
      plan[cycle + 3].expected = first ? '0 : reference[entry];
      touch(cycle + 4);
      plan[cycle + 4].write = 1'b1;
      plan[cycle + 4].write_bank = token[0];
      plan[cycle + 4].write_address = word;
      plan[cycle + 4].addend = addend;
      reference[entry] = add_lanes(first ? '0 : reference[entry], addend);
      visited[entry] = 1'b1;
      last_write[entry] = cycle + 4;
      base_steps++;
    end
    next_cycle();
  endtask

  // A base pass runs tokens innermost. Some passes take every group and
  // token in order, others a random set of groups from a random token, or a
  // random set of tokens, which breaks the alternation of banks. Each group
  // draws its own share of idle cycles.
  task automatic base_pass();
    int pattern;
    int idle_percent;
    int chance;
    int groups [$];
    pattern = random_below(4);
    for (int group = 0; group < GROUPS; group++) begin
      chance = random_below(2);
      if (pattern < 2 || chance == 0)
        groups.push_back(group);
    end
    if (pattern >= 2)
      shuffle(groups);
    foreach (groups[index]) begin
      int start;
      case (random_below(5))
        0: idle_percent = 0;
        1: idle_percent = 20;
        2: idle_percent = 50;
        default: idle_percent = 35;
      endcase
      start = random_below(TOKENS);
      if (pattern != 2)
        start = 0;
      for (int offset = 0; offset < TOKENS; offset++) begin
        int token;
        token = (start + offset) % TOKENS;
        chance = random_below(10);
        if (pattern == 3 && chance < 4)
          continue;
        step(1'b0, token, groups[index], idle_percent);
        if (tile_aborted)
          return;
      end
    end
  endtask

  // last updates of every entry written in the tile, with non-last updates as filler
  task automatic read_back();
    int groups [$];
    int idle_percent;
    idle_percent = random_below(2) == 0 ? 0 : 30;
    for (int group = 0; group < GROUPS; group++)
      groups.push_back(group);
    shuffle(groups);
    foreach (groups[index])
      for (int token = 0; token < TOKENS; token++) begin
        if (!visited[token * GROUPS + groups[index]])
          continue;
        if (random_below(4) == 0) begin
          bc_valid = 1'b1;
          bc_up = 1'b1;
          bc_last = 1'b0;
          next_cycle();
        end
        step(1'b1, token, groups[index], idle_percent);
      end
  endtask

  task automatic tile(bit with_reset);
    int passes;
    new_tile();
    tile_aborted = 1'b0;
    reset_armed = with_reset;
    passes = 1 + random_below(3);
    for (int pass = 0; pass < passes && !tile_aborted; pass++)
      base_pass();
    reset_armed = 1'b0;
    if (tile_aborted)
      return;
    drain();
    repeat (random_below(8))
      next_cycle();
    read_back();
    drain();
  endtask

  // scan shift with random values at the store's inputs, then a core reset
  task automatic scan_shift(int length);
    drain();
    compare_controller = 1'b0;
    scan_en = 1'b1;
    scan_phase = 1'b1;
    repeat (length) begin
      next_cycle();
      scan_cycles++;
    end
    scan_phase = 1'b0;
    scan_en = 1'b0;
    core_reset(4 + random_below(3));
    new_tile();
    compare_controller = 1'b1;
  endtask

  // read register and controller, judged in the middle of each cycle
  always @(negedge clk) begin
    if (plan.exists(cycle) && plan[cycle].check) begin
      reads_checked++;
      if (read_data !== plan[cycle].expected)
        fail($sformatf("read data %h, expected %h", read_data, plan[cycle].expected));
    end
    if (plan.exists(cycle + 1) && plan[cycle + 1].write)
      plan[cycle + 1].sum = add_lanes(read_data, plan[cycle + 1].addend);

    if (compare_controller && rst_n) begin
      if (controller_read_enable !== read_enable)
        fail($sformatf("controller read_enable %b, expected %b", controller_read_enable, read_enable));
      else if (read_enable && {controller_read_bank, controller_read_address} !== {read_bank, read_address})
        fail($sformatf("controller reads bank %b word %0d, expected bank %b word %0d", controller_read_bank,
                       controller_read_address, read_bank, read_address));
      if (controller_capture !== capture)
        fail($sformatf("controller capture %b, expected %b", controller_capture, capture));
      else if (capture && controller_clear !== clear)
        fail($sformatf("controller clear %b, expected %b", controller_clear, clear));
      if (controller_write_enable !== write_enable)
        fail($sformatf("controller write_enable %b, expected %b", controller_write_enable, write_enable));
      else if (write_enable && {controller_write_bank, controller_write_address} !== {write_bank, write_address})
        fail($sformatf("controller writes bank %b word %0d, expected bank %b word %0d", controller_write_bank,
                       controller_write_address, write_bank, write_address));
    end
  end

  initial begin
    int seed;
    int tiles;
    int reset_tile;
    int scan_tile;

    seed = 1;
    tiles = 8;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    random_state = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) + 1);
    repeat (8)
      void'(random_word());
    $display("seed %0d, %0d tiles", seed, tiles);

    // power-up: the controller's requests are unknown until its reset acts
    read_enable = 1'bx;
    read_bank = 1'bx;
    read_address = 'x;
    capture = 1'bx;
    clear = 1'bx;
    write_enable = 1'bx;
    write_bank = 1'bx;
    write_address = 'x;
    write_data = 'x;
    @(posedge clk);
    #(DRIVE_DELAY);
    drive();
    repeat (4)
      next_cycle();
    rst_n = 1'b1;
    compare_controller = 1'b1;

    reset_tile = 1 + random_below(tiles - 1);
    scan_tile = 1 + random_below(tiles - 1);
    for (int index = 0; index < tiles; index++) begin
      if (index == scan_tile)
        scan_shift(16 + random_below(16));
      tile(index == reset_tile);
    end
    drain();
    repeat (4)
      next_cycle();

    $display("%0d base steps, %0d last updates, %0d reads checked, %0d core resets, %0d scan cycles, %0d cycles",
             base_steps, last_updates, reads_checked, core_resets, scan_cycles, cycle);
    $display("FIGURE collisions %0d", port_checker.collisions);
    $display("FIGURE two_write_cycles %0d", port_checker.double_writes);
    if (port_checker.collisions == 0)
      fail("no write met a read of its bank");
    if (port_checker.double_writes == 0)
      fail("no cycle wrote both banks");
    if (reads_checked == 0)
      fail("no read checked");
    if (errors == 0 && port_checker.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
