--- a/rtl/top/lgu_ahb_regs.sv
+++ b/rtl/top/lgu_ahb_regs.sv
@@ -75,20 +75,29 @@
   // address phase
   logic       taken;
   logic       data_write;
+  logic       data_byte;
   logic [5:0] data_index;
+  logic [1:0] data_lane;
 
   assign taken = hsel && hready && htrans[1];
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       data_write <= 1'b0;
+      data_byte <= 1'b0;
       data_index <= '0;
     end else begin
       data_write <= taken && hwrite && hsize == 3'd2 && haddr[1:0] == 2'd0;
+      data_byte <= taken && hwrite && hsize == 3'd0 && (haddr[7:2] == TOKENS0 || haddr[7:2] == TOKENS1);
       data_index <= haddr[7:2];
     end
   end
 
+  // data_byte qualifies every use, so the lane needs no reset
+  always_ff @(posedge hclk) begin
+    data_lane <= haddr[1:0];
+  end
+
   // data phase writes
   logic write_ctrl;
   logic write_status;
@@ -109,6 +118,15 @@
   assign write_shift[2] = data_write && data_index == SHIFT2;
   assign write_shift[3] = data_write && data_index == SHIFT3;
 
+  // token table, by word or by byte
+  logic [7:0] token_write;
+
+  always_comb begin
+    for (int token = 0; token < 8; token++)
+      token_write[token] = ((token < 4) ? write_tokens0 : write_tokens1)
+        || (data_byte && data_index[0] == token[2] && data_lane == token[1:0]);
+  end
+
   // configuration
   logic [10:0] length;
   logic [15:0] tiles;
@@ -125,7 +143,7 @@
     length_next = write_length ? hwdata[10:0] : length;
     tiles_next = write_tiles ? hwdata[15:0] : tiles;
     for (int token = 0; token < 8; token++) begin
-      if ((token < 4) ? write_tokens0 : write_tokens1) begin
+      if (token_write[token]) begin
         adapter_next[token] = hwdata[8 * (token % 4) +: 4];
         enable_next[token] = hwdata[8 * (token % 4) + 7];
       end else begin
