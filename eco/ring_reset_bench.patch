--- a/design.json
+++ b/design.json
@@ -63,6 +63,6 @@
       "+test=drift",
       "+test=holds",
-      "+test=resets",
+      "+test=resets +then=ring_reset",
       "+test=updates +then=cfg_window",
       "+test=target +then=mbist_traffic",
       "+test=malformed",
--- a/tb/ati_engine_tb.sv
+++ b/tb/ati_engine_tb.sv
@@ -847,10 +847,14 @@
     return 0;
   endfunction
 
+  function automatic bit load_too_early(realtime at_ns);
+    return at_ns < last_load_ns + 5 * RING_PERIOD || core_in_reset
+           || at_ns < core_reset_off_ns + clk_cycles(20) + 4 * RING_PERIOD;
+  endfunction
+
   // bookkeeping of a load edge
   task automatic note_load(realtime at_ns, cfg_t cfg, bit clear);
-    if (at_ns < last_load_ns + 5 * RING_PERIOD || core_in_reset
-        || at_ns < core_reset_off_ns + clk_cycles(20) + 4 * RING_PERIOD)
+    if (load_too_early(at_ns))
       fail("bench: load pulsed while the ring may be busy or see the core in reset");
     push_event(at_ns, cfg, 1);
     last_load_ns = at_ns;
@@ -1590,6 +1594,209 @@
     $display("FIGURE cfg_window_first_new_offset %0d", first_new);
   endtask
 
