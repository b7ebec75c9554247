--- a/tb/lgu_tb.sv
+++ b/tb/lgu_tb.sv
@@ -36,6 +36,8 @@
     logic [31:0] data;
   } ahb_op_t;
 
+  typedef ahb_op_t ahb_ops_t [$];
+
   // ports
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -700,6 +702,167 @@
     start_run(run);
   endtask
 
+  // registers as the register map of release 1.1 defines them
+  logic [31:0] register_shadow [64];
+
+  function automatic logic [31:0] field_mask(input logic [7:0] addr);
+    case (addr[7:2])
+      ADDR_LENGTH[7:2]:                     return 32'h0000_07FF;
+      ADDR_TILES[7:2]:                      return 32'h0000_FFFF;
+      ADDR_TOKENS0[7:2], ADDR_TOKENS1[7:2]: return 32'h8F8F_8F8F;
+      6'h08, 6'h09, 6'h0A, 6'h0B:           return 32'h1F1F_1F1F;
+      default:                              return 32'h0;
+    endcase
+  endfunction
+
+  function automatic bit is_entry(input logic [7:0] addr);
+    return addr[7:3] == ADDR_TOKENS0[7:3];
+  endfunction
+
+  function automatic void shadow_write(input ahb_op_t op);
+    if (!op.write || !op.sel || !op.ready)
+      return;
+    if (op.size == 3'd2 && op.addr[1:0] == 2'd0)
+      register_shadow[op.addr[7:2]] = op.data & field_mask(op.addr);
+    else if (op.size == 3'd0 && is_entry(op.addr))
+      register_shadow[op.addr[7:2]][8 * op.addr[1:0] +: 8] = op.data[8 * op.addr[1:0] +: 8] & 8'h8F;
+  endfunction
+
+  // back-to-back transfers, each read checked against the register map
+  // STATUS is left to the model, since its bits follow the core.
+  task automatic checked_sequence(input string what, input ahb_ops_t ops);
+    logic [31:0] data [$];
+    logic [31:0] want [$];
+    foreach (ops[i]) begin
+      want.push_back(register_shadow[ops[i].addr[7:2]]);
+      if (hresetn)
+        shadow_write(ops[i]);
+    end
+    ahb_sequence(ops, data);
+    foreach (ops[i])
+      if (!ops[i].write && ops[i].sel && ops[i].ready && ops[i].addr[7:2] != ADDR_STATUS[7:2])
+        expect_field($sformatf("%s, transfer %0d, read of %h", what, i, ops[i].addr), data[i],
+                     32'hFFFF_FFFF, want[i]);
+  endtask
+
+  // byte write with random data on the other lanes
+  function automatic ahb_op_t byte_op(input logic [7:0] addr, input logic [7:0] value);
+    logic [31:0] data;
+    data = xorshift(bench_random);
+    data[8 * addr[1:0] +: 8] = value;
+    return write_op(addr, data, 3'd0);
+  endfunction
+
+  function automatic logic [7:0] entry_address(input int token);
+    return ADDR_TOKENS0 + 8'(token);
+  endfunction
+
+  function automatic logic [7:0] word_address(input logic [7:0] addr);
+    return {addr[7:2], 2'd0};
+  endfunction
+
+  function automatic ahb_ops_t program_ops(input run_t run);
+    return '{write_op(ADDR_LENGTH, 32'(run.half_length - 1)),
+             write_op(ADDR_TILES, 32'(run.tiles - 1)),
+             write_op(ADDR_TOKENS0, tokens_word(run, 0)),
+             write_op(ADDR_TOKENS1, tokens_word(run, 4)),
+             write_op(ADDR_SHIFT0, shift_word(run, 0)),
+             write_op(ADDR_SHIFT0 + 8'h04, shift_word(run, 1)),
+             write_op(ADDR_SHIFT0 + 8'h08, shift_word(run, 2)),
+             write_op(ADDR_SHIFT0 + 8'h0C, shift_word(run, 3))};
+  endfunction
+
+  // one transfer of every kind that meets the token table
+  function automatic ahb_op_t random_op();
+    logic [7:0] entry;
+    logic [7:0] other;
+    logic [31:0] data;
+    ahb_op_t op;
+    entry = entry_address(xorshift(bench_random) % 8);
+    data  = xorshift(bench_random);
+    do
+      other = 8'(xorshift(bench_random)) & (xorshift(bench_random) % 2 ? 8'h3F : 8'hFF);
+    while (is_entry(other));
+    case (xorshift(bench_random) % 16)
+      0, 1, 2, 3, 4: op = byte_op(entry, 8'(data));
+      5, 6:          op = write_op(word_address(entry), data);
+      7, 8, 9:       op = read_op(word_address(entry));
+      10:            op = read_op(word_address(other));
+      11:            op = write_op(ADDR_LENGTH + 8'(4 * (xorshift(bench_random) % 2)), data);
+      12:            op = write_op({entry[7:1], 1'b0}, data, 3'd1);
+      13:            op = byte_op(other, 8'(data));
+      14:            op = write_op(entry, data, entry[1:0] == 2'd0 ? 3'(3 + xorshift(bench_random) % 5) : 3'd2);
+      default: begin
+        op = byte_op(entry, 8'(data));
+        if (xorshift(bench_random) % 2)
+          op.sel = 1'b0;
+        else
+          op.ready = 1'b0;
+      end
+    endcase
+    return op;
+  endfunction
+
+  // shifts that make every change of an entry show in the results
+  function automatic run_t spread_shifts(input run_t run);
+    for (int a = 0; a < 16; a++)
+      run.shifts[5 * a +: 5] = 5'(3 + a % 10);
+    return run;
+  endfunction
+
+  // an entry that changes the token's results, with noise in the unused bits
+  function automatic logic [7:0] changed_entry(input run_t run, input int token);
+    int adapter;
+    int pick;
+    adapter = adapter_of(run, token);
+    if (run.enable[token] && xorshift(bench_random) % 3 == 0)
+      return {1'b0, 3'(xorshift(bench_random)), 4'(adapter)};
+    pick = xorshift(bench_random) % 16;
+    while (run.shifts[5 * pick +: 5] == run.shifts[5 * adapter +: 5])
+      pick = (pick + 1) % 16;
+    return {1'b1, 3'(xorshift(bench_random)), 4'(pick)};
+  endfunction
+
+  function automatic run_t with_entry(input run_t run, input int token, input logic [7:0] entry);
+    run.enable[token]            = entry[7];
+    run.adapters[4 * token +: 4] = entry[3:0];
+    return run;
+  endfunction
+
+  task automatic ahb_address(input ahb_op_t op);
+    hsel   = op.sel;
+    hready = op.ready;
+    htrans = 2'b10;
+    haddr  = op.addr;
+    hwrite = op.write;
+    hsize  = op.size;
+  endtask
+
+  // hresetn falls as the write's data phase begins
+  task automatic byte_write_into_reset(input logic [7:0] addr, input logic [7:0] value);
+    ahb_op_t op;
+    op = byte_op(addr, value);
+    ahb_address(op);
+    @(negedge hclk);
+    hwdata = op.data;
+    register_shadow = '{default: '0};
+    fabric_reset_pulse(2);
+  endtask
+
+  // address phase in the last cycle of hresetn, data phase in the first after it
+  task automatic byte_write_out_of_reset(input logic [7:0] addr, input logic [7:0] value);
+    ahb_op_t op;
+    register_shadow = '{default: '0};
+    hresetn = 1'b0;
+    ahb_idle();
+    @(negedge hclk);
+    op = byte_op(addr, value);
+    ahb_address(op);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    hwdata  = op.data;
+  endtask
+
   task automatic wait_results(input int run_index, input longint limit);
     longint deadline;
     deadline = cycle + limit;
@@ -1173,6 +1336,230 @@
     wait_idle(20000);
   endtask
 
+  task automatic test_byte_writes();
+    run_t run;
+    ahb_ops_t ops;
+    logic [31:0] status;
+    logic [31:0] data [$];
+    initial_reset(1'b0);
+    register_shadow = '{default: '0};
+    weight_valid_pct = 90;
+    act_valid_pct    = 90;
+    result_ready_pct = 90;
+
+    // every register set by words
+    ops = {};
+    for (int offset = 8; offset < 48; offset += 4)
+      ops.push_back(write_op(8'(offset), xorshift(bench_random)));
+    checked_sequence("word writes", ops);
+
+    // each entry by byte, against and between word writes, read in the next address phase
+    for (int t = 0; t < 8; t++) begin
+      logic [7:0] entry;
+      logic [7:0] word;
+      logic [7:0] other_word;
+      logic [7:0] neighbour;
+      entry      = entry_address(t);
+      word       = word_address(entry);
+      other_word = word ^ 8'h04;
+      neighbour  = entry ^ 8'(1 + xorshift(bench_random) % 3);
+      ops = '{write_op(word, xorshift(bench_random)), byte_op(entry, 8'(xorshift(bench_random))), read_op(word),
+              byte_op(entry, 8'(xorshift(bench_random))), write_op(word, xorshift(bench_random)), read_op(word),
+              byte_op(entry, 8'(xorshift(bench_random))), read_op(other_word), read_op(word),
+              byte_op(entry, 8'(xorshift(bench_random))), byte_op(neighbour, 8'(xorshift(bench_random))),
+              read_op(word),
+              byte_op(entry, 8'(xorshift(bench_random))), read_op(ADDR_LENGTH),
+              write_op(other_word, xorshift(bench_random)), byte_op(entry, 8'(xorshift(bench_random))),
+              read_op(word)};
+      checked_sequence($sformatf("token %0d", t), ops);
+    end
+    repeat (10) @(negedge hclk);
+    checked_sequence("table held", '{read_op(ADDR_TOKENS0), read_op(ADDR_TOKENS1)});
+
+    // byte writes outside the table and halfword writes everywhere change nothing
+    ops = {};
+    for (int offset = 0; offset < 64; offset++) begin
+      if (is_entry(8'(offset)))
+        continue;
+      ops.push_back(byte_op(8'(offset), 8'(xorshift(bench_random)) | 8'h03));
+      ops.push_back(read_op(word_address(8'(offset))));
+    end
+    ops.push_back(byte_op(8'hFF, 8'hFF));
+    for (int offset = 0; offset < 64; offset += 2) begin
+      ops.push_back(write_op(8'(offset), xorshift(bench_random) | 32'h0301_0301, 3'd1));
+      ops.push_back(read_op(word_address(8'(offset))));
+    end
+    for (int offset = 16; offset < 24; offset++) begin
+      ops.push_back(write_op(8'(offset), xorshift(bench_random), offset % 4 == 0 ? 3'(3 + offset % 5) : 3'd2));
+      ops.push_back(read_op(word_address(8'(offset))));
+    end
+    checked_sequence("ignored writes", ops);
+    ops = {};
+    for (int offset = 0; offset < 64; offset += 4)
+      ops.push_back(read_op(8'(offset)));
+    checked_sequence("registers after ignored writes", ops);
+    read_status(status);
+    expect_field("STATUS after ignored writes", status, 32'hFFFF_FFFF, 32'h0);
+
+    // byte START while PENDING is no START, and a byte or halfword W1C keeps REFUSED
+    run = make_run(2, 1, 1'b0, 1'b0);
+    checked_sequence("program", program_ops(run));
+    wait_not_pending(status);
+    runs.push_back(run);
+    ahb_sequence('{write_op(ADDR_CTRL, 32'h1), byte_op(ADDR_CTRL, 8'h01), read_op(ADDR_STATUS),
+                   write_op(ADDR_CTRL, 32'h1), read_op(ADDR_STATUS),
+                   byte_op(ADDR_STATUS + 8'h01, 8'h03), write_op(ADDR_STATUS, 32'h0000_0300, 3'd1),
+                   read_op(ADDR_STATUS)}, data);
+    expect_field("STATUS after a byte START while PENDING", data[2], 32'h0000_0303, 32'h0000_0003);
+    expect_field("STATUS after a word START while PENDING", data[4], 32'h0000_0303, 32'h0000_0203);
+    expect_field("REFUSED after byte and halfword clears", data[7], 32'h0000_0200, 32'h0000_0200);
+    wait_idle(20000);
+    ahb_sequence('{write_op(ADDR_STATUS, 32'h0000_0200), read_op(ADDR_STATUS)}, data);
+    expect_field("REFUSED cleared by a word", data[1], 32'hFFFF_0307, 32'h0001_0000);
+
+    // random transfers
+    ops = {};
+    repeat (800)
+      ops.push_back(random_op());
+    checked_sequence("random transfers", ops);
+    read_status(status);
+    expect_field("STATUS after random transfers", status, 32'h0000_0307, 32'h0);
+  endtask
+
+  task automatic test_byte_start();
+    run_t first;
+    run_t second;
+    run_t third;
+    ahb_ops_t ops;
+    logic [31:0] status;
+    logic [7:0] entry;
+    int token;
+    initial_reset(1'b0);
+    register_shadow = '{default: '0};
+    weight_valid_pct = 90;
+    act_valid_pct    = 90;
+    result_ready_pct = 90;
+
+    // no START since reset
+    for (int t = 0; t < 8; t++)
+      checked_sequence($sformatf("token %0d with no START", t),
+                       '{byte_op(entry_address(t), 8'(xorshift(bench_random))), read_op(word_address(entry_address(t)))});
+    repeat (20) @(negedge hclk);
+    checked_sequence("table held with no START", '{read_op(ADDR_TOKENS0), read_op(ADDR_TOKENS1)});
+    read_status(status);
+    expect_field("STATUS with no START", status, 32'hFFFF_FFFF, 32'h0);
+
+    // every entry changed by byte, the last one right before START
+    first = spread_shifts(make_run(2, 1, 1'b0, 1'b0));
+    checked_sequence("program", program_ops(first));
+    ops = {};
+    for (int t = 0; t < 8; t++) begin
+      entry = changed_entry(first, t);
+      first = with_entry(first, t, entry);
+      ops.push_back(byte_op(entry_address(t), entry));
+    end
+    ops.push_back(write_op(ADDR_CTRL, 32'h1));
+    wait_not_pending(status);
+    runs.push_back(first);
+    checked_sequence("entries by byte, then START", ops);
+
+    // entries changed in the run reach only the next START
+    wait_weight_position(runs.size() - 1, 0, 200);
+    fabric_align();
+    second = first;
+    second.seed = xorshift(bench_random);
+    ops = {};
+    repeat (4) begin
+      token  = xorshift(bench_random) % 8;
+      entry  = changed_entry(second, token);
+      second = with_entry(second, token, entry);
+      ops.push_back(byte_op(entry_address(token), entry));
+      ops.push_back(read_op(word_address(entry_address(token))));
+    end
+    checked_sequence("entries by byte in a run", ops);
+    read_status(status);
+    expect_field("STATUS in the first run", status, 32'h0000_0005, 32'h0000_0005);
+
+    // START queued behind the run, a byte write against it and more while it waits
+    wait_not_pending(status);
+    third = second;
+    third.seed = xorshift(bench_random);
+    token = xorshift(bench_random) % 8;
+    entry = changed_entry(third, token);
+    third = with_entry(third, token, entry);
+    runs.push_back(second);
+    checked_sequence("START, then a byte write", '{write_op(ADDR_CTRL, 32'h1), byte_op(entry_address(token), entry),
+                                                   read_op(word_address(entry_address(token)))});
+    ops = {};
+    repeat (3) begin
+      token = xorshift(bench_random) % 8;
+      entry = changed_entry(third, token);
+      third = with_entry(third, token, entry);
+      ops.push_back(byte_op(entry_address(token), entry));
+      ops.push_back(read_op(word_address(entry_address(token))));
+    end
+    checked_sequence("entries by byte behind a queued START", ops);
+    read_status(status);
+    expect_field("STATUS with a queued START", status, 32'h0000_0007, 32'h0000_0007);
+    wait_not_pending(status);
+    start_run(third);
+    wait_idle(40000);
+  endtask
+
+  task automatic test_byte_reset();
+    run_t run;
+    run_t next;
+    ahb_ops_t ops;
+    logic [31:0] status;
+    int other;
+    initial_reset(1'b0);
+    register_shadow = '{default: '0};
+    weight_valid_pct = 90;
+    act_valid_pct    = 90;
+    result_ready_pct = 90;
+
+    for (int t = 0; t < 8; t++) begin
+      // hresetn in the data phase, the entry is lost with the table
+      checked_sequence("table", '{write_op(ADDR_TOKENS0, xorshift(bench_random)),
+                                  write_op(ADDR_TOKENS1, xorshift(bench_random))});
+      byte_write_into_reset(entry_address(t), 8'(xorshift(bench_random)) | 8'h81);
+      checked_sequence($sformatf("token %0d written into hresetn", t),
+                       '{read_op(ADDR_TOKENS0), read_op(ADDR_TOKENS1)});
+
+      // address phase in hresetn has no effect, the first cycle after it is taken
+      other = (t + 1 + xorshift(bench_random) % 7) % 8;
+      byte_write_out_of_reset(entry_address(t), 8'(xorshift(bench_random)) | 8'h81);
+      checked_sequence($sformatf("token %0d in the first cycle after hresetn", other),
+                       '{byte_op(entry_address(other), 8'(xorshift(bench_random))),
+                         read_op(word_address(entry_address(other))), read_op(word_address(entry_address(t)))});
+    end
+
+    // a run goes on with its own table through hresetn
+    run = make_run(2, 1, 1'b0, 1'b0);
+    checked_sequence("program", program_ops(run));
+    wait_not_pending(status);
+    start_run(run);
+    wait_weight_position(runs.size() - 1, 0, 200);
+    fabric_align();
+    byte_write_into_reset(entry_address(xorshift(bench_random) % 8), 8'h8F);
+
+    // the next table by bytes alone, from the first cycle after hresetn
+    next = spread_shifts(make_run(2, 1, 1'b0, 1'b0));
+    ops = {};
+    for (int t = 7; t >= 0; t--) begin
+      ops.push_back(byte_op(entry_address(t), {next.enable[t], 3'(xorshift(bench_random)), next.adapters[4 * t +: 4]}));
+      ops.push_back(read_op(word_address(entry_address(t))));
+    end
+    for (int register = 0; register < 4; register++)
+      ops.push_back(write_op(ADDR_SHIFT0 + 8'(4 * register), shift_word(next, register)));
+    checked_sequence("table by bytes after hresetn", ops);
+    read_status(status);
+    expect_field("STATUS after hresetn in a run", status, 32'h0000_0307, 32'h0000_0004);
+    wait_idle(20000);
+    start_run(next);
+    wait_idle(20000);
+  endtask
+
   // watchdog and test selection
   longint cycle_limit = 400000;
 
@@ -1201,6 +1588,9 @@
       "fabric_reset": test_fabric_reset();
       "both_resets":  test_both_resets();
       "registers":    test_registers();
+      "byte_writes":  test_byte_writes();
+      "byte_start":   test_byte_start();
+      "byte_reset":   test_byte_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(50);
