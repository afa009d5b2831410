Round half to even in the partition's rounding stage

The round-up bit of the select stage in round_saturate becomes bit 14 AND
(bit 15 OR sticky), where sticky is the OR of bits 13 to 0 that the drain
registers already hold. An exact tie then goes to the even 16-bit result,
which removes the bias of round half up. Nothing else in the partition
changes, and the kept sticky flop of the select stage stays.

--- a/rtl/group/round_saturate.sv
+++ b/rtl/group/round_saturate.sv
@@ -38,16 +38,15 @@
     end
   end
 
-  // stage 1: bits 39:15 and the round-up bit (bit 14, round half up)
+  // stage 1: bits 39:15 and the round-up bit, which rounds half to even:
+  // bit 14 and (bit 15 or the sticky OR of bits 13:0)
   logic        stage1_clk;
   logic        stage1_valid;
   logic [24:0] stage1_value;
   logic        stage1_round;
 
-  // Keep this flop although nothing reads it. It holds the sticky bits of
-  // the drain registers and their select in the base layout, because round
-  // half to even is planned as a metal-only change in this stage:
-  // round-up = bit 14 and (bit 15 or sticky).
+  // Keep this flop although nothing reads it. The base layout holds it, and
+  // the respin changes metal only, so no cell may go.
   // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic stage1_sticky;
   // verilator lint_on UNUSEDSIGNAL
@@ -62,7 +61,7 @@
 
   always_ff @(posedge stage1_clk) begin
     stage1_value <= selected_value[25:1];
-    stage1_round <= selected_value[0];
+    stage1_round <= selected_value[0] & (selected_value[1] | selected_sticky);
     stage1_sticky <= selected_sticky;
   end
 
