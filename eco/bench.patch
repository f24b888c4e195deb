--- a/tb/ati_engine_tb.sv
+++ b/tb/ati_engine_tb.sv
@@ -166,6 +166,9 @@
   int release_checks = 0;
   realtime deadline_ns = 1.0e9;
   int status_checks = 0;
+  int clipped_words = 0;
+  int clipped_checks = 0;
+  int clipped_set_checks = 0;
 
   // input side
   beat_t pending[$];
@@ -214,6 +217,15 @@
   realtime overrun_settle_ns = 0.0;
   realtime flags_settle_ns = 0.0;
 
+  // The model sets clipped when it computes a saturated word, the core only when the tail rounds it, which
+  // back-pressure can put off for any time. The flag is therefore unsettled (CLIPPED_OPEN) from the model's rise
+  // until the first saturated word computed since the last clear or reset leaves on m_axis.
+  localparam realtime CLIPPED_OPEN = 1.0e18;
+  realtime clipped_settle_ns = 0.0;
+  int clipped_from_tile = 0;
+  realtime clipped_left_ns = -1.0e6;
+  logic [15:0] status_seen;
+
   // either-set window sweep
   bit window_on = 0;
   cfg_t window_old;
@@ -300,9 +312,12 @@
     cfg_t cfg;
     bit either;
     bit [2:0] flags_before;
+    bit clipped_before;
+    bit window_clipped;
     int queued;
     queued = model.expected.size();
     flags_before = {model.err_strip, model.err_length, model.err_header};
+    clipped_before = model.clipped;
     set_at(edge_ns, cfg, either);
 
     // In the window sweep the main model takes the old set and window_model the new one, and the strip's words
@@ -313,13 +328,18 @@
         window_due = cfg;
         window_either = either;
       end
+      window_clipped = window_model.clipped;
       window_model.accept(s_axis_tdata, s_axis_tuser, s_axis_tlast, window_new, 0);
+      if (window_model.clipped && !window_clipped)
+        clipped_settle_ns = CLIPPED_OPEN;
       cfg = window_old;
       either = 0;
     end
     model.accept(s_axis_tdata, s_axis_tuser, s_axis_tlast, cfg, either);
     if ({model.err_strip, model.err_length, model.err_header} != flags_before)
       flags_settle_ns = edge_ns + clk_cycles(24) + 4 * RING_PERIOD;
+    if (model.clipped && !clipped_before)
+      clipped_settle_ns = CLIPPED_OPEN;
     if (model.timing_conflict) begin
       fail($sformatf("bench: a strip start at %0t ns falls within 10 cycles of a load", edge_ns));
       model.timing_conflict = 0;
@@ -353,6 +373,14 @@
     head = model.expected.pop_front();
     read_at = read_cycle.pop_front();
     words_seen++;
