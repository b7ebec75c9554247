--- a/tests/top/tb_ahb_regs.sv
+++ b/tests/top/tb_ahb_regs.sv
@@ -91,6 +91,26 @@
     data = hrdata;
   endtask
 
+  // a write, then a read in the next address phase
+  task automatic write_read(input logic [7:0] address, input logic [31:0] data, input logic [2:0] size,
+                            input logic [7:0] read_address, output logic [31:0] value);
+    @(negedge hclk);
+    hsel = 1'b1;
+    haddr = address;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = size;
+    @(negedge hclk);
+    hwdata = data;
+    haddr = read_address;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    value = hrdata;
+  endtask
+
   task automatic wait_not_pending();
     logic [31:0] status;
     for (int attempt = 0; attempt < 100; attempt++) begin
@@ -118,6 +138,9 @@
   end
 
   logic [31:0] value;
+  logic [31:0] tokens [2];
+  logic [31:0] data;
+  logic [7:0]  entry;
 
   initial begin
     repeat (6) @(posedge hclk);
@@ -255,6 +278,118 @@
     read(8'h04, value);
     check("STATUS after the run ends", value, 32'h0);
 
+    // byte writes to the token table, read in the next address phase
+    write(8'h10, 32'h0403_0201);
+    write(8'h14, 32'h0807_0605);
+    tokens = '{32'h0403_0201, 32'h0807_0605};
+    for (int t = 0; t < 8; t++) begin
+      entry = {t[0], 3'b111, 4'(15 - t)};
+      data = {4{8'hA5 ^ 8'(t)}};
+      data[8 * (t % 4) +: 8] = entry;
+      tokens[t / 4][8 * (t % 4) +: 8] = entry & 8'h8F;
+      write_read(8'h10 + 8'(t), data, 3'd0, 8'h10 + 8'(4 * (t / 4)), value);
+      check($sformatf("TOKENS%0d after a byte write to token %0d", t / 4, t), value, tokens[t / 4]);
+    end
+    read(8'h10, value);
+    check("TOKENS0 held", value, tokens[0]);
+    read(8'h14, value);
+    check("TOKENS1 held", value, tokens[1]);
+
+    // halfword writes, other sizes and bytes outside the table are ignored
+    write_read(8'h10, 32'hFFFF_FFFF, 3'd1, 8'h10, value);
+    check("TOKENS0 after a halfword write", value, tokens[0]);
+    write_read(8'h16, 32'hFFFF_FFFF, 3'd1, 8'h14, value);
+    check("TOKENS1 after a halfword write", value, tokens[1]);
+    write(8'h12, 32'hFFFF_FFFF, 3'd1);
+    write(8'h14, 32'hFFFF_FFFF, 3'd1);
+    write(8'h10, 32'hFFFF_FFFF, 3'd3);
+    write(8'h15, 32'hFFFF_FFFF, 3'd2);
+    write(8'h14, 32'hFFFF_FFFF, 3'd4);
+    foreach (tokens[i]) begin
+      read(8'h10 + 8'(4 * i), value);
+      check($sformatf("TOKENS%0d after ignored writes", i), value, tokens[i]);
+    end
+    for (int address = 0; address < 8'h30; address++) begin
+      if (address >= 8'h10 && address < 8'h18)
+        continue;
+      write_read(8'(address), 32'hFFFF_FFFF, 3'd0, 8'(address & 8'hFC), value);
+      check($sformatf("byte write to %h", address), value, 32'h0);
+    end
+    for (int address = 0; address < 8'h30; address += 2) begin
+      if (address >= 8'h10 && address < 8'h18)
+        continue;
+      write_read(8'(address), 32'hFFFF_FFFF, 3'd1, 8'(address & 8'hFC), value);
+      check($sformatf("halfword write to %h", address), value, 32'h0);
+    end
+    read(8'h04, value);
+    check("STATUS after ignored writes", value, 32'h0);
+
+    // START copies the entries written by byte
+    write(8'h20, 32'h0605_0403);
+    write(8'h24, 32'h0A09_0807);
+    write(8'h28, 32'h0E0D_0C0B);
+    write(8'h2C, 32'h1211_100F);
+    write(8'h00, 32'h1);
+    wait_not_pending();
+    check("core enables by byte", {24'd0, token_enable}, 32'hAA);
+    for (int t = 0; t < 8; t++)
+      check($sformatf("core shift of token %0d", t), {27'd0, token_shift[5 * t +: 5]}, 32'(18 - t));
+
+    // a byte write in the run reaches the core at the next START
+    write(8'h13, 32'h00A5_A5A5, 3'd0);
+    repeat (10) @(posedge hclk);
+    check("core enables kept in the run", {24'd0, token_enable}, 32'hAA);
+    pulse(run_drained);
+    repeat (10) @(posedge hclk);
+    write(8'h00, 32'h1);
+    wait_not_pending();
+    check("core enables from the next START", {24'd0, token_enable}, 32'hA2);
+    check("core shift of token 3", {27'd0, token_shift[19:15]}, 32'd3);
+    pulse(run_drained);
+    repeat (10) @(posedge hclk);
+
+    // hresetn in the data phase of a byte write
+    write(8'h10, 32'h8483_8281);
+    @(negedge hclk);
+    hsel = 1'b1;
+    haddr = 8'h11;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = 3'd0;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwdata = 32'h8F8F_8F8F;
+    hresetn = 1'b0;
+    repeat (2) @(negedge hclk);
+    hresetn = 1'b1;
+    read(8'h10, value);
+    check("TOKENS0 after hresetn in a byte write", value, 32'h0);
+
+    // address phase in hresetn, then a byte write in the first cycle after it
+    hresetn = 1'b0;
+    @(negedge hclk);
+    hsel = 1'b1;
+    haddr = 8'h12;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = 3'd0;
+    @(negedge hclk);
+    hresetn = 1'b1;
+    hwdata = 32'h8F8F_8F8F;
+    haddr = 8'h15;
+    @(negedge hclk);
+    hwdata = 32'h0C0C_830C;
+    haddr = 8'h14;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    check("TOKENS1 after a byte write in the first cycle after hresetn", hrdata, 32'h0000_8300);
+    read(8'h10, value);
+    check("TOKENS0 after a byte write in hresetn", value, 32'h0);
+
     if (errors == 0)
       $display("PASS tb_ahb_regs");
     else
