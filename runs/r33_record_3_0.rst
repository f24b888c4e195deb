r33: record run of release 3.0
==============================

``make signoff SIGNOFF_FLAGS=--record RUN=r33`` on a fresh clone of 6c55840 synthesized the patched RTL, laid out the
square derivative to GDS, wrote the views, ran the whole sign-off on ``signoff/ati_engine_130_square.toml`` and then
the project's own checks and the hand-off folder. It took 41.5 minutes on 15 cores. Sign-off passed every check:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 192 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ati_engine_130_square: 31 passed; not applicable: frozen, levels, record

Its 24 figures are the record of ``ati_engine_130_square`` in ``runs/signoff.csv``. The final DEF is byte for byte
that of trial 7 of r32, and every own check passed in the same run.

Figures beside release 2.0
--------------------------

===========================================  ============================  ========================
figure                                       release 3.0 (r33)             release 2.0 (r28)
===========================================  ============================  ========================
die (um)                                     1482.24 x 1481.76             2087.04 x 1050.84
die area (um2), width over height            2,196,324, 1.0003             2,193,145, 1.986
``synth_cells``                              33,804                        34,005
standard-cell area (um2)                     712,025                       710,412
routed wire length                           2.262 m                       1.987 m
setup, slow, func                            +0.410 ns                     +0.529 ns
worst setup endpoint                         ``u_multilook``               ``u_tail.u_engine``
                                             ``.strip_sum[35]``            ``.second_x[21]``
hold, fast                                   +0.063 ns                     +0.078 ns
``clk`` mean arrival, slow / typ / fast      1.847 / 1.169 / 0.783 ns      1.750 / 1.109 / 0.739 ns
clock skew (sign-off)                        0.242 ns                      0.178 ns
levels of the ``clk`` tree                   11                            10
least input hold, views' setting             +0.0950 ns (``scan_in[7]``)   +0.0953 ns
static drop, sign-off, ``VSS`` / ``VDD``     0.115% / 0.113%               0.103% / 0.097%
standard-cell power, full load (own)         32.891 mW                     31.058 mW
quarter load, idle                           27.3%, 4.0%                   27.1%, 3.5%
flops behind clock gates                     97.10%                        97.20%
scan                                         794 x 6, 795, 132;            794 x 7, 130;
                                             0 mismatches                  0 mismatches
spare clusters, farthest cell                60, 182.4 um                  57, 180.5 um
mutants, control mutants                     100%, 100%                    100%, 100%
lines, branches                              100%, 99.26%                  100%, 99.25%
===========================================  ============================  ========================

The reasons for the differences:

* **Wire length, 14% more.** The banks stand in two rows each, the upper tile row in the middle of the north half and
  the look stack in the south-east, so the logic wraps round them, and two channels take 3% of the core. Split by
  the nets' loads (the flow's own wire count, which adds up to 2.277 m against 2.002 m for 2.0's layout built again
  from 7454ccc), the nets of the logic grew by 126 mm (10%), the nets on the registers' outputs, which also feed the
  scan chains, by 129 mm (28%), and the nets of the ports by 27 mm (55%), while the nets on the banks' pins shrank
  by 13 mm (17%) and the clock nets grew by 5 mm.
* **Insertion delay, 0.10 ns more at the slow corner.** The farthest sink is nearer, but the ``clk`` tree has one
  level more (11 against 10), because its leaves for the upper tile row and for ``u_look1`` are fed through the
  channels' mouths.
* **Worst path.** Release 2.0's worst path, the phase engine's second stage, is internal to the tail and keeps
  +0.486 ns here. The new worst runs from the multilook's look-cell index (``lc_index``, near x = 490, y = 385 um) to
  the strip sums, whose adders the placer put at the west mouth of the look channel (x 550 to 665, y 68 to 207 um),
  beside ``u_look1``'s capture flops. About 0.6 ns of its 8.5 ns is wire.
* **Power.** Full-load standard-cell power is 1.83 mW higher, mostly the longer wires' switching. The shares at quarter
  load and idle stay far inside 40% and 15%.
* **Drop.** The TopMetal1 stripes are 42% longer, and there are 39 in place of 55, so the drop rises a little on the
  same source model.

.. image:: images/r33_final.png
   :width: 70%

What sign-off left out or estimated
-----------------------------------

Sign-off's notes of this run, each with what covers it:

==========================================================  ========================================================
sign-off's note                                             what covers it
==========================================================  ========================================================
``rtl``: 584 of 18,329 compare points rest on 20,000        CI's full proof of the placed netlist, which is the
random cycles (``u_cfar_mask`` thresholds and 581 more)     synthesized one with scan flops and buffers, against
                                                            the patched RTL, and sign-off's ``equiv`` of the final
                                                            netlist against the synthesized one; no single proof
                                                            runs from the RTL to the final netlist
``rtl``, ``equiv``: compared only with ``scan_en`` = 0,     The scan shift simulation of all eight chains on the
``test_mode`` = 0; ``scan_out`` not compared                final netlist (0 mismatches); capture is covered by
                                                            nothing
``mutants``: one mutant set aside by rule, without proof    The argument in Runs, section Sign-off's mutant run on
(``u_aft0.read_pending`` stuck at 1)                        release 3.0; no test
``coverage``: 23 points in constant functions not counted   nothing
``crossings``: paths along the scan chains not searched     the scan shift simulation, in shift only
``crossings``: ``rst_n`` listed with a reason, not          the reset tests of the bench (``resets``) and the
verified                                                    four-state check
``crossings``: structure only, Gray coding, pulse widths    the bench, and ``clip-order`` for the flag's
and stability left to the bench                             synchronizer at one clock ratio
``routing``: some LEF58_ENCLOSURE rules skipped, and nets   sign-off's ``drc`` on the GDS with the kit's deck
with a non-default rule held to the LEF's spacing           (0 violations)
``power``: activity without cell delays, glitch power left  nothing
out
``ir``: static, ideal supplies over the TopMetal1 pins      the integration notes ask the chip to feed the stripes
                                                            along their length; no dynamic or chip-level analysis
``drc``: the banks are black boxes, not checked inside      the kit's own views of the macros
``drc``: density was not checked                            nothing
``lvs``: the banks are black boxes                          the kit's own views of the macros
``corners``: max and min RC are the nominal extraction      nothing; the corner figures are estimates
times 1.12 and 0.88
``constrained``: ``rst_n`` and ``ring_rst_n`` timed by      the reset crossings of the configuration and their
``set_max_delay`` alone                                     written reasons
==========================================================  ========================================================

The 584 compare points of the ``rtl`` note move from run to run with the check's random draw: a later clean-checkout
release run of 46c1217 gave 467 of 18,329 with the same verdict (r34's record gives the range).

Not done in this run: capture in scan, a dynamic drop analysis and the density rules of the kit's deck.
