r13: release 1.0, SIGNOFF PASS with the release bars
====================================================

``make signoff SIGNOFF_FLAGS=--release RUN=r13`` from a fresh clone of the release commit 9953c97, with an empty
build folder. The flow's inputs are those of r11, and the layout is the same, byte for byte in its DEF. The run
compared its figures with the record of r11 and found all 24 within their bounds.

.. image:: images/r13_final.png
   :width: 100%

.. code-block:: text

   PASS  slack        39 of 39 items passed, 260 s
   PASS  crossings    10 of 10 items passed, 262 s
   PASS  lvs          11 of 11 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 694 s
   PASS  drc          3 of 3 items passed, 718 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ati_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================================  ================================  ===================================
figure                             specification                     r13
=================================  ================================  ===================================
setup, worst, slow                 0 or more                         +0.765 ns
hold, worst, fast                  0 or more                         +0.116 ns
static IR drop                     3% per rail                       0.081% (VDD), 0.078% (VSS)
die area                           2,572,300 um2 at most             2,572,293 um2
clock insertion and port skew      registers within 0.5 ns of mean   1.633 ns and 0.090 ns (clk, slow)
throughput, latency                998 pairs per kcycle, 34 cycles   998, 29
coverage, mutants                                                    100% lines, 99.2% branches, 100%
DRC, LVS                           clean                             clean
=================================  ================================  ===================================

Own checks in the same run
--------------------------

All passed; the whole run took 36 minutes on 15 cores.

.. code-block:: text

   gating_share: PASS, 98.51% of flops are gated (at least 92.0%)
   FIGURE power_full_stdcell_mw 27.253          (window 52,387 ns)
   FIGURE power_quarter_pct_of_full 27.4        (window 69,850 ns)
   FIGURE power_idle_pct_of_full 4.0            (window 51,060 ns)
   FIGURE xcheck_unknown_cycles 0               (RTL and final netlist, 5,557 cycles each)
   FIGURE scan_mismatches 0                     (8 chains, longest 980 flops)
   sim-verilator: 12 of 12 bench runs pass, the queue index checked in each
   pin order: pass, 135 stream pins on the south edge in the order of flow/dma_pin_order.txt
   Antenna check: pass on ati_engine.lef, 161 signal pins with the areas of their nets
   handoff-sdc-read: pass on 8 constraint files (plain session within 2.9 ps of sign-off's timing, 48 figures)
   handoff-sdc-read-bad, lef-antenna-bad: failed as they must
   handoff_readme: build/handoff/README.rst, 20 files (run r13 at commit 9953c97)

What was not checked
--------------------

The corner parasitics are the scaled nominal extraction, as in every run. Power comes from zero-delay activity.
Scan capture is not simulated. The queue-index check runs in the project's own simulator runs of the bench list,
not inside the sign-off command's bench.
