--- a/model/ati_model_pkg.sv
+++ b/model/ati_model_pkg.sv
@@ -9,6 +9,7 @@
   typedef struct {
     logic [63:0] word;
     bit          last;
+    bit          clipped;
     int          strip;
     int          tile;
     int          position;
@@ -148,6 +149,17 @@
     return word;
   endfunction
 
+  // a velocity or displacement that sat16 changes
+  function automatic bit clips(logic [15:0] look_phase, logic [15:0] clutter_phase, cfg_t cfg);
+    logic [15:0] difference;
+    longint velocity;
+    longint displacement;
+    difference = look_phase - clutter_phase;
+    velocity = rha(signed16(difference) * signed16(cfg.vel_scale), 12);
+    displacement = rha(sat16(velocity) * signed16(cfg.disp_scale), 12);
+    return velocity != sat16(velocity) || displacement != sat16(displacement);
+  endfunction
+
   class ati_model;
 
     // results
@@ -155,6 +167,7 @@
     bit err_header;
     bit err_length;
     bit err_strip;
+    bit clipped;
     bit timing_conflict;
     int kept_tiles;
     int strips;
@@ -209,6 +222,7 @@
       err_header = 0;
       err_length = 0;
       err_strip = 0;
+      clipped = 0;
       timing_conflict = 0;
       kept_tiles = 0;
       strips = 0;
@@ -226,6 +240,7 @@
       err_header = 0;
       err_length = 0;
       err_strip = 0;
+      clipped = 0;
       expected.delete();
     endfunction
 
@@ -233,6 +248,7 @@
       err_header = 0;
       err_length = 0;
       err_strip = 0;
+      clipped = 0;
     endfunction
 
     // one accepted beat, with the staged set at that time
@@ -472,6 +488,9 @@
       clutter_phase = reference ? phase_of(clutter_real, clutter_imag) : 16'd0;
       entry.word = pack_word(look_phase, clutter_phase, strip_cfg, index, 16 - int'(kept_count), reference, fallback);
       entry.last = index == 32 * strip_tiles - 1;
+      entry.clipped = clips(look_phase, clutter_phase, strip_cfg);
+      if (entry.clipped)
+        clipped = 1;
       entry.strip = strips;
       entry.tile = kept_tiles;
       entry.position = position;
