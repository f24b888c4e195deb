r16: clean-checkout sign-off of release 1.1, SIGNOFF PASS
==========================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r16`` from a fresh clone of 0a57af3, with an empty build folder, in 42
minutes. It holds the RTL of release 1.1 (the tail's phase engine, the 12-word output FIFO, the narrower outer taps),
a diode in front of every input and the hold margin of 0.03 ns (r14). Its DEF equals, byte for byte, that of the
same flow run in the working tree.

.. image:: images/r16_final.png
   :width: 100%

.. code-block:: text

   PASS  bench        16 of 16 items passed, 203 s
   PASS  antenna      1 of 1 items passed, 459 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  slack        39 of 39 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 559 s
   PASS  clocks       16 of 16 items passed, 636 s
   PASS  lvs          11 of 11 items passed, 638 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  rtl          7 of 7 items passed, 885 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_latency_cycles=28 synth_cells=33833 die_area_um2=2.1931e+06 core_area_um2=2.1457e+06
            cell_area_um2=6.8845e+05 power_mw=48.671 setup_slack_ns=0.35965 hold_slack_ns=0.034864
            timed_endpoints=29660
   SIGNOFF PASS ati_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the run wrote its figures to ``runs/signoff.csv``, which is committed with this record. The
mutant check passed with 93.3% of mutants killed; the two survivors are those of r15, both in the tail.

Flow against sign-off
---------------------

=======  ======  ===========  ===============  ==========  ==============
mode     corner  setup, flow  setup, sign-off  hold, flow  hold, sign-off
=======  ======  ===========  ===============  ==========  ==============
func     slow    0.3597       0.35965          0.1929      0.19295
func     fast    3.6570       3.65698          0.0349      0.03486
shift    slow    2.8212       2.82118          0.1929      0.19293
shift    fast    6.1921       6.19214          0.0349      0.03486
=======  ======  ===========  ===============  ==========  ==============

In the ``shift`` mode the setup-side figure is the recovery of the resampler's read index, which sign-off counts with
setup. The hold repairs added 175 buffers at the clock tree and 92 at global routing, and the repair after routing
had nothing to do, since the fast corner's worst hold (0.0334 ns on its own estimate) was above the margin of 0.03 ns.
Release 1.0 added 244, 33 and 1,173 at a margin of 0.1 ns.

Own checks in the same run
--------------------------

.. code-block:: text

   gating_share: PASS, 98.13% of flops are gated (at least 92.0%)
   FIGURE power_full_stdcell_mw 27.692
   FIGURE power_quarter_pct_of_full 27.4
   FIGURE power_idle_pct_of_full 3.9
   FIGURE xcheck_unknown_cycles 0              (RTL and final netlist, 5,557 cycles each)
   FIGURE scan_mismatches 0                    (8 chains, longest 778 flops)
   sim-verilator: 12 of 12 bench runs pass; sim-assert: 12 of 12 with the RTL assertions on
   pin-order: doc/pins.rst equals the hand-off table
   Input antenna check: pass, 85 inputs each with a diode; smallest margin 2.8% of the limit, s_axis_tuser on
     Metal4 (ratio 194.38 of 200.00), on the top layer 95.5%
   handoff-sdc-read-bad, lef-antenna-bad, input-antenna-bad: failed as they must

Against release 1.0
-------------------

=======================================  ==========================  ==========================
figure                                   release 1.0 (r11, r13)      r16
=======================================  ==========================  ==========================
standard cells at synthesis              46,082                      33,833
die (um2)                                2,572,293                   2,193,145
standard-cell area, placed (um2)         904,168                     688,449
setup, slow (ns)                         +0.765                      +0.360
hold, fast (ns)                          +0.116                      +0.035
latency (cycles)                         29                          28
standard-cell power, full load (mW)      27.253                      27.692
quarter load, idle (% of full)           27.4, 4.0                   27.4, 3.9
=======================================  ==========================  ==========================

Full-load standard-cell power is 0.44 mW (1.6%) above release 1.0's, although the design has 27% fewer cells. The
split by part moved as follows: clock network 5.852 to 6.221 mW, registers 12.625 to 12.278 mW, combinational logic
8.775 to 9.194 mW. The flops that left were mostly in the tail and the FIFO, which were clocked a few cycles in 64,
while the phase engine works 40 cycles in 64 and the tail's unit clock with it.