+  // a ring_clk edge 1/8 to 3/8 of a clk cycle after a clk rise
+  function automatic bit load_edge_placed(realtime at_ns);
+    real phase;
+    phase = (at_ns - clk_rise_ns) / period_ns;
+    phase = phase - $floor(phase);
+    return phase >= 0.125 && phase < 0.375;
+  endfunction
+
+  // words of the strip that differ from a model's, those missing or extra included
+  function automatic int strip_misses(ati_model reference);
+    int misses;
+    misses = window_words.size() > reference.expected.size() ? window_words.size() - reference.expected.size()
+                                                              : reference.expected.size() - window_words.size();
+    foreach (window_words[i]) begin
+      if (i < reference.expected.size()
+          && (window_words[i] !== reference.expected[i].word || window_lasts[i] !== reference.expected[i].last))
+        misses++;
+    end
+    return misses;
+  endfunction
+
+  // One point of the ring reset sweep, from the reset set with err_header set and cfg_loaded at 0. Set next is
+  // loaded with clear on an edge 1/8 to 3/8 of a clk cycle after a clk rise, and ring_rst_n falls step / 4 - 5/8
+  // cycles from the first clk rise after it. Every fall is then 1/8 cycle off the nearest clk edge, and a step
+  // meets the core's take at the same phase whatever the phase of ring_clk. The status names the set that the core
+  // holds, and the strips that follow must match that set whole: two strips of one tile for the new set, the
+  // second with a reference, or one of eight tiles for the old set.
+  task automatic ring_reset_point(int step, cfg_t next, scene_t scene, output bit taken, output real position);
+    realtime load_edge;
+    realtime first_rise;
+    realtime fall;
+    realtime capture;
+    real offset;
+    logic [15:0] want;
+    logic [15:0] care;
+    bit reference;
+    int tries;
+    int due;
+    int idle;
+    int words;
+    int old_misses;
+    int new_misses;
+    string point;
+    string held;
+
+    // err_header from a pixel beat with no tile open
+    push_beat(pixel(scene, 0, 0), 0, 0);
+    wait_sent();
+    ring_shift_in(ring_value(next, 1), 1, $sformatf("ring reset step %0d", step));
+
+    tries = 0;
+    do begin
+      @(negedge ring_clk);
+      tries++;
+    end while (!load_edge_placed($realtime + RING_PERIOD / 2.0) && tries < 40);
+    if (!load_edge_placed($realtime + RING_PERIOD / 2.0))
+      fail($sformatf("bench: ring reset step %0d: no ring_clk edge at the planned clk phase", step));
+    load_edge = $realtime + RING_PERIOD / 2.0;
+    if (load_too_early(load_edge))
+      fail("bench: load pulsed while the ring may be busy or see the core in reset");
+    first_rise = clk_rise_ns + period_ns * ($floor((load_edge - clk_rise_ns) / period_ns) + 1.0);
+    position = step / 4.0 - 0.625;
+    fall = first_rise + period_ns * position;
+    offset = (fall - load_edge) / period_ns;
+    point = $sformatf("ring_reset step %0d, fall %.3f cycles from the first clk rise, %.2f from the load edge", step,
+                      position, offset);
+
+    ring_load = 1'b1;
+    fork
+      begin
+        @(negedge ring_clk);
+        ring_load = 1'b0;
+      end
+      begin
+        #(fall - $realtime);
+        ring_rst_n = 1'b0;
+      end
+    join
+    last_load_ns = load_edge;
+    busy_drop_ns = fall;
+    exp_overrun = 0;
+    overrun_settle_ns = fall + RING_PERIOD;
+    ring_image = '0;
+
+    // two ignored edges after the release, then time for the core's bits to reach the status
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (6) @(negedge ring_clk);
+    capture = $realtime + RING_PERIOD / 2.0;
+    ring_shift_in(ring_image, 0, point);
+
+    // cfg_loaded and the cleared err_header must tell the same set
+    taken = status_seen[0] === 1'b1;
+    if ($isunknown(status_seen[4:0]) || status_seen[0] == status_seen[4])
+      fail($sformatf("%s: status has cfg_loaded %b and err_header %b, so the load and its clear went apart", point,
+                     status_seen[0], status_seen[4]));
+    if (taken) begin
+      push_event(load_edge, next, 1);
+      exp_cfg_loaded = 1;
+      loaded_settle_ns = load_edge + clk_cycles(12) + 4 * RING_PERIOD;
+      model.clear_errors();
+      flags_settle_ns = load_edge + clk_cycles(10) + 4 * RING_PERIOD;
+      clipped_settle_ns = flags_settle_ns;
+    end
+    expected_status(capture, want, care);
+    status_checks++;
+    if (((status_seen ^ want) & care) !== 16'h0000)
+      fail($sformatf("%s: status %b (%s), expected %b with care %b", point, status_seen, status_fields(status_seen),
+                     want, care));
+    if (!taken && offset > 4.0)
+      fail($sformatf("%s: the load was lost, it was accepted more than 4 cycles before the ring reset", point));
+
+    // the main model takes the old set and window_model the new one
+    reference = model.previous_complete && model.previous_tiles == 8;
+    window_old = CFG_RESET;
+    window_new = next;
+    window_model = new model;
+    window_on = 1;
+    if (taken) begin
+      send_strip(1, 16'h0000, 16'h0000, scene);
+      send_strip(1, 16'h0000, 16'h0000, scene);
+    end else begin
+      send_strip(8, 16'h0000, 16'h0000, scene);
+    end
+    wait_sent();
+    due = taken ? window_model.expected.size() : model.expected.size();
+    idle = 0;
+    while (window_words.size() < due && idle < 2000) begin
+      words = window_words.size();
+      @(posedge clk);
+      idle = window_words.size() == words ? idle + 1 : 0;
+    end
+    wait_cycles(64);
+
+    old_misses = strip_misses(model);
+    new_misses = strip_misses(window_model);
+    words_seen += window_words.size();
+    if (old_misses == 0 && new_misses == 0)
+      fail($sformatf("bench: %s: the strip does not tell the two sets apart", point));
+    else if ((taken ? new_misses : old_misses) != 0 && (taken ? old_misses : new_misses) == 0)
+      fail($sformatf("%s: the strip used the %s set, the status shows the %s one", point, taken ? "old" : "new",
+                     taken ? "new" : "old"));
+    else if (old_misses != 0 && new_misses != 0)
+      fail($sformatf("%s: the strip matches neither set whole (%0d words differ from the old set, %0d from the new)",
+                     point, old_misses, new_misses));
+    held = taken ? "new set" : "old set";
+    if (!taken && !reference)
+      held = {held, ", no reference, m unseen"};
+    $display("%s: %s", point, held);
+
+    window_on = 0;
+    if (taken)
+      model = window_model;
+    flags_settle_ns = $realtime + 4 * RING_PERIOD;
+    model.expected.delete();
+    read_cycle.delete();
+    window_words.delete();
+    window_lasts.delete();
+  endtask
+
+  // Ring reset sweep over the core's take of a load. Every field of the new set differs from the reset set, and a
+  // core reset after each point that took it brings back the reset set.
+  localparam int RING_RESET_STEPS = 33;
+
+  task automatic test_ring_reset();
+    cfg_t next;
+    scene_t scene;
+    bit taken;
+    real position;
+    real last_old;
+    real first_new;
+    int old_steps;
+    int new_steps;
+    next = make_cfg(16'h0c00, 16'h1400, 12'h018, 1);
+    core_reset_pulse(4);
+
+    // a strip on the reset set, so that the old set's strips have a reference and show m
+    send_strip(8, 16'h0000, 16'h0000, with_targets(clutter(1500, 0.5), 32'h0000_0100));
+    drain("ring reset start");
+
+    last_old = -100.0;
+    first_new = 100.0;
+    old_steps = 0;
+    new_steps = 0;
+    for (int step = 0; step < RING_RESET_STEPS; step++) begin
+      scene = with_targets(clutter(1500, 0.5 + 0.7 * step), 32'h0001_0100 << (step % 16));
+      ring_reset_point(step, next, scene, taken, position);
+      if (taken) begin
+        new_steps++;
+        if (position < first_new)
+          first_new = position;
+        core_reset_pulse(4);
+      end else begin
+        old_steps++;
+        if (position > last_old)
+          last_old = position;
+      end
+    end
+    read_status("ring reset end");
+    $display("ring_reset: old set at %0d steps, the last %.3f cycles from the first clk rise", old_steps, last_old);
+    $display("ring_reset: new set at %0d steps, the first %.3f cycles from the first clk rise", new_steps, first_new);
+  endtask
+
   task automatic test_target();
     cfg_t two;
     cfg_t one;
@@ -2584,6 +2791,8 @@
         test_mbist();
       else if (next_test == "mbist_traffic")
         test_mbist_traffic();
+      else if (next_test == "ring_reset")
+        test_ring_reset();
       else
         fail($sformatf("unknown test %s", next_test));
     end
