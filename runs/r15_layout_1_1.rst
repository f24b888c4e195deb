r15: first layouts of release 1.1
==================================

``make final layout-image`` on the RTL of release 1.1, twice: first at d58ef38 (the new tail and the shorter output
FIFO), then at 9a20ccb, which adds the resampler's narrower outer taps. The flow and its settings are those of
release 1.0, with the hold margin of 0.1 ns after routing. The floorplan script sized the outline from the new
synthesized area at 53%, as it does for every synthesis, and the macro rows and the pin window fitted without change.

.. image:: images/r15_final.png
   :width: 100%

=====================================  ==========================  ======================  ======================
figure                                 release 1.0 (r13)           d58ef38                 9a20ccb
=====================================  ==========================  ======================  ======================
cells at synthesis, with the macros    46,088                      35,258                  33,839
core (um)                              2245.44 x 1122.66           2078.88 x 1039.50       2071.68 x 1035.72
die (um2)                              2,572,293                   not kept                2,193,145
setup, func, slow (ns)                 +0.765                      +0.389                  +0.297
hold, fast (ns)                        +0.116                      +0.122                  +0.129
hold buffers added after routing       1,173                       637                     1,028
router DRC, antenna violations         0, 0                        0, 0                    0, 0
=====================================  ==========================  ======================  ======================

The worst setup path of both layouts now ends in the phase engine (``u_tail.u_engine.state_x``), three CORDIC steps
after the engine's round counter, which the review of the tail plan had flagged (T1). It closes with +0.297 ns, so
the fallback of two engines at two steps a cycle was not needed. The rest of the flow's last report at 9a20ccb:

.. code-block:: text

   mode func corner slow
   setup 0.2972 u_tail.u_engine.state_x[23]$_DFF_P_/D
   recovery 4.3985 u_resampler.write_index[1]$_DFFE_PP0P_/RESET_B
   output setup 2.7792 scan_out[3]
   hold 0.3614 u_look0.u_macro/A_DIN[6]
   mode func corner fast
   hold 0.1289 u_stream_in.g_fore[2].data[30]$_DFF_P_/SCD
   output hold 0.1787 ring_sout
   mode shift corner slow
   from scan_en setup 20.3628 u_aft0.read_data[18]$_DFF_P_/SCE
   mode shift corner fast
   from scan_en hold 0.1811 u_stream_in.hold_data[29]$_DFF_P_/SCE

The 9a20ccb layout uses 56% of the core at the end (1,202,226 um2 with the macros). The hold repair found 112
endpoints below its margin and added 1,028 buffers for them, more than at d58ef38, because the narrower resampler
moved the placement. How many of these the specification's 50 ps needs, and what margin has a basis, is the subject
of r14 and E2.

Sign-off's slack, IR, DRC and LVS checks were run alone on the 9a20ccb layout (``--only ir,drc,lvs,slack``) and
passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 66 s
   PASS  ir           2 of 2 items passed, 282 s
   PASS  lvs          11 of 11 items passed, 346 s
   figures: ir_drop_pct=0.0812 drc_violations=0 setup_slack_ns=0.29718 hold_slack_ns=0.12885

The flow's own supply report (``6_ir.rpt``) gives 4.37% on VDD, because it takes the power from default toggle rates
(193 mW). That report is a layout aid only; the figure against the specification is sign-off's.

The bench, coverage and mutant checks were run alone on the same RTL (``--only lock,design,bench,coverage,mutants``)
and passed, with a latency of 28 cycles. Two mutants of the tail survived the locked bench:

* ``job_group[0]`` inverted where a look phase clears its group's kept flag. The flags are then cleared for the
  neighbouring group, which the look cells of a burst still clear in turn, so the words do not change. The tail's
  clutter-ready assertion catches it: with the mutant applied by hand, the ``sim-assert`` build stops in the
  ``workload`` run at the first look cell of group 1.
* ``!look_request`` stuck at 1 in the clutter job's start condition. This mutant is equivalent: the clutter start only
  joins the engine's start, and the operand select and the job register take the look start first, so whenever a
  look cell requests a free engine the look job runs either way and no test can tell the two apart. The term stays,
  since it states the priority.
