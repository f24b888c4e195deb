--- a/design.json
+++ b/design.json
@@ -18,6 +18,8 @@
     "rtl/tail.sv",
     "rtl/stream_out.sv",
     "rtl/config_ring.sv",
+    "rtl/mbist.sv",
+    "rtl/mbist_bank.sv",
     "rtl/ati_engine.sv"
   ],
   "inc": [],
--- a/rtl/tile_bank.sv
+++ b/rtl/tile_bank.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   input  logic        write_enable,
   input  logic [8:0]  write_address,
@@ -13,7 +14,10 @@
 
   input  logic        read_enable,
   input  logic [8:0]  read_address,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+
+  input  logic [14:0] mbist_operation,
+  output logic        mbist_fail
 );
 
   logic        macro_enable;
@@ -25,6 +29,13 @@
   logic        read_pending;
   logic        read_half;
   logic        capture_clock;
+  logic        bist_enable;
+  logic        bist_memory_enable;
+  logic        bist_write;
+  logic        bist_read;
+  logic [7:0]  bist_address;
+  logic [63:0] bist_data;
+  logic [63:0] bist_mask;
 
   // port sharing
   assign macro_enable = write_enable | read_enable;
@@ -54,14 +65,32 @@
     .A_DLY       (1'b1),
     .A_DOUT      (macro_data),
     .A_BM        (macro_mask),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_enable),
+    .A_BIST_MEN  (bist_memory_enable),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_read),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  (bist_data),
+    .A_BIST_BM   (bist_mask)
+  );
+
+  // memory test port
+  mbist_bank u_test (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .test_mode          (test_mode),
+    .operation          (mbist_operation),
+    .fail               (mbist_fail),
+    .bist_enable        (bist_enable),
+    .bist_memory_enable (bist_memory_enable),
+    .bist_write         (bist_write),
+    .bist_read          (bist_read),
+    .bist_address       (bist_address),
+    .bist_data          (bist_data),
+    .bist_mask          (bist_mask),
+    .macro_data         (macro_data)
   );
 
   // capture
--- a/rtl/look_bank.sv
+++ b/rtl/look_bank.sv
@@ -7,6 +7,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
+  input  logic             test_mode,
 
   input  logic             read,
   input  logic [7:0]       read_address,
@@ -14,7 +15,10 @@
 
   input  logic             write,
   input  logic [7:0]       write_address,
-  input  logic [WIDTH-1:0] write_data
+  input  logic [WIDTH-1:0] write_data,
+
+  input  logic [14:0]      mbist_operation,
+  output logic             mbist_fail
 );
 
   logic             held;
@@ -27,6 +31,13 @@
   logic [7:0]       macro_address;
   logic [63:0]      macro_data;
   logic [63:0]      macro_out;
+  logic             bist_enable;
+  logic             bist_memory_enable;
+  logic             bist_write;
+  logic             bist_read;
+  logic [7:0]       bist_address;
+  logic [63:0]      bist_data;
+  logic [63:0]      bist_mask;
 
   // write hold
   clock_gate u_hold_gate (
@@ -66,14 +77,32 @@
     .A_DLY       (1'b1),
     .A_DOUT      (macro_out),
     .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_enable),
+    .A_BIST_MEN  (bist_memory_enable),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_read),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  (bist_data),
+    .A_BIST_BM   (bist_mask)
+  );
+
+  // memory test port
+  mbist_bank u_test (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .test_mode          (test_mode),
+    .operation          (mbist_operation),
+    .fail               (mbist_fail),
+    .bist_enable        (bist_enable),
+    .bist_memory_enable (bist_memory_enable),
+    .bist_write         (bist_write),
+    .bist_read          (bist_read),
+    .bist_address       (bist_address),
+    .bist_data          (bist_data),
+    .bist_mask          (bist_mask),
+    .macro_data         (macro_out)
   );
 
   // read capture beside the macro
@@ -88,11 +117,6 @@
     read_data <= macro_out[WIDTH-1:0];
   end
 
-  if (WIDTH < 64) begin : g_spare
-    logic [63-WIDTH:0] unused_out;
-    assign unused_out = macro_out[63:WIDTH];
-  end
-
   // schedule checks
   held_write_other_cell: assert property (@(posedge clk) disable iff (!rst_n)
                                           !(read && write) || read_address != write_address)
--- a/rtl/ati_engine.sv
+++ b/rtl/ati_engine.sv
@@ -1,4 +1,4 @@
-// ATI velocity engine: reset synchronizers, the processing units and the six SRAM banks
+// ATI velocity engine: reset synchronizers, the processing units, the six SRAM banks and their memory test
 module ati_engine
   import ati_pkg::*;
 (
@@ -29,7 +29,11 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [7:0]  scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
-  output logic [7:0]  scan_out
+  output logic [7:0]  scan_out,
+
+  input  logic        mbist_start,
+  output logic        mbist_done,
+  output logic [5:0]  mbist_fail
 );
 
   assign scan_out = '0;
