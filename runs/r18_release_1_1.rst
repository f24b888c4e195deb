r18: release 1.1, SIGNOFF PASS with the release bars
=====================================================

``make signoff SIGNOFF_FLAGS=--release RUN=r18`` from a fresh clone of the release commit 1f1868d, with an empty build
folder, in 35 minutes on 15 cores. The flow's inputs are those of r16, and the layout is the same, byte for byte in
its DEF and its picture. The run compared its figures with the record of r16 and found all 24 within their bounds.

.. image:: images/r18_final.png
   :width: 100%

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  slack        39 of 39 items passed, 457 s
   PASS  power        4 of 4 items passed, 583 s
   PASS  clocks       16 of 16 items passed, 585 s
   PASS  lvs          11 of 11 items passed, 614 s
   PASS  drc          3 of 3 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  rtl          7 of 7 items passed, 945 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ati_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

====================================  ================================  ====================  ====================
figure                                specification or job              r18                   release 1.0 (r13)
====================================  ================================  ====================  ====================
setup, worst, slow                    0 or more                         +0.360 ns             +0.765 ns
hold, worst, fast                     0 or more                         +0.035 ns             +0.116 ns
static IR drop                        3% per rail                       0.082%                0.081%
die area                              2,572,300 um2 at most             2,193,145 um2         2,572,293 um2
cells at synthesis                    38,000 at most (this release)     33,833                46,082
throughput, latency                   998 pairs per kcycle, 34 cycles   998, 28               998, 29
mutants killed                                                          93.3%                 100%
DRC, LVS                              clean                             clean                 clean
====================================  ================================  ====================  ====================

Own checks in the same run
--------------------------

All passed.

.. code-block:: text

   gating_share: PASS, 98.13% of flops are gated (at least 92.0%)
   FIGURE power_full_stdcell_mw 27.692          (window 52,387 ns)
   FIGURE power_quarter_pct_of_full 27.4        (window 69,850 ns)
   FIGURE power_idle_pct_of_full 3.9            (window 51,060 ns)
   FIGURE xcheck_unknown_cycles 0               (RTL and final netlist, 5,557 cycles each)
   FIGURE scan_mismatches 0                     (8 chains, longest 778 flops)
   sim-verilator: 12 of 12 bench runs pass; sim-assert: 12 of 12 with the RTL assertions on
   pin order: pass, 135 stream pins on the south edge in the order of flow/dma_pin_order.txt
   Antenna check: pass on ati_engine.lef, 161 signal pins with the areas of their nets
   Input antenna check: pass, 85 inputs each with a diode; smallest margin 2.8% of the limit
   handoff-sdc-read: pass on 8 constraint files
   handoff-sdc-read-bad, lef-antenna-bad, input-antenna-bad: failed as they must
   handoff_readme: build/handoff/README.rst, 20 files (run r18 at commit 1f1868d)

The full-load standard-cell power is 0.44 mW above release 1.0's, which this release aimed not to exceed. Three
trials followed on scratch layouts (r17, r19, r20), the best at 27.268 mW, and the item stands in ``signoff/pending``.

What was not checked
--------------------

The corner parasitics are the scaled nominal extraction, as in every run. Power comes from zero-delay activity.
Scan capture is not simulated. The queue-index check and the RTL's assertions run in the project's own simulator
runs of the bench list, not inside the sign-off command's bench. Two mutants of the tail survive the bench, as in
r15 and r16.
