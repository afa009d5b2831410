Sticky STATUS bit 4, lanes_starved, set by a host gap

The ingress pin stage registers a gap of the host (s_axis_tready high and
s_axis_tvalid low) on the free-running clk, and the gap sets the new sticky
bit lanes_starved in ring_status. The set needs no term for idle lanes,
because s_axis_tready is low in every cycle in which the lanes compute or a
loaded row set waits. The bit is cleared by the existing write-1-to-clear,
a set winning over a clear in the same cycle, and read through the STATUS
synchronizer, which widens to five bits. lanes_waiting is not used as the
set, because the engine's own hand-over bubbles raise it in every row set of
back-to-back traffic. The top-level ports do not change.

--- a/rtl/top/ingress_skid.sv
+++ b/rtl/top/ingress_skid.sv
@@ -27,7 +27,10 @@
   input  logic         header_open,
 
   // a beat moved on the pins at the previous edge
-  output logic         beat_taken
+  output logic         beat_taken,
+
+  // ready was high and no beat was offered in the previous cycle
+  output logic         host_gap
 );
 
   // Capture the pins. The header kinds are decoded on the way in, where
@@ -62,6 +65,15 @@
 
   assign beat_taken = pin_valid;
 
+  // Register the host's gap on the free-running clock, with no reset, so
+  // that a gap of one cycle is seen. Ready is low while the port is in
+  // reset, so the flop clears itself one edge after ready falls. Ready is
+  // also low while the lanes compute or a loaded row set waits, so a gap
+  // always finds the lanes idle and needs no term of its own for them.
+  always_ff @(posedge clk) begin
+    host_gap <= s_axis_tready & ~s_axis_tvalid;
+  end
+
   // two-entry buffer behind the pin register
   logic [1:0] count;
   logic       write_pointer;
--- a/rtl/top/stream_ingress.sv
+++ b/rtl/top/stream_ingress.sv
@@ -49,7 +49,8 @@
   // status events
   output logic         set_block_error,
   output logic         set_rowset_dropped,
-  output logic         beat_taken
+  output logic         beat_taken,
+  output logic         host_gap
 );
 
   // pins and skid buffer
@@ -82,7 +83,8 @@
     .take         (take),
     .payload_take (payload_take),
     .header_open  (header_open),
-    .beat_taken   (beat_taken)
+    .beat_taken   (beat_taken),
+    .host_gap     (host_gap)
   );
 
   // block state
--- a/rtl/top/kspace_engine.sv
+++ b/rtl/top/kspace_engine.sv
@@ -89,6 +89,7 @@
   logic         set_block_error;
   logic         set_rowset_dropped;
   logic         beat_taken;
+  logic         host_gap;
 
   stream_ingress u_ingress (
     .clk               (clk),
@@ -125,7 +126,8 @@
     .copy_room         (copy_room),
     .set_block_error   (set_block_error),
     .set_rowset_dropped(set_rowset_dropped),
-    .beat_taken        (beat_taken)
+    .beat_taken        (beat_taken),
+    .host_gap          (host_gap)
   );
 
   // sequencer
@@ -373,7 +375,8 @@
     .weights_valid     (weights_valid),
     .lanes_waiting     (lanes_waiting),
     .set_block_error   (set_block_error),
-    .set_rowset_dropped(set_rowset_dropped)
+    .set_rowset_dropped(set_rowset_dropped),
+    .set_lanes_starved (host_gap)
   );
 
   // The top's own chains are stitched after placement, so their outputs
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -20,7 +20,8 @@
   input  logic        weights_valid,
   input  logic        lanes_waiting,
   input  logic        set_block_error,
-  input  logic        set_rowset_dropped
+  input  logic        set_rowset_dropped,
+  input  logic        set_lanes_starved
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -37,7 +38,7 @@
   logic       request;
   logic [4:2] clear_mask;
   logic       acknowledge;
-  logic [3:0] status;
+  logic [4:0] status;
 
   ring_status u_status (
     .clk               (clk),
@@ -49,12 +50,13 @@
     .lanes_waiting     (lanes_waiting),
     .set_block_error   (set_block_error),
     .set_rowset_dropped(set_rowset_dropped),
+    .set_lanes_starved (set_lanes_starved),
     .status            (status)
   );
 
   // crossings into ring_clk
   logic       acknowledge_synced;
-  logic [3:0] status_synced;
+  logic [4:0] status_synced;
   logic       clk_in_reset;
 
   synchronizer #(
@@ -66,7 +68,7 @@
   );
 
   synchronizer #(
-    .WIDTH(4)
+    .WIDTH(5)
   ) u_status_sync (
     .clk(ring_clk),
     .d  (status),
@@ -144,7 +146,7 @@
       read_data = ID_VALUE;
     end
     if (status_read) begin
-      read_data = {12'd0, status_synced};
+      read_data = {11'd0, status_synced};
     end
     if (scratch_hit) begin
       read_data = scratch;
--- a/rtl/top/ring_status.sv
+++ b/rtl/top/ring_status.sv
@@ -14,7 +14,8 @@
   input  logic       lanes_waiting,
   input  logic       set_block_error,
   input  logic       set_rowset_dropped,
-  output logic [3:0] status
+  input  logic       set_lanes_starved,
+  output logic [4:0] status
 );
 
   // follow the request one edge behind, so its rise is a one-cycle strobe
@@ -40,8 +41,7 @@
   assign clear_strobe = request_synced & ~acknowledge;
 
   // The mask has been stable since the request rose on the ring side, two
-  // synchronizer edges before the strobe. Bit 4 has no sticky bit yet, but
-  // its clear stays a net for a later status bit.
+  // synchronizer edges before the strobe.
   (* keep *) logic [4:2] status_clear;
 
   assign status_clear = {3{clear_strobe}} & clear_mask;
@@ -49,21 +49,20 @@
   // sticky bits, a set wins over a clear in the same cycle
   logic block_error;
   logic rowset_dropped;
+  logic lanes_starved;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       block_error <= 1'b0;
       rowset_dropped <= 1'b0;
+      lanes_starved <= 1'b0;
     end else begin
       block_error <= set_block_error | (block_error & ~status_clear[2]);
       rowset_dropped <= set_rowset_dropped | (rowset_dropped & ~status_clear[3]);
+      lanes_starved <= set_lanes_starved | (lanes_starved & ~status_clear[4]);
     end
   end
 
-  assign status = {rowset_dropped, block_error, lanes_waiting, weights_valid};
-
-  logic unused_clear;
-
-  assign unused_clear = status_clear[4];
+  assign status = {lanes_starved, rowset_dropped, block_error, lanes_waiting, weights_valid};
 
 endmodule
