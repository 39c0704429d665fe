Late drop RTL: the skip enable through one register.

The signature entry address and the skip enable reach a store through the same
number of registers, so that a reset of the register domain, which clears
SIG_CONTROL and SIG_BASE at one clk_reg edge, never gives a store one old
value and one new. The routed top takes this change by ECO
(flow/tlsu_top/eco_skip_enable.tcl).
--- a/rtl/tlsu_sequencer.sv	2026-12-26 09:40:18.427696251 +0000
+++ b/rtl/tlsu_sequencer.sv	2026-12-26 09:40:22.957540379 +0000
@@ -253,15 +253,13 @@
   end
 
   // SIGNATURE ENTRY
-  // The enable and the entry address are taken continuously while the head waits, a few
-  // cycles behind the registers, and the values of the dispatch cycle go with the store.
-  logic        skip_early;
+  // The enable and the entry address are taken continuously while the head waits, each
+  // through one register: a register-domain reset changes both at one edge.
   logic        skip_q;
   logic [39:5] entry_q;
 
   always_ff @(posedge clk) begin
-    skip_early <= skip_enable;
-    skip_q     <= skip_early;
+    skip_q     <= skip_enable;
     entry_q    <= signature_base + {19'd0, head_tile_id};
   end
 
