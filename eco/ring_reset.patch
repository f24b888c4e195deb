--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/config_ring.sv",
     "rtl/mbist.sv",
     "rtl/mbist_bank.sv",
+    "rtl/sync_cleared.sv",
     "rtl/ati_engine.sv"
   ],
   "inc": [],
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -2,7 +2,8 @@
 // word and, on an accepted load, fills the holding register, sets busy and flips the request toggle. The core sees
 // the toggle through a synchronizer, copies the holding register into the staged set in the cycle it sees the
 // change and flips the acknowledge toggle, which clears busy on the ring side. Each side ignores the other's toggle
-// while it sees the other domain in reset or not yet ready, and every last-seen copy follows its synchronizer.
+// while it sees the other domain in reset or not yet ready, and every last-seen copy follows its synchronizer. A
+// reset reaches the other domain only through flops on that domain's clock, so it never cuts a take or an accept.
 module config_ring (
   input  logic          clk,
   input  logic          rst_n,
@@ -38,44 +39,42 @@
   logic [3:0] ring_core_status;
   logic       ring_clipped;
 
-  // These synchronizers are reset by the core reset, so the ring sees core_reset at once and the acknowledge copy
-  // clears together with its source.
-  sync_2ff #(.WIDTH(1)) u_core_ready_sync (
-    .clk   (ring_clk),
-    .rst_n (rst_n),
-    .d     (core_ready),
-    .q     (ring_core_ready)
+  // The core reset clears only the first stage of these synchronizers. It holds the stage low until a ring_clk edge
+  // samples it, so the ring sees even a short core reset, and the ring logic sees it on its own clock. Their inputs
+  // are cleared by the same reset, so its release changes nothing.
+  sync_cleared #(.WIDTH(1)) u_core_ready_sync (
+    .clk     (ring_clk),
+    .clear_n (rst_n),
+    .d       (core_ready),
+    .q       (ring_core_ready)
   );
 
-  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
-    .clk   (ring_clk),
-    .rst_n (rst_n),
-    .d     (acknowledge),
-    .q     (ring_acknowledge)
+  sync_cleared #(.WIDTH(1)) u_acknowledge_sync (
+    .clk     (ring_clk),
+    .clear_n (rst_n),
+    .d       (acknowledge),
+    .q       (ring_acknowledge)
   );
 
-  sync_2ff #(.WIDTH(4)) u_status_sync (
-    .clk   (ring_clk),
-    .rst_n (rst_n),
-    .d     ({sticky, cfg_loaded}),
-    .q     (ring_core_status)
+  sync_cleared #(.WIDTH(4)) u_status_sync (
+    .clk     (ring_clk),
+    .clear_n (rst_n),
+    .d       ({sticky, cfg_loaded}),
+    .q       (ring_core_status)
   );
 
-  sync_2ff #(.WIDTH(1)) u_clipped_sync (
-    .clk   (ring_clk),
-    .rst_n (rst_n),
-    .d     (clipped),
-    .q     (ring_clipped)
+  sync_cleared #(.WIDTH(1)) u_clipped_sync (
+    .clk     (ring_clk),
+    .clear_n (rst_n),
+    .d       (clipped),
+    .q       (ring_clipped)
   );
 
+  // no reset, so that it follows its synchronizer through both resets and never differs from it by a reset alone
   logic acknowledge_seen;
 
-  always_ff @(posedge ring_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      acknowledge_seen <= 1'b0;
-    end else begin
-      acknowledge_seen <= ring_acknowledge;
-    end
+  always_ff @(posedge ring_clk) begin
+    acknowledge_seen <= ring_acknowledge;
   end
 
   // ring side
@@ -181,20 +180,27 @@
   logic core_request;
   logic request_seen;
 
-  // ring_up is low from the ring reset until two clk edges after its release
+  // ring_up follows the ring's reset two or three clk edges late, on clk edges only
   sync_2ff #(.WIDTH(1)) u_ring_up_sync (
     .clk   (clk),
-    .rst_n (ring_rst_n),
-    .d     (1'b1),
+    .rst_n (rst_n),
+    .d     (ring_rst_n),
     .q     (ring_up)
   );
 
-  sync_2ff #(.WIDTH(1)) u_request_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (request),
-    .q     (core_request)
-  );
+  // The request crosses through four stages, two more than ring_up. A toggle that the ring's reset makes therefore
+  // arrives after ring_up has fallen, even when ring_up resolves late and the toggle early, and is never taken.
+  logic [3:0] request_sync;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_sync <= '0;
+    end else begin
+      request_sync <= {request_sync[2:0], request};
+    end
+  end
+
+  assign core_request = request_sync[3];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
