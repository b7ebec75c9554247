module lgu_store_checker #(
  parameter int WIDTH = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read_enable,
  input  logic                  read_bank,
  input  logic [5:0]            read_address,
  input  logic                  write_enable,
  input  logic                  write_bank,
  input  logic [5:0]            write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [1:0]            macro_enable,
  input  logic [1:0]            macro_write,
  input  logic [1:0][5:0]       macro_address,
  input  logic [1:0][WIDTH-1:0] macro_data
);

  int errors = 0;
  int reads = 0;
  int writes = 0;
  int collisions = 0;
  int double_writes = 0;
  int retired = 0;
  int chained = 0;
  int cycles = 0;

  // holding register model
  logic             held_valid = 1'b0;
  logic             held_bank;
  logic [5:0]       held_address;
  logic [WIDTH-1:0] held_data;

  function automatic void fail(string message);
    $error("store: %s", message);
    errors++;
  endfunction

  // Every request and macro pin is sampled at the edge that acts on it. A
  // cycle in reset is not judged, because the controller's requests of that
  // cycle may still reach the macros.
  always @(posedge clk) begin
    logic [1:0] due_read;
    logic [1:0] due_write;
    logic [1:0] due_retire;
    logic       collision;

    if (rst_n !== 1'b1) begin
      held_valid <= 1'b0;
    end else if (scan_en !== 1'b0) begin
      if (macro_enable !== 2'b00)
        fail($sformatf("chip enable %b in scan shift", macro_enable));
      held_valid <= 1'b0;
    end else begin
      cycles++;
      if ($isunknown({read_enable, write_enable}))
        fail("unknown request");
      if (read_enable && $isunknown({read_bank, read_address}))
        fail("read request with an unknown bank or address");
      if (write_enable && $isunknown({write_bank, write_address}))
        fail("write request with an unknown bank or address");

      // accesses due on each bank
      collision = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        due_read[bank] = read_enable === 1'b1 && read_bank === 1'(bank);
        due_write[bank] = write_enable === 1'b1 && write_bank === 1'(bank);
        due_retire[bank] = held_valid && held_bank == 1'(bank);
        if (due_retire[bank] && (due_read[bank] || due_write[bank]))
          fail($sformatf("bank %0d: a held write meets a %s of its bank", bank,
                         due_read[bank] ? "read" : "write"));
        if (due_read[bank] && due_write[bank])
          collision = 1'b1;
      end

      // the macro pins against the access due
      for (int bank = 0; bank < 2; bank++) begin
        if (due_read[bank]) begin
          if (macro_enable[bank] !== 1'b1 || macro_write[bank] !== 1'b0)
            fail($sformatf("bank %0d: read due, ce %b we %b", bank, macro_enable[bank], macro_write[bank]));
          else if (macro_address[bank] !== read_address)
            fail($sformatf("bank %0d: read of word %0d at word %0h", bank, read_address, macro_address[bank]));
        end else if (due_retire[bank] || due_write[bank]) begin
          logic [5:0]       address;
          logic [WIDTH-1:0] data;
          address = due_retire[bank] ? held_address : write_address;
          data = due_retire[bank] ? held_data : write_data;
          if (macro_enable[bank] !== 1'b1 || macro_write[bank] !== 1'b1)
            fail($sformatf("bank %0d: %s write due, ce %b we %b", bank, due_retire[bank] ? "held" : "ordinary",
                           macro_enable[bank], macro_write[bank]));
          else if (macro_address[bank] !== address)
            fail($sformatf("bank %0d: write of word %0d at word %0h", bank, address, macro_address[bank]));
          else if (macro_data[bank] !== data)
            fail($sformatf("bank %0d: write of word %0d with data %h, expected %h", bank, address,
                           macro_data[bank], data));
        end else if (macro_enable[bank] !== 1'b0) begin
          fail($sformatf("bank %0d: ce %b with no access due", bank, macro_enable[bank]));
        end
      end

      // figures
      if (due_read != 2'b00)
        reads++;
      if (due_write != 2'b00)
        writes++;
      if (collision)
        collisions++;
      if (due_retire != 2'b00)
        retired++;
      if (due_retire != 2'b00 && collision)
        chained++;
      if (macro_enable === 2'b11 && macro_write === 2'b11)
        double_writes++;

      // a write that meets a read of its bank is held for one cycle
      held_valid <= collision;
      if (collision) begin
        held_bank <= write_bank;
        held_address <= write_address;
        held_data <= write_data;
      end
    end
  end

  // the held write goes in at the next edge, to the word and data it was given
  logic [1:0] collision_on;
  logic [1:0] access_on;
  logic [1:0] writes_on;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_terms
    assign collision_on[bank] = read_enable === 1'b1 && write_enable === 1'b1 && read_bank === 1'(bank)
                                && write_bank === 1'(bank);
    assign access_on[bank] = (read_enable === 1'b1 && read_bank === 1'(bank))
                             || (write_enable === 1'b1 && write_bank === 1'(bank));
    assign writes_on[bank] = macro_enable[bank] === 1'b1 && macro_write[bank] === 1'b1;
  end

  // Each bank's properties are written out, because Verilator 5.046 mixes up
  // the state of a property across the copies of a generate loop.
  bank0_held_write_retires: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    collision_on[0] |=> writes_on[0] && macro_address[0] == $past(write_address)
                        && macro_data[0] == $past(write_data))
    else begin
      $error("store: bank 0: held write did not retire in the next cycle");
      errors++;
    end

  bank1_held_write_retires: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    collision_on[1] |=> writes_on[1] && macro_address[1] == $past(write_address)
                        && macro_data[1] == $past(write_data))
    else begin
      $error("store: bank 1: held write did not retire in the next cycle");
      errors++;
    end

  bank0_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    collision_on[0] |=> !access_on[0])
    else begin
      $error("store: bank 0: another access in the cycle after a collision");
      errors++;
    end

  bank1_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    collision_on[1] |=> !access_on[1])
    else begin
      $error("store: bank 1: another access in the cycle after a collision");
      errors++;
    end

  scan_enable_low: assert property (@(posedge clk) scan_en === 1'b1 |-> macro_enable === 2'b00)
    else begin
      $error("store: chip enable in scan shift");
      errors++;
    end

  final
    $display("store %m: %0d reads, %0d writes, %0d collisions, %0d cycles with two writes, %0d held writes, %0d collisions as one retires, %0d cycles, %0d errors",
             reads, writes, collisions, double_writes, retired, chained, cycles, errors);

endmodule
