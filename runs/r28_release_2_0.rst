r28: release run of release 2.0
===============================

``make signoff SIGNOFF_FLAGS=--release RUN=r28`` from a clean checkout of the release commit 7454ccc gave SIGNOFF
PASS with the release bars on ``signoff/ati_engine_130.toml``, and the own checks and the hand-off folder passed in
the same run, which took 32 minutes on 15 cores.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 505 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 565 s
   PASS  faults       15 of 15 items passed, 142 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ati_engine_130: 32 passed; not applicable: frozen, levels

The record check held the run's figures to r27's in ``runs/signoff.csv``, and the final DEF and the layout picture
equal r27's byte for byte, so the figures of r26 and r27 are r28's: setup +0.529 ns at the slow corner, hold
+0.078 ns at the fast corner, 31.06 mW for the standard cells at full load with 27.1% at quarter load and 3.5% at
idle, 97.20% of flops gated, every input at least +0.0953 ns in the views' setting, the farthest cell 180.5 um from
a spare cluster, scan with 0 mismatches and the four-state check with 0 unknown cycles. The hand-off folder holds 22
files and its README.

Not checked in this run: the kit's extra DRC rules, which sign-off leaves out of a release above 10,000 cells, and
the inside of the SRAM macros, which are the kit's black boxes in DRC and LVS.

.. image:: images/r28_final.png
   :width: 100%

Hold margin on the release layout
---------------------------------

``make hold-scaling`` on r28's build, after the run, timed hold at the fast corner with the nominal capacitance
scaled, a session each (4,506 endpoints within 0.10 ns of the worst):

=====  ==========  ==========  ==========  ================================================
scale  worst (ns)   loss (ps)   gain (ps)  endpoint of the largest loss
=====  ==========  ==========  ==========  ================================================
0.80       0.0686       16.06       10.44  ``u_fore1.u_macro/A_DIN[26]``
0.84       0.0742        8.03        5.26  ``u_fore1.u_macro/A_DIN[26]``
0.88       0.0782        0.00        0.00  ``u_look1.u_macro/A_DIN[14]``
0.92       0.0800        5.19        8.15  ``u_cfar_mask.threshold_pending$_DFF_PP0_/SCD``
0.95       0.0814        9.09       14.34  ``u_cfar_mask.threshold_pending$_DFF_PP0_/SCD``
1.00       0.0836       15.75       24.68  ``u_cfar_mask.threshold_pending$_DFF_PP0_/SCD``
=====  ==========  ==========  ==========  ================================================

At 0.80 of the nominal capacitance an endpoint loses at most 16.1 ps (23.6 ps on the trial of r25, about 25 ps in
r14), so the repair's margin of 0.03 ns still covers a fast corner with 0.80 to 1.00 of the nominal capacitance, and
the worst hold stays at +0.069 ns or more.
