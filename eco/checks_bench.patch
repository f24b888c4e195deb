--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -20,12 +20,15 @@ module scan_shift_tb;
   logic test_mode = 1'b1;
   logic scan_en = 1'b1;
   logic [7:0] scan_in = '0;
+  logic mbist_start = 1'b0;
   wire s_axis_tready;
   wire [63:0] m_axis_tdata;
   wire m_axis_tvalid;
   wire m_axis_tlast;
   wire ring_sout;
   wire [7:0] scan_out;
+  wire mbist_done;
+  wire [5:0] mbist_fail;
 
   int length [CHAINS];
   int longest = 0;
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -20,12 +20,15 @@ module xcheck_tb;
   logic test_mode = 1'b0;
   logic scan_en = 1'b0;
   logic [7:0] scan_in = '0;
+  logic mbist_start = 1'b0;
   wire s_axis_tready;
   wire [63:0] m_axis_tdata;
   wire m_axis_tvalid;
   wire m_axis_tlast;
   wire ring_sout;
   wire [7:0] scan_out;
+  wire mbist_done;
+  wire [5:0] mbist_fail;
 
   int checked = 0;
   int unknown = 0;
@@ -44,11 +47,11 @@ module xcheck_tb;
   always @(posedge clk) begin
     if (judging) begin
       checked++;
-      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout})) begin
+      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout, mbist_done, mbist_fail})) begin
         unknown++;
         if (unknown <= 10)
-          $display("XCHECK unknown control output at %0t: tready=%b tvalid=%b tlast=%b sout=%b",
-                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout);
+          $display("XCHECK unknown control output at %0t: tready=%b tvalid=%b tlast=%b sout=%b done=%b fail=%b",
+                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout, mbist_done, mbist_fail);
       end
       if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
         words++;