+
+    // the word was rounded before it was offered, so every capture from the fourth ring edge on shows the flag
+    if (head.clipped) begin
+      clipped_words++;
+      clipped_left_ns = $realtime + period_ns / 4.0;
+      if (clipped_settle_ns == CLIPPED_OPEN && head.tile >= clipped_from_tile)
+        clipped_settle_ns = clipped_left_ns + 4 * RING_PERIOD;
+    end
     if (m_axis_tdata !== head.word || m_axis_tlast !== head.last)
       fail($sformatf("strip %0d tile %0d (position %0d) look cell %0d: expected %s, got %s",
                      head.strip, head.tile, head.position, head.index, word_fields(head.word, head.last),
@@ -614,7 +642,7 @@
   function automatic void expected_status(input realtime capture, output logic [15:0] value,
                                           output logic [15:0] care);
     value = '0;
-    care = 16'hff80;
+    care = 16'hff00;
     if (capture >= loaded_settle_ns) begin
       care[0] = 1;
       value[0] = exp_cfg_loaded;
@@ -646,11 +674,15 @@
       value[5] = model.err_length;
       value[6] = model.err_strip;
     end
+    if (capture >= clipped_settle_ns) begin
+      care[7] = 1;
+      value[7] = model.clipped;
+    end
   endfunction
 
   function automatic string status_fields(logic [15:0] status);
-    return $sformatf("loaded %b overrun %b busy %b core_reset %b header %b length %b strip %b", status[0], status[1],
-                     status[2], status[3], status[4], status[5], status[6]);
+    return $sformatf("loaded %b overrun %b busy %b core_reset %b header %b length %b strip %b clipped %b", status[0],
+                     status[1], status[2], status[3], status[4], status[5], status[6], status[7]);
   endfunction
 
   // Shift a value into the ring and check what comes out. With now set, the caller stands on a falling edge of
@@ -673,6 +705,7 @@
     @(negedge ring_clk);
     ring_shift = 1'b0;
     ring_sin = 1'b0;
+    status_seen = seen[63:48];
     if (((seen[47:0] ^ ring_image[47:0]) & ring_image_care) !== 48'h0)
       fail($sformatf("%s: ring register read back %h, expected %h with care %h", label, seen[47:0],
                      ring_image[47:0], ring_image_care));
@@ -681,6 +714,8 @@
     if (check) begin
       expected_status(capture, want, care);
       status_checks++;
+      clipped_checks += care[7];
+      clipped_set_checks += care[7] & want[7];
       if (((seen[63:48] ^ want) & care) !== 16'h0000)
         fail($sformatf("%s: status %b (%s), expected %b with care %b", label, seen[63:48],
                        status_fields(seen[63:48]), want, care));
@@ -691,6 +726,18 @@
     ring_shift_in(ring_image, 1, label);
   endtask
 
+  // A saturated word that has not left, or left after the load edge, may be rounded on either side of the clear,
+  // so the flag stays unsettled until a word computed after the clear saturates and leaves.
+  function automatic bit clipped_in_flight(realtime load_ns);
+    if (clipped_left_ns >= load_ns)
+      return 1;
+    foreach (model.expected[i]) begin
+      if (model.expected[i].clipped)
+        return 1;
+    end
+    return 0;
+  endfunction
+
   // bookkeeping of a load edge
   task automatic note_load(realtime at_ns, cfg_t cfg, bit clear);
     if (at_ns < last_load_ns + 5 * RING_PERIOD || core_in_reset
@@ -708,6 +755,8 @@
           #(clk_cycles(10));
           model.clear_errors();
           flags_settle_ns = $realtime + 4 * RING_PERIOD;
+          clipped_from_tile = model.kept_tiles;
+          clipped_settle_ns = clipped_in_flight(at_ns) ? CLIPPED_OPEN : $realtime + 4 * RING_PERIOD;
         end
       join_none
     end
@@ -790,6 +839,7 @@
     exp_cfg_loaded = 0;
     loaded_settle_ns = $realtime + 4 * RING_PERIOD;
     flags_settle_ns = $realtime + 4 * RING_PERIOD;
+    clipped_settle_ns = $realtime + 4 * RING_PERIOD;
     #0.001;
     if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
       fail($sformatf("s_axis_tready %b m_axis_tvalid %b not low at once in core reset", s_axis_tready,
@@ -1293,10 +1343,14 @@
     int differing;
     bit took_new;
     bit due_new;
+    bit clipped_start;
+    realtime clipped_settle_start;
     string used;
     string strip;
 
     ring_shift_in(ring_value(next, 0), 1, $sformatf("window offset %0d", offset));
+    clipped_start = model.clipped;
+    clipped_settle_start = clipped_settle_ns;
     set_at($realtime, window_old, window_either);
     window_new = next;
     window_model = new model;
@@ -1378,6 +1432,10 @@
     window_on = 0;
     if (took_new)
       model = window_model;
+
+    // the strip's words have all left, so the flag of the set in use is settled four ring edges from here
+    if (model.clipped != clipped_start || clipped_settle_ns != clipped_settle_start)
+      clipped_settle_ns = $realtime + 4 * RING_PERIOD;
     model.expected.delete();
     read_cycle.delete();
     window_words.delete();
@@ -1787,6 +1845,126 @@
     drain("rounding ties");
   endtask
 
+  // Hold status bit 55 to a step's value, read at the first capture that must show it
+  task automatic check_clipped(string label, bit want);
+    realtime give_up;
+    give_up = $realtime + 100000.0;
+    while (clipped_settle_ns == CLIPPED_OPEN && $realtime < give_up)
+      @(negedge ring_clk);
+    if (clipped_settle_ns == CLIPPED_OPEN) begin
+      fail($sformatf("bench: %s: no saturated word has left to settle the clipped flag", label));
+      return;
+    end
+    if (model.clipped != want)
+      fail($sformatf("bench: %s: the model's clipped flag is %b, the step expects %b", label, model.clipped, want));
+    do
+      @(negedge ring_clk);
+    while ($realtime + RING_PERIOD / 2.0 < clipped_settle_ns);
+    read_status(label);
+    $display("clipped: %s, status bit 55 reads %b, expected %b", label, status_seen[7], want);
+    if (status_seen[7] !== want)
+      fail($sformatf("%s: clipped (status bit 55) reads %b, expected %b", label, status_seen[7], want));
+  endtask
+
+  // A strip of phase tiles whose look cells 2, 13 and 27 of the first tile have phases of 8192, -12000 and 30000,
+  // and every other look cell one within 2000. With the velocity set (vs 7, ds 1/64) only those velocities
+  // saturate, and with the displacement set (vs 1, ds 7) only their displacements.
+  task automatic clipping_strip(string label, cfg_t cfg, bit by_velocity);
+    int tiles;
+    int velocities;
+    int displacements;
+    int words;
+    int left;
+    tiles = int'(cfg.strip_tiles_m1) + 1;
+    velocities = 0;
+    displacements = 0;
+    words = 0;
+    left = clipped_words;
+    for (int t = 0; t < tiles; t++) begin
+      logic [15:0] phases[32];
+      foreach (phases[i])
+        phases[i] = 16'(2 * ((369 * i + 250 * t) % 2000) - 2000);
+      if (t == 0) begin
+        phases[2] = 16'd8192;
+        phases[13] = -16'sd12000;
+        phases[27] = 16'd30000;
+      end
+      foreach (phases[i]) begin
+        longint speed;
+        longint shift;
+        speed = rha(signed16(phases[i]) * signed16(cfg.vel_scale), 12);
+        shift = rha(sat16(speed) * signed16(cfg.disp_scale), 12);
+        velocities += speed != sat16(speed);
+        displacements += shift != sat16(shift);
+        words += speed != sat16(speed) || shift != sat16(shift);
+      end
+      send_phase_tile(phases, t == 0);
+    end
+    $display("clipped: %s strip, %0d look cells with a saturated velocity and %0d with a saturated displacement",
+             label, velocities, displacements);
+    if (by_velocity ? (velocities == 0 || displacements != 0) : (velocities != 0 || displacements == 0))
+      fail($sformatf("bench: the %s strip does not saturate its own field alone", label));
+    wait_sent();
+    check_clipped($sformatf("set by the %s strip", label), 1);
+    drain(label);
+    if (clipped_words - left != words)
+      fail($sformatf("bench: %0d saturated words of the %s strip left, its tiles have %0d", clipped_words - left,
+                     label, words));
+  endtask
+
+  // The clipped flag set, cleared and set again, after the saturate test. Each strip differs in length from the
+  // one before or follows a core reset, so none has a reference and the clutter phase is 0.
+  task automatic test_clipped();
+    cfg_t velocity;
+    cfg_t displacement;
+    cfg_t held;
+    logic [15:0] phases[32];
+    int left;
+    velocity = make_cfg(16'h7000, 16'h0040, 12'h040, 2);
+    displacement = make_cfg(16'h1000, 16'h7000, 12'h040, 1);
+    held = make_cfg(16'h7000, 16'h0040, 12'h040, 1);
+    check_clipped("set by the saturate test", 1);
+    load_set(velocity, 1);
+    check_clipped("cleared before the velocity strip", 0);
+    clipping_strip("velocity", velocity, 1);
+
+    // a clear with no saturated word in flight
+    load_set(displacement, 1);
+    check_clipped("cleared by a set with clear", 0);
+    clipping_strip("displacement", displacement, 0);
+
+    // a core reset clears it, a ring reset does not
+    core_reset_pulse(4);
+    check_clipped("cleared by a core reset", 0);
+    load_set(velocity);
+    clipping_strip("second velocity", velocity, 1);
+    ring_reset_pulse(3, 0);
+    check_clipped("kept through a ring reset", 1);
+
+    // A clear while the saturated word waits in the output FIFO. The word of look cell 2 was rounded before the
+    // clear, so the flag stays clear when it leaves, although the general rule leaves a clear with saturated words
+    // in flight unsettled.
+    load_set(held);
+    foreach (phases[i])
+      phases[i] = 16'(2 * ((517 * i) % 2000) - 2000);
+    phases[2] = 16'd8192;
+    ready_hold = 1;
+    left = clipped_words;
+    send_phase_tile(phases, 1);
+    wait_sent();
+    wait_cycles(1000);
+    if (m_axis_tvalid !== 1'b1 || m_axis_tdata[55:48] !== 8'd0)
+      fail("bench: the first word of the held strip does not wait on m_axis");
+    load_set(held, 1);
+    clipped_settle_ns = flags_settle_ns;
+    check_clipped("cleared while the saturated word waits in the FIFO", 0);
+    ready_hold = 0;
+    drain("held");
+    if (clipped_words - left != 1)
+      fail($sformatf("bench: %0d saturated words of the held strip left, its tile has 1", clipped_words - left));
+    check_clipped("still clear after the saturated word left", 0);
+  endtask
+
   // constrained-random traffic
   function automatic cfg_t random_cfg();
     cfg_t cfg;
@@ -2048,6 +2226,8 @@
     if ($value$plusargs("then=%s", next_test)) begin
       if (next_test == "cfg_window")
         test_cfg_window(0);
+      else if (next_test == "clipped")
+        test_clipped();
       else
         fail($sformatf("unknown test %s", next_test));
     end
@@ -2059,6 +2239,8 @@
 `endif
     $display("%0d words checked, %0d tiles kept, %0d strips, %0d status reads", words_seen, model.kept_tiles,
              model.strips, status_checks);
+    $display("%0d status reads held bit 55 to the model (%0d of them set), %0d saturated words left", clipped_checks,
+             clipped_set_checks, clipped_words);
     if (words_seen == 0)
       fail("no words checked");
     if (errors == 0)
