r31: release run of release 2.1
===============================

``make signoff SIGNOFF_FLAGS=--release RUN=r31`` from a clean checkout of 1c85be7 rebuilt the routed database of
release 2.0, ran the metal-only ECO on it, signed off ``signoff/ati_engine_130_eco.toml`` with the release bars, and
ran the own checks and the hand-off in the same run, in 45 minutes on 15 cores. It gave SIGNOFF PASS, and every own
check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 130 s
   PASS  crossings    11 of 11 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  slack        39 of 39 items passed, 415 s
   PASS  drc          3 of 3 items passed, 522 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  bench        16 of 16 items passed, 537 s
   PASS  lvs          11 of 11 items passed, 541 s
   PASS  gatesim      24 of 24 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  rtl          7 of 7 items passed, 982 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       16 of 16 items passed, 704 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ati_engine_130_eco: 33 passed; not applicable: levels

The final DEF of 2.0 equals r28's byte for byte, and the ECO's DEF, the layout picture and the hand-off LEF equal
r30's; the LEF also equals 2.0's of r28. So the figures of r30 hold for r31: setup +0.530 ns and hold +0.078 ns,
no cell added, removed, moved or resized, 28 nets routed again, 31.07 mW at full load with 27.1% at quarter load and
3.5% at idle, 97.20% of flops gated, IR drop 0.103%, every input at least +0.0877 ns in the views' setting, scan
through the unchanged chains with 0 mismatches, the four-state check on the ECO netlist with 0 unknown cycles.

The kit's extra DRC rules and the density rules were left out by sign-off for a release of this size, as in r28,
and the record says so. ``levels`` has nothing to judge, since the block has no hardened partition. The hand-off
folder holds 23 files from this run.

.. image:: images/r31_final.png
   :width: 100%
