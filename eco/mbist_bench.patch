--- a/design.json
+++ b/design.json
@@ -58,12 +58,12 @@
     "plusargs": [
       "+test=workload",
       "+test=quarter",
-      "+test=idle",
+      "+test=idle +then=mbist",
       "+test=drift",
       "+test=holds",
       "+test=resets",
       "+test=updates +then=cfg_window",
-      "+test=target",
+      "+test=target +then=mbist_traffic",
       "+test=malformed",
       "+test=saturate +then=clipped",
       "+test=random +seed=1",
--- a/tb/ati_engine_tb.sv
+++ b/tb/ati_engine_tb.sv
@@ -110,6 +110,9 @@
   logic        scan_en;
   logic [7:0]  scan_in;
   logic [7:0]  scan_out;
+  logic        mbist_start;
+  logic        mbist_done;
+  logic [5:0]  mbist_fail;
 
   ati_engine dut (
     .clk          (clk),
@@ -132,7 +135,10 @@
     .test_mode    (test_mode),
     .scan_en      (scan_en),
     .scan_in      (scan_in),
-    .scan_out     (scan_out)
+    .scan_out     (scan_out),
+    .mbist_start  (mbist_start),
+    .mbist_done   (mbist_done),
+    .mbist_fail   (mbist_fail)
   );
 
   // clocks
@@ -241,6 +247,71 @@
   always @(posedge clk)
     clk_rise_ns = $realtime;
 
+  // memory test pins
+  // The bench keeps its own image of the pin register and the controller. A rise of mbist_start that the pin
+  // register samples at E0 reaches the controller at E1, which ignores it during a run (E1 to E7,430). A run clears
+  // mbist_done at E1 and sets it at E7,430, a core reset stops it, and both samples come out of the reset at 1. With
+  // the kit's macro model mbist_fail is 0, except after a run started under traffic, where it is not defined.
+  localparam longint MBIST_CYCLES = 7430;
+  longint clk_edges = 0;
+  bit mbist_sampled = 1;
+  bit mbist_busy = 0;
+  bit mbist_done_want = 0;
+  bit mbist_traffic = 0;
+  bit mbist_fail_open = 0;
+  longint mbist_rise_edge = -1;
+  longint mbist_run_edge = -1;
+  longint mbist_end_edge = -1;
+  longint mbist_reset_edge = 0;
+  int mbist_ignored = 0;
+  int mbist_runs = 0;
+  longint mbist_ended_edge = -1;
+  longint mbist_length = -1;
+  longint mbist_checks = 0;
+  int mbist_misses = 0;
+  logic mbist_done_last = 1'b0;
+
+  // The function's output is undefined from a run started under traffic until the next core reset, so the model
+  // takes no beat and no word is judged in that time.
+  bit stream_void = 0;
+  int void_words = 0;
+
+  always @(posedge clk) begin
+    bit rise;
+    clk_edges++;
+    if (rst_n !== 1'b1) begin
+      mbist_sampled = 1;
+      mbist_busy = 0;
+      mbist_done_want = 0;
+      mbist_fail_open = 0;
+      mbist_rise_edge = -1;
+      mbist_reset_edge = clk_edges;
+    end else begin
+      rise = mbist_start === 1'b1 && !mbist_sampled;
+      mbist_sampled = mbist_start === 1'b1;
+
+      // The reset synchronizer holds the pin register for two more edges, so the bench keeps mbist_start low
+      // until the third edge after the reset, or the first with test_mode high.
+      if (rise && clk_edges <= mbist_reset_edge + (test_mode === 1'b1 ? 1 : 3))
+        fail("bench: mbist_start rose too early after a core reset");
+      if (rise && mbist_busy && clk_edges < mbist_end_edge)
+        mbist_ignored++;
+      else if (rise)
+        mbist_rise_edge = clk_edges;
+      if (mbist_busy && clk_edges == mbist_end_edge) begin
+        mbist_busy = 0;
+        mbist_done_want = 1;
+      end
+      if (mbist_rise_edge == clk_edges - 1) begin
+        mbist_busy = 1;
+        mbist_done_want = 0;
+        mbist_fail_open = mbist_traffic;
+        mbist_run_edge = mbist_rise_edge;
+        mbist_end_edge = mbist_rise_edge + MBIST_CYCLES;
+      end
+    end
+  end
+
   // reporting
   task automatic fail(string message);
     errors++;
@@ -253,6 +324,14 @@
                      word[61], word[62], word[63], last);
   endfunction
 
+  function automatic string mbist_state();
+    if (mbist_busy)
+      return $sformatf("run sampled at cycle %0d, mbist_done due at cycle %0d", mbist_run_edge, mbist_end_edge);
+    if (mbist_done_want)
+      return $sformatf("run sampled at cycle %0d, mbist_done since cycle %0d", mbist_run_edge, mbist_end_edge);
+    return "no run since the last core reset";
+  endfunction
+
   function automatic realtime clk_cycles(real count);
     return count * period_ns;
   endfunction
@@ -410,6 +489,31 @@
     end
     if (release_checks > 0 && rst_n === 1'b1)
       release_checks--;
+
+    // memory test pins, which a core reset clears at once
+    if (judging) begin
+      logic done_want;
+      bit fail_free;
+      done_want = rst_n === 1'b1 && mbist_done_want;
+      fail_free = done_want && mbist_fail_open;
+      mbist_checks++;
+      if (mbist_done !== done_want || (mbist_fail !== 6'b000000 && !fail_free)) begin
+        if (mbist_misses < 10)
+          fail($sformatf("mbist_done %b mbist_fail %b at cycle %0d, expected %b and 000000 (%s)", mbist_done,
+                         mbist_fail, cycle, done_want, mbist_state()));
+        else
+          errors++;
+        mbist_misses++;
+      end
+      if (mbist_done === 1'b1 && mbist_done_last !== 1'b1 && mbist_run_edge >= 0) begin
+        mbist_ended_edge = mbist_run_edge;
+        mbist_length = clk_edges - mbist_run_edge;
+        mbist_runs++;
+      end
+      mbist_done_last = mbist_done;
+      if (mbist_busy)
+        last_progress = cycle;
+    end
     if (!judging || rst_n !== 1'b1)
       return;
     if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
@@ -423,13 +527,14 @@
     if (!s_axis_tready)
       ready_low_seen = 1;
     if (s_fire) begin
-      take_beat(edge_ns);
+      if (!stream_void)
+        take_beat(edge_ns);
       beat_active = 0;
       last_progress = cycle;
     end
 
     // output
-    if (hold_pending) begin
+    if (hold_pending && !stream_void) begin
       if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)
         fail($sformatf("m_axis word changed before it moved at cycle %0d", cycle));
     end
@@ -440,6 +545,9 @@
       window_words.push_back(m_axis_tdata);
       window_lasts.push_back(m_axis_tlast);
       head_valid_cycle = -1;
+    end else if (m_fire && stream_void) begin
+      void_words++;
+      last_progress = cycle;
     end else if (m_fire) begin
       check_word();
       last_progress = cycle;
@@ -455,6 +563,7 @@
     s_axis_tuser = 1'b0;
     s_axis_tlast = 1'b0;
     m_axis_tready = 1'b1;
+    mbist_start = 1'b0;
     forever begin
       @(negedge clk);
       cycle++;
@@ -844,6 +953,8 @@
     if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
       fail($sformatf("s_axis_tready %b m_axis_tvalid %b not low at once in core reset", s_axis_tready,
                      m_axis_tvalid));
+    if (mbist_done !== 1'b0 || mbist_fail !== 6'b000000)
+      fail($sformatf("mbist_done %b mbist_fail %b not low at once in core reset", mbist_done, mbist_fail));
     repeat (cycles) @(posedge clk);
     #(period_ns * 0.3);
     rst_n = 1'b1;
@@ -885,6 +996,7 @@
     test_mode = 1'b0;
     scan_en = 1'b0;
     scan_in = '0;
+    mbist_start = 1'b0;
     core_in_reset = 1;
     repeat (2) @(negedge clk);
     judging = 1;
@@ -1965,6 +2077,246 @@
     check_clipped("still clear after the saturated word left", 0);
   endtask
 
+  // memory test
+  task automatic mbist_drive(bit level);
+    @(negedge clk);
+    mbist_start = level;
+  endtask
+
+  // a rise on the next clk fall; rise is the edge that samples it
+  task automatic mbist_raise(output longint rise);
+    @(negedge clk);
+    mbist_start = 1'b1;
+    rise = clk_edges + 1;
+  endtask
+
+  // a rise that the pin register samples at edge target
+  task automatic mbist_raise_at(longint target);
+    do
+      @(negedge clk);
+    while (clk_edges < target - 1);
+    if (clk_edges != target - 1)
+      fail($sformatf("bench: mbist_start raised for cycle %0d at cycle %0d", target, clk_edges + 1));
+    mbist_start = 1'b1;
+  endtask
+
+  // Wait until the run sampled at edge rise is due to end, and hold its end to the specification's count. The pin
+  // checks in sample have then compared mbist_done and mbist_fail in every cycle of it.
+  task automatic mbist_wait(string label, longint rise, int runs);
+    string note;
+    do
+      @(negedge clk);
+    while (clk_edges < rise + MBIST_CYCLES + 1);
+    #(period_ns / 2.0);
+    if (mbist_runs < runs + 1 || mbist_ended_edge != rise)
+      fail($sformatf("memory test, %s: no mbist_done for the run sampled at cycle %0d", label, rise));
+    else if (mbist_length != MBIST_CYCLES)
+      fail($sformatf("memory test, %s: mbist_done after %0d cycles, expected %0d", label, mbist_length,
+                     MBIST_CYCLES));
+    note = mbist_fail_open ? " (not defined after traffic)" : "";
+    $display("memory test, %s: mbist_start sampled high at cycle %0d, mbist_done after %0d cycles, mbist_fail %b%s",
+             label, rise, mbist_length, mbist_fail, note);
+  endtask
+
+  task automatic mbist_run(string label, int hold);
+    longint rise;
+    int runs;
+    runs = mbist_runs;
+    mbist_raise(rise);
+    wait_cycles(hold);
+    mbist_drive(1'b0);
+    mbist_wait(label, rise, runs);
+  endtask
+
+  // mbist_start stays high for one length of a run and more; no run may start
+  task automatic mbist_none(string label, int runs);
+    wait_cycles(int'(MBIST_CYCLES) + 200);
+    if (mbist_runs != runs || mbist_busy || mbist_start !== 1'b1)
+      fail($sformatf("memory test, %s: a run started", label));
+    $display("memory test, %s: mbist_start high for %0d cycles, no run started", label, MBIST_CYCLES + 200);
+  endtask
+
+  // test_mode changes only in a core reset
+  // With test_mode high the reset bypasses the synchronizer, so the stream ports may leave it at the first edge and
+  // the two-edge check of a release does not apply.
+  task automatic test_mode_reset(bit mode);
+    fork
+      core_reset_pulse(8);
+      begin
+        wait (rst_n === 1'b0);
+        wait_cycles(2);
+        test_mode = mode;
+      end
+    join
+    if (mode)
+      release_checks = 0;
+  endtask
+
+  task automatic latency_strip(string label, cfg_t cfg, scene_t scene, output int low, output int high);
+    latency_min = 1 << 30;
+    latency_max = -1;
+    latency_on = 1;
+    load_set(cfg);
+    send_strip(2, 16'h0000, 16'h0000, scene);
+    drain(label);
+    latency_on = 0;
+    low = latency_min;
+    high = latency_max;
+    $display("memory test, %s: latency from %0d to %0d cycles", label, low, high);
+  endtask
+
+  // Runs with the function idle: a clean run, starts during a run and at its last edges, a start held through a
+  // core reset and the earliest start after one, and test_mode high. The function is checked after a core reset at
+  // the end.
+  task automatic test_mbist();
+    cfg_t cfg;
+    longint rise;
+    int runs;
+    realtime window_start;
+    cfg = make_cfg(16'h1800, 16'h0a00, 12'h02a, 2);
+    // the clean run's window, for the power of a run
+    window_start = $realtime;
+    mbist_run("clean run", 1);
+    $display("FIGURE mbist_cycles %0d", mbist_length);
+    $display("FIGURE mbist_window_start_ns %0d", longint'(window_start));
+    $display("FIGURE mbist_window_end_ns %0d", longint'($realtime));
+
+    // Two rises inside the run, the second sampled at E7,429 so that the controller sees it at E7,430. It stays
+    // high, and no run follows until it falls and rises again.
+    runs = mbist_runs;
+    mbist_ignored = 0;
+    mbist_raise(rise);
+    wait_cycles(40);
+    mbist_drive(1'b0);
+    wait_cycles(2000);
+    mbist_drive(1'b1);
+    wait_cycles(500);
+    mbist_drive(1'b0);
+    mbist_raise_at(rise + MBIST_CYCLES - 1);
+    mbist_wait("run with two more starts in it", rise, runs);
+    if (mbist_ignored != 2)
+      fail($sformatf("bench: %0d starts fell inside the run, expected 2", mbist_ignored));
+    wait_cycles(600);
+    if (mbist_runs != runs + 1 || mbist_busy)
+      fail("memory test: a run started while mbist_start stayed high after mbist_done");
+    mbist_drive(1'b0);
+    wait_cycles(3);
+
+    // a start with mbist_done high, and one sampled at its E7,430, which the controller takes at once
+    runs = mbist_runs;
+    mbist_raise(rise);
+    mbist_drive(1'b0);
+    mbist_raise_at(rise + MBIST_CYCLES);
+    mbist_wait("run started with mbist_done high", rise, runs);
+    mbist_drive(1'b0);
+    mbist_wait("run sampled at the last edge of the one before", rise + MBIST_CYCLES, runs + 1);
+
+    // mbist_start rises in a core reset and stays high after it
+    runs = mbist_runs;
+    fork
+      core_reset_pulse(40);
+      begin
+        wait (rst_n === 1'b0);
+        wait_cycles(12);
+        mbist_drive(1'b1);
+      end
+    join
+    mbist_none("start raised in a core reset", runs);
+
+    // low until the third edge after a core reset, high at the fourth
+    mbist_drive(1'b0);
+    core_reset_pulse(4);
+    runs = mbist_runs;
+    rise = mbist_reset_edge + 4;
+    mbist_raise_at(rise);
+    mbist_drive(1'b0);
+    mbist_wait("earliest run after a core reset", rise, runs);
+
+    // the same with test_mode high, one edge after the reset
+    test_mode_reset(1'b1);
+    runs = mbist_runs;
+    rise = mbist_reset_edge + 2;
+    mbist_raise_at(rise);
+    mbist_drive(1'b0);
+    mbist_wait("earliest run after a core reset with test_mode high", rise, runs);
+    test_mode_reset(1'b0);
+
+    repeat (16) @(negedge ring_clk);
+    load_set(cfg);
+    send_strip(2, 16'h0000, 16'h0000, with_targets(clutter(1500, 0.6), 32'h0000_0200));
+    drain("after the memory test");
+    read_status("after the memory test");
+  endtask
+
+  // A run under traffic, then a core reset and the same strip with the same latency as before the run. Then a
+  // core reset in the middle of a run with mbist_start held high through it, the function, and a full run.
+  task automatic test_mbist_traffic();
+    cfg_t cfg;
+    scene_t scene;
+    longint rise;
+    longint reset_edge;
+    int first;
+    int runs;
+    int low_before;
+    int high_before;
+    int low_after;
+    int high_after;
+    cfg = make_cfg(16'h1600, 16'h0c00, 12'h030, 2);
+    scene = with_targets(clutter(1500, 0.35), 32'h0010_0004);
+    core_reset_pulse(4);
+    repeat (16) @(negedge ring_clk);
+    latency_strip("strip before the run", cfg, scene, low_before, high_before);
+
+    // start while tile 2 streams and the FIFO holds words; the run's mbist_fail is not defined
+    ready_hold = 1;
+    first = pixels_accepted;
+    send_strip(2, 16'h0000, 16'h0000, scene);
+    wait (pixels_accepted >= first + 512 + 200);
+    if (m_axis_tvalid !== 1'b1)
+      fail("bench: no word waits on m_axis when the run starts");
+    runs = mbist_runs;
+    stream_void = 1;
+    void_words = 0;
+    mbist_traffic = 1;
+    mbist_raise(rise);
+    wait_cycles(1);
+    mbist_drive(1'b0);
+    wait_cycles(1500);
+    ready_hold = 0;
+    mbist_wait("run started under traffic", rise, runs);
+    mbist_traffic = 0;
+    $display("memory test: %0d words left m_axis during the run and were not judged", void_words);
+    core_reset_pulse(4);
+    stream_void = 0;
+    wait_sent();
+    repeat (16) @(negedge ring_clk);
+    latency_strip("strip after the run and a core reset", cfg, scene, low_after, high_after);
+    if (low_after != low_before || high_after != high_before)
+      fail($sformatf("memory test: latency from %0d to %0d cycles after the run, %0d to %0d before it", low_after,
+                     high_after, low_before, high_before));
+
+    // mbist_start stays high from the start of the run through the reset
+    mbist_raise(rise);
+    wait_cycles(3000);
+    runs = mbist_runs;
+    core_reset_pulse(4);
+    reset_edge = clk_edges;
+    repeat (16) @(negedge ring_clk);
+    load_set(cfg);
+    send_strip(2, 16'h0000, 16'h0000, scene);
+    drain("after a core reset in a run");
+    read_status("after a core reset in a run");
+    while (clk_edges < reset_edge + MBIST_CYCLES + 200)
+      @(negedge clk);
+    if (mbist_runs != runs || mbist_busy)
+      fail("memory test: a run started after a core reset with mbist_start held high");
+    $display("memory test: core reset %0d cycles into a run, mbist_start held high through it, no run after it",
+             reset_edge - rise);
+    mbist_drive(1'b0);
+    wait_cycles(3);
+    mbist_run("run after a core reset in a run", 1);
+  endtask
+
   // constrained-random traffic
   function automatic cfg_t random_cfg();
     cfg_t cfg;
@@ -2228,6 +2580,10 @@
         test_cfg_window(0);
       else if (next_test == "clipped")
         test_clipped();
+      else if (next_test == "mbist")
+        test_mbist();
+      else if (next_test == "mbist_traffic")
+        test_mbist_traffic();
       else
         fail($sformatf("unknown test %s", next_test));
     end
@@ -2241,6 +2597,7 @@
              model.strips, status_checks);
     $display("%0d status reads held bit 55 to the model (%0d of them set), %0d saturated words left", clipped_checks,
              clipped_set_checks, clipped_words);
+    $display("memory test pins checked in %0d cycles, %0d runs ended", mbist_checks, mbist_runs);
     if (words_seen == 0)
       fail("no words checked");
     if (errors == 0)
