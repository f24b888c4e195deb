--- a/design.json
+++ b/design.json
@@ -71,7 +71,6 @@
   "spec": "doc/plan.rst",
   "model": "model/ati_model_pkg.sv",
   "macros": [
-    "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
--- a/rtl/tile_bank.sv
+++ b/rtl/tile_bank.sv
@@ -1,7 +1,7 @@
-// One channel of one tile: a 512 x 32 single-port SRAM that the loader writes and the reader reads.
-// The loader never writes a bank in a cycle in which the reader reads it, so the two ports share the
-// macro through a plain address mux. Read data are captured in the cycle after the read by a flop
-// placed at A_DOUT; its clock runs only in that cycle.
+// One channel of one tile in a 256 x 64 single-port SRAM: each word holds two pixels, 256 addresses apart, and a
+// write goes into its half through the bit mask, so it never needs a read first. The loader never writes a bank in a cycle in which
+// the reader reads it, so the two ports share the macro through a plain address mux. The half is chosen between the
+// macro and the capture flop, which takes the pixel in the cycle after the read; its clock runs only in that cycle.
 module tile_bank (
   input  logic        clk,
   input  logic        rst_n,
@@ -17,41 +17,62 @@
 );
 
   logic        macro_enable;
-  logic [8:0]  macro_address;
-  logic [31:0] macro_data;
+  logic [7:0]  macro_address;
+  logic [63:0] macro_write_data;
+  logic [63:0] macro_mask;
+  logic [63:0] macro_data;
+  logic [31:0] read_pixel;
   logic        read_pending;
+  logic        read_half;
   logic        capture_clock;
 
   // port sharing
   assign macro_enable = write_enable | read_enable;
-  assign macro_address = write_enable ? write_address : read_address;
+  assign macro_address = write_enable ? write_address[7:0] : read_address[7:0];
 
-  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+  // word layout
+  // The lower 256 addresses take the even word bits and the upper 256 the odd ones: bit i of a pixel is word bit
+  // 2i + address[8]. The two bits that the read mux chooses between then leave the macro on neighbouring pins, and
+  // the mask changes only twice a tile, since the loader writes the addresses in order.
+  always_comb begin
+    for (int i = 0; i < 32; i++) begin
+      macro_write_data[2 * i] = write_data[i];
+      macro_write_data[2 * i + 1] = write_data[i];
+      macro_mask[2 * i] = !write_address[8];
+      macro_mask[2 * i + 1] = write_address[8];
+      read_pixel[i] = read_half ? macro_data[2 * i + 1] : macro_data[2 * i];
+    end
+  end
+
+  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (macro_enable),
     .A_WEN       (write_enable),
     .A_REN       (read_enable),
     .A_ADDR      (macro_address),
-    .A_DIN       (write_data),
+    .A_DIN       (macro_write_data),
     .A_DLY       (1'b1),
     .A_DOUT      (macro_data),
-    .A_BM        ({32{1'b1}}),
+    .A_BM        (macro_mask),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0)
+    .A_BIST_ADDR (8'd0),
+    .A_BIST_DIN  (64'd0),
+    .A_BIST_BM   (64'd0)
   );
 
   // capture
+  // The half select is registered with the read, because the read address has moved on by the time the data come out.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pending <= 1'b0;
+      read_half <= 1'b0;
     end else begin
       read_pending <= read_enable;
+      read_half <= read_address[8];
       assert (!(write_enable && read_enable))
         else $error("tile bank read and write in one cycle");
     end
@@ -65,7 +86,7 @@
   );
 
   always_ff @(posedge capture_clock) begin
-    read_data <= macro_data;
+    read_data <= read_pixel;
   end
 
 endmodule
