r23: first release run of 1.2, SIGNOFF PASS, superseded by r24
==============================================================

The hand-off folder of this run lacked the spare-cell and input hold tables that the integration notes name, so the
release was made again from 3575007 as r24, with the same layout. This record stays as it was written.

``make signoff SIGNOFF_FLAGS=--release RUN=r23`` from a fresh clone of the release commit 570fc22, with an empty build
folder, in 38 minutes on 15 cores, own checks and hand-off included. The flow built the routed layout of release 1.1
first, with a DEF equal to r18's byte for byte, and the ECO on it gave a DEF and a picture equal to r22's. Sign-off
passed with 33 checks: the release bars held, ``frozen`` found no change outside the spare cells, ``faults`` caught
all ten fault entries, ``rebuilt`` found the six committed views equal to the built ones, and ``record`` found all 25
figures within their bounds of r22's record.

.. image:: images/r22_final.png
   :width: 100%

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  placement    3 of 3 items passed, 143 s
   PASS  frozen       8 of 8 items passed, 172 s
   PASS  crossings    10 of 10 items passed, 174 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  antenna      1 of 1 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  bench        16 of 16 items passed, 441 s
   PASS  power        4 of 4 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 586 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   19 of 19 items passed, 590 s
   PASS  corners      12 of 12 items passed, 591 s
   PASS  slack        39 of 39 items passed, 591 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  macros       11 of 11 items passed, 601 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  clocks       16 of 16 items passed, 654 s
   PASS  constrained  19 of 19 items passed, 654 s
   PASS  sdc          21 of 21 items passed, 654 s
   PASS  exceptions   3 of 3 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  lvs          11 of 11 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 1006 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       10 of 10 items passed, 184 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ati_engine_eco: 33 passed; not applicable: levels

The figures equal r22's (runs/r22_record_1_2.rst): setup +0.269 ns at the slow corner, hold +0.048 ns at the fast
corner, 797 cells added besides the 57 spare flops, 1,147 resized, none removed or moved, 2,758 nets routed again,
0.083% static drop, die 2087.04 x 1050.84 um.

Own checks in the same run
--------------------------

All passed, and the hand-off folder was built with its README (20 files).

.. code-block:: text

   xcheck: pass; xcheck-netlist: pass
   scan-shift: pass, chains 778 x 6, 777, 130 (5,575 scan flops and 57 spare flops), 0 mismatches
   power: pass, full 27.628 mW, quarter 7.567 mW (27.4%), idle 1.075 mW (3.9%) of standard cells
   gating_share: PASS, 97.14% of flops are gated (at least 92.0%)
   sim-verilator, sim-assert: 12 of 12 runs pass, in one build with the RTL's assertions on
   handoff-sdc-read: pass on 8 constraint files; handoff-sdc-read-bad: failed as it must
   pin order: pass, 135 stream pins on the south edge in the DMA's order, 10.080 to 331.680 um
   lef-antenna-bad: failed as it must, and the filled copy equals the hand-off abstract
   input-antenna: pass; input-antenna-bad: failed as it must
   Input hold: PASS, 79 timed inputs at or above 0.030 ns, worst s_axis_tdata[35] +0.0480 ns
   input-hold-bad: failed as it must
   spares: pass, 57 full clusters, farthest cell 185.2 um; spare-check-bad: failed as it must
   spare_map: 57 clusters; spare-map-bad: failed as it must

Open: full-load standard-cell power, 27.628 mW against release 1.0's 27.253 mW (signoff/pending).
