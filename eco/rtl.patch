diff -u
--- a/rtl/ati_engine.sv
+++ b/rtl/ati_engine.sv
@@ -59,6 +59,7 @@
   logic err_header;
   logic err_length;
   logic err_strip;
+  logic saturated;
 
   config_ring u_config_ring (
     .clk        (clk),
@@ -73,6 +74,7 @@
     .err_header (err_header),
     .err_length (err_length),
     .err_strip  (err_strip),
+    .saturated  (saturated),
     .staged_cfg (staged_cfg)
   );
 
@@ -496,7 +498,8 @@
     .word_valid     (word_valid),
     .word           (word),
     .word_last      (word_last),
-    .tail_words     (tail_words)
+    .tail_words     (tail_words),
+    .saturated      (saturated)
   );
 
   stream_out u_stream_out (
diff -u
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -18,6 +18,7 @@
   input  logic          err_header,
   input  logic          err_length,
   input  logic          err_strip,
+  input  logic          saturated,
 
   output ati_pkg::cfg_t staged_cfg
 );
@@ -30,10 +31,12 @@
   logic       acknowledge;
   logic       cfg_loaded;
   logic [2:0] sticky;
+  logic       clipped;
 
   logic       ring_core_ready;
   logic       ring_acknowledge;
   logic [3:0] ring_core_status;
+  logic       ring_clipped;
 
   // These synchronizers are reset by the core reset, so the ring sees core_reset at once and the acknowledge copy
   // clears together with its source.
@@ -58,6 +61,13 @@
     .q     (ring_core_status)
   );
 
+  sync_2ff #(.WIDTH(1)) u_clipped_sync (
+    .clk   (ring_clk),
+    .rst_n (rst_n),
+    .d     (clipped),
+    .q     (ring_clipped)
+  );
+
   logic acknowledge_seen;
 
   always_ff @(posedge ring_clk or negedge rst_n) begin
@@ -84,7 +94,7 @@
   assign accept = load_request & !busy & ring_core_ready & ring_rst_n;
   assign refuse = load_request & (busy | !ring_core_ready);
 
-  assign status = {9'b0, ring_core_status[3:1], !ring_core_ready, busy & ring_core_ready, overrun, ring_core_status[0]};
+  assign status = {8'b0, ring_clipped, ring_core_status[3:1], !ring_core_ready, busy & ring_core_ready, overrun, ring_core_status[0]};
 
   // Gates of registers with a reset also open during the reset, so that a simulation whose reset has no falling
   // edge still loads the reset values.
@@ -267,4 +277,15 @@
     end
   end
 
+  // clipped flag
+  // It sits on the free-running clock, so that a saturation is taken in any cycle. As with the errors, a saturation
+  // in the cycle of a clear is kept.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else begin
+      clipped <= (clipped & !clear) | saturated;
+    end
+  end
+
 endmodule
diff -u
--- a/rtl/tail.sv
+++ b/rtl/tail.sv
@@ -27,7 +27,8 @@
   output logic        word_valid,
   output logic [63:0] word,
   output logic        word_last,
-  output logic [2:0]  tail_words
+  output logic [2:0]  tail_words,
+  output logic        saturated
 );
 
   localparam int STAGES = 5;
@@ -54,6 +55,19 @@
     end
   endfunction
 
+  // rha(v, 12) of the same product falls outside 16 bits
+  function automatic logic scale_saturates(
+    input logic signed [24:0] high,
+    input logic signed [24:0] low,
+    input logic               negative
+  );
+    logic signed [33:0] sum;
+    logic signed [21:0] shifted;
+    sum = (34'(high) <<< 8) + 34'(low) + 34'sd2048 - 34'(negative);
+    shifted = 22'(sum >>> 12);
+    return shifted > 22'sd32767 || shifted < -22'sd32768;
+  endfunction
+
   // Gates of registers with a reset also open during the reset, so that a simulation whose reset has no falling
   // edge still loads the reset values.
   logic [STAGES:1] valid;
@@ -303,6 +317,9 @@
 
   assign rounded = scale_round(product_high, product_low, product_negative);
 
+  // The velocity is rounded when valid[2] is set and the displacement when valid[4] is set.
+  assign saturated = (valid[2] | valid[4]) & scale_saturates(product_high, product_low, product_negative);
+
   always_ff @(posedge word_dphi_clk) begin
     word_dphi <= factor;
   end
