--- a/model/lgu_model.sv
+++ b/model/lgu_model.sv
@@ -64,6 +64,7 @@
   logic        phase_write;
   logic        phase_read;
   logic        phase_word;
+  logic        phase_byte;
   logic [7:0]  phase_addr;
 
   // holding register, loaded by an accepted START only
@@ -144,6 +145,7 @@
       phase_write <= 1'b0;
       phase_read  <= 1'b0;
       phase_word  <= 1'b0;
+      phase_byte  <= 1'b0;
       phase_addr  <= '0;
       hrdata      <= '0;
     end else begin
@@ -203,6 +205,8 @@
           default: ;
         endcase
       end
+      if (phase_write && token_byte(phase_byte, phase_addr))
+        tokens_reg[phase_addr[2]] <= byte_merge(tokens_reg[phase_addr[2]], phase_addr[1:0], hwdata);
 
       // core reset seen, takes precedence over a clear by software
       if (flag_sync && !reset_ack) begin
@@ -220,9 +224,11 @@
         phase_write <= hwrite;
         next_read    = !hwrite;
         phase_word  <= hsize == 3'd2 && haddr[1:0] == 2'd0;
+        phase_byte  <= hsize == 3'd0;
       end else begin
         phase_write <= 1'b0;
         phase_word  <= 1'b0;
+        phase_byte  <= 1'b0;
       end
       phase_read <= next_read;
       phase_addr <= next_addr;
@@ -242,6 +248,8 @@
         if (phase_write && phase_word && phase_addr[7:2] == next_addr[7:2] &&
             phase_addr != ADDR_CTRL && phase_addr != ADDR_STATUS)
           hrdata <= read_bypass(next_addr, hwdata);
+        else if (phase_write && token_byte(phase_byte, phase_addr) && phase_addr[7:2] == next_addr[7:2])
+          hrdata <= byte_merge(tokens_reg[phase_addr[2]], phase_addr[1:0], hwdata);
         else
           hrdata <= read_value(next_addr, status);
       end else begin
@@ -250,6 +258,20 @@
     end
   end
 
+  // byte write to one token entry
+  function automatic logic token_byte(input logic is_byte, input logic [7:0] addr);
+    return is_byte && addr[7:3] == ADDR_TOKENS0[7:3];
+  endfunction
+
+  // entry from the byte lane of its address
+  function automatic logic [31:0] byte_merge(input logic [31:0] word, input logic [1:0] lane,
+                                             input logic [31:0] data);
+    logic [31:0] merged;
+    merged = word;
+    merged[8 * lane +: 8] = data[8 * lane +: 8] & 8'h8F;
+    return merged;
+  endfunction
+
   // a write completing at the same edge as a read address phase
   function automatic logic [31:0] read_bypass(input logic [7:0] addr,
                                              input logic [31:0] data);