@@ -123,6 +127,21 @@
     .tile_cfg           (tile_cfg)
   );
 
+  // memory test
+  logic [14:0] mbist_operation;
+  logic [5:0]  bank_fail;
+
+  mbist u_mbist (
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .mbist_start (mbist_start),
+    .mbist_done  (mbist_done),
+    .mbist_fail  (mbist_fail),
+    .operation   (mbist_operation),
+    .bank_fail   (bank_fail)
+  );
+
   // tile banks
   logic [1:0]  fore_read;
   logic [8:0]  fore_read_address;
@@ -134,51 +153,63 @@
   logic [31:0] aft1_data;
 
   tile_bank u_fore0 (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .write_enable  (fore_write[0]),
-    .write_address (fore_write_address),
-    .write_data    (fore_write_data),
-    .read_enable   (fore_read[0]),
-    .read_address  (fore_read_address),
-    .read_data     (fore0_data)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .write_enable    (fore_write[0]),
+    .write_address   (fore_write_address),
+    .write_data      (fore_write_data),
+    .read_enable     (fore_read[0]),
+    .read_address    (fore_read_address),
+    .read_data       (fore0_data),
+    .mbist_operation (mbist_operation),
+    .mbist_fail      (bank_fail[0])
   );
 
   tile_bank u_fore1 (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .write_enable  (fore_write[1]),
-    .write_address (fore_write_address),
-    .write_data    (fore_write_data),
-    .read_enable   (fore_read[1]),
-    .read_address  (fore_read_address),
-    .read_data     (fore1_data)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .write_enable    (fore_write[1]),
+    .write_address   (fore_write_address),
+    .write_data      (fore_write_data),
+    .read_enable     (fore_read[1]),
+    .read_address    (fore_read_address),
+    .read_data       (fore1_data),
+    .mbist_operation (mbist_operation),
+    .mbist_fail      (bank_fail[1])
   );
 
   tile_bank u_aft0 (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .write_enable  (aft_write[0]),
-    .write_address (aft_write_address),
-    .write_data    (aft_write_data),
-    .read_enable   (aft_read[0]),
-    .read_address  (aft_read_address),
-    .read_data     (aft0_data)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .write_enable    (aft_write[0]),
+    .write_address   (aft_write_address),
+    .write_data      (aft_write_data),
+    .read_enable     (aft_read[0]),
+    .read_address    (aft_read_address),
+    .read_data       (aft0_data),
+    .mbist_operation (mbist_operation),
+    .mbist_fail      (bank_fail[2])
   );
 
   tile_bank u_aft1 (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .write_enable  (aft_write[1]),
-    .write_address (aft_write_address),
-    .write_data    (aft_write_data),
-    .read_enable   (aft_read[1]),
-    .read_address  (aft_read_address),
-    .read_data     (aft1_data)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .write_enable    (aft_write[1]),
+    .write_address   (aft_write_address),
+    .write_data      (aft_write_data),
+    .read_enable     (aft_read[1]),
+    .read_address    (aft_read_address),
+    .read_data       (aft1_data),
+    .mbist_operation (mbist_operation),
+    .mbist_fail      (bank_fail[3])
   );
 
   // reader
@@ -448,27 +479,33 @@
   );
 
   look_bank #(.WIDTH(56)) u_look0 (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .read          (look0_read),
-    .read_address  (look0_read_address),
-    .read_data     (look0_read_data),
-    .write         (look0_write),
-    .write_address (look0_write_address),
-    .write_data    (look0_write_data)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .read            (look0_read),
+    .read_address    (look0_read_address),
+    .read_data       (look0_read_data),
+    .write           (look0_write),
+    .write_address   (look0_write_address),
+    .write_data      (look0_write_data),
+    .mbist_operation (mbist_operation),
+    .mbist_fail      (bank_fail[4])
   );
 
   look_bank #(.WIDTH(33)) u_look1 (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .read          (look1_read),
-    .read_address  (look1_read_address),
-    .read_data     (look1_read_data),
-    .write         (look1_write),
-    .write_address (look1_write_address),
-    .write_data    (look1_write_data)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .read            (look1_read),
+    .read_address    (look1_read_address),
+    .read_data       (look1_read_data),
+    .write           (look1_write),
+    .write_address   (look1_write_address),
+    .write_data      (look1_write_data),
+    .mbist_operation (mbist_operation),
+    .mbist_fail      (bank_fail[5])
   );
 
   // tail and output
