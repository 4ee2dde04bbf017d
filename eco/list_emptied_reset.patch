diff -ru a/rtl/mld_cfg_cdc.sv b/rtl/mld_cfg_cdc.sv
--- a/rtl/mld_cfg_cdc.sv
+++ b/rtl/mld_cfg_cdc.sv
@@ -5,8 +5,11 @@
 // transfer runs all the time, so each side regains the other's state within a
 // few tens of cycles after a write or a reset of either domain. List-empty
 // events ride back on the acknowledge: the clk side collects them between
-// captures and copies them into a flag that changes with ack, and the hclk
-// side reads the flag when the synchronized ack starts the next transfer.
+// captures and toggles an event flag at a capture that has one, and the hclk
+// side compares the flag with its copy when the synchronized ack starts the
+// next transfer. Neither reset nor power-up changes the event flag, which has
+// no reset and changes only at a capture, so it never changes at the edge
+// that takes it; the first transfer after a bus reset only copies it.
 module mld_cfg_cdc (
   // hclk side
   input  logic            hclk,
@@ -37,7 +40,9 @@
   logic            capture_clk;
   logic [8*32-1:0] set_q;
   logic            empty_pending_q;
-  logic            empty_snapshot_q;
+  logic            empty_toggle_q;
+  logic            empty_seen_q;
+  logic            empty_aligned_q;
 
   // Request side
   mld_sync #(.WIDTH(1)) u_sync_ack (
@@ -109,22 +114,45 @@
     set_q <= snapshot_q;
   end
 
-  // List-empty events since the last capture
+  // List-empty events since the last capture, dropped by the core reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       empty_pending_q <= 1'b0;
-      empty_snapshot_q <= 1'b0;
     end else begin
       empty_pending_q <= (empty_pending_q || list_empty) && !capture;
-      if (capture) begin
-        empty_snapshot_q <= empty_pending_q || list_empty;
-      end
     end
   end
 
-  // The flag holds still from the ack toggle until the next capture, which
-  // comes only after the hclk side has started a transfer
-  assign list_empty_seen = transfer_start && empty_snapshot_q;
+  // The event flag has no reset: it toggles at a capture that carries an
+  // event and holds otherwise. Captures stop during a core reset and its
+  // eight-cycle wait, so neither reset nor power-up can change it at an hclk
+  // edge that takes it, and it holds still from the ack toggle until the
+  // capture that answers the next transfer.
+  always_ff @(posedge clk) begin
+    if (capture && (empty_pending_q || list_empty)) begin
+      empty_toggle_q <= !empty_toggle_q;
+    end
+  end
+
+  // The hclk side copies the flag at every transfer start. An event is a
+  // flag that differs from the copy, once the first transfer after the bus
+  // reset has made the copy. A transfer that a reset started without a
+  // capture finds the flag equal to its copy and reports nothing.
+  always_ff @(posedge hclk) begin
+    if (transfer_start) begin
+      empty_seen_q <= empty_toggle_q;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      empty_aligned_q <= 1'b0;
+    end else if (transfer_start) begin
+      empty_aligned_q <= 1'b1;
+    end
+  end
+
+  assign list_empty_seen = transfer_start && empty_aligned_q && (empty_toggle_q != empty_seen_q);
 
   assign set_arrived = arrived_q;
   assign set_data = set_q;
