r36: record run of release 4.0
==============================

``make signoff SIGNOFF_FLAGS=--record RUN=r36`` on a fresh clone of 64ed90c synthesized the patched RTL with the tile
bank patch, laid out the 2:1 floorplan of release 4.0 to GDS, wrote the views, ran the whole sign-off on
``signoff/ati_engine_130_256x64.toml`` and then the project's own checks and the hand-off folder. It took
43.8 minutes on 15 cores. Sign-off passed every check that applied:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 200 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ati_engine_130_256x64: 30 passed; not applicable: lock, frozen, levels, record

The clone stood in a folder where sign-off finds no reference copy of the locked limits, so ``lock`` had nothing to
compare; the committed limits were read as in every run, and the release run compares them. Its 24
figures are the record of ``ati_engine_130_256x64`` in ``runs/signoff.csv``. The final DEF is byte for
byte that of r35's last layout (sha256 3980546178...), and every own check passed in the same run.

Figures beside releases 3.0 and 2.0
-----------------------------------

The tile read slacks of 3.0 and 2.0 come from their layouts built again from d554df5 and 7454ccc, whose setup equals
r33's and r28's (+0.4097 and +0.5294 ns in the flow's last report), with ``scripts/tile_read_slack.tcl`` on each
final layout at the slow corner in mode ``func``. The other figures of 3.0 and 2.0 are those of their records.

========================================  ===========================  ========================  ========================
figure                                    release 4.0 (r36)            release 3.0 (r33)         release 2.0 (r28)
========================================  ===========================  ========================  ========================
die (um)                                  2139.84 x 1077.30            1482.24 x 1481.76         2087.04 x 1050.84
die area (um2), width over height         2,305,250, 1.9863            2,196,324, 1.0003         2,193,145, 1.986
SRAM types, instances                     one, 6                       two, 4 + 2                two, 4 + 2
``synth_cells``                           34,314                       33,804                    34,005
standard-cell area (um2)                  723,310                      712,025                   710,412
routed wire length                        2.191 m                      2.262 m                   1.987 m
setup, slow, func                         +0.493 ns                    +0.410 ns                 +0.529 ns
worst setup endpoint                      ``u_tail.u_engine``          ``u_multilook``           ``u_tail.u_engine``
                                          ``.second_z[11]``            ``.strip_sum[35]``        ``.second_x[21]``
tile bank reads, slow (A_CLK to capture)  +1.726 to +1.877 ns          +0.860 to +0.876 ns       +0.735 to +0.898 ns
hold, fast                                +0.078 ns                    +0.063 ns                 +0.078 ns
``clk`` mean arrival, slow / typ / fast   1.873 / 1.193 / 0.803 ns     1.847 / 1.169 / 0.783 ns  1.750 / 1.109 / 0.739 ns
clock skew, sign-off's ``clock_skew_ns``  0.273 ns                     0.242 ns                  0.178 ns
skew over the 227 port registers, slow    0.094 ns                     \-                        \-
levels of the ``clk`` tree                12                           11                        10
least input hold, views' setting          +0.0975 ns (``scan_in[7]``)  +0.0950 ns                +0.0953 ns
static drop, sign-off, ``VDD`` / ``VSS``  0.102% / 0.085%              0.113% / 0.115%           0.097% / 0.103%
standard-cell power, full load (own)      32.977 mW                    32.891 mW                 31.058 mW
quarter load, idle                        28.0%, 4.5%                  27.3%, 4.0%               27.1%, 3.5%
macro power, full load (sign-off)         27.08 mW                     17.26 mW                  17.26 mW
flops behind clock gates                  96.93%                       97.10%                    97.20%
scan                                      795 x 5, 794 x 2, 132;       794 x 6, 795, 132;        794 x 7, 130;
                                          0 mismatches                 0 mismatches              0 mismatches
spare clusters, farthest cell             66, 195.5 um                 60, 182.4 um              57, 180.5 um
mutants, control mutants                  100%, 100%                   100%, 100%                100%, 100%
lines, branches                           100%, 99.26%                 100%, 99.26%              100%, 99.25%
========================================  ===========================  ========================  ========================

The skew rows were corrected after the release. The record first gave 0.094 ns as sign-off's clock skew of 4.0, but
that is the skew over the 227 registers that face the ports, the measure of the integration notes. Sign-off's own
``clock_skew_ns`` on the same layout is 0.273 ns (r36's report), and 3.0's 0.242 ns and 2.0's 0.178 ns in that row
are sign-off's figure too. The two measures now stand in rows of their own.

The reasons for the differences:

* **Tile reads, about 0.9 ns more slack.** The 256 x 64 macro's read is 1.23 ns shorter in the slow Liberty, and the
  half select before the capture flop takes back about 0.2 ns. All three releases clock the banks a little ahead of
  their capture flops, so even 2.0's reads kept +0.7 ns where the plan's budget of the table's worst value left
  0.08 ns. The tile reads are no longer among the limiting paths: the nearest is 1.23 ns behind the worst.
* **Worst path, the phase engine again.** With the multilook and the look row back in 2.0's places, 3.0's worst path
  (the multilook's index to the strip sums at the look channel's mouth) is gone, and the period is limited, as in 2.0,
  by the tail's phase engine, whose second stage runs two CORDIC steps in a cycle. Its slack is 0.036 ns below 2.0's.
* **Wire, 3% less than 3.0's and 10% more than 2.0's.** The outline is 2:1 again, but the tile banks stand in two
  rows, so the upper row's 170 nets run along the tile channel to its ends and its mouth, and the die is 5% larger.
* **Insertion delay, 0.12 ns more than 2.0's at the slow corner.** The farthest sinks stand in the north-east corner
  beside the tile rows, about 2,660 um from ``clk`` in x plus y against 2,610 um in 2.0, and the tree has one level
  more than 3.0's and two more than 2.0's, with leaves fed into the tile channel.
* **Power.** Standard-cell power is within 0.1 mW of 3.0's. The macros draw 57% more. By the project's instance
  power on the same workload, the four tile banks take 26.75 mW (6.63 to 6.73 mW each) against 16.93 mW (4.19 to
  4.26 mW) on 3.0's layout built again from d554df5, 58% more, and the look banks 0.33 mW in both. The kit's ``A_CLK``
  energies account for 44% and the doubled data pins for about 4 points, as the plan reckoned; the other 10 points
  were not traced to a pin or a state of the macro's model.
* **Drop.** The TopMetal1 stripes are 28% shorter than 3.0's, and there are 56 of them against 39.

.. image:: images/r36_final.png
   :width: 70%

Exceptions and their endpoints
------------------------------

Sign-off records 24,336 excepted endpoints against 31,043 timed ones, with 19 exceptions (r36). The figure counts
each endpoint once for every exception that covers it in every mode, at the slow corner. Sign-off's own audit of the
constraints (``timing/MODE/slow_1p08V_125C/audit.tsv``) gives the count of each:

================  ==========================================  =========  ============================================
mode              exception (constraint file: line)           endpoints  which endpoints
================  ==========================================  =========  ============================================
``func``          ``set_max_delay`` 7.69 from the reset       8          the reset pins of the two reset
                  ports (func.sdc: 62)                                   synchronizers' stages, the two ports' diodes
                                                                         and the pin inputs of the two bypass muxes,
                                                                         which ``test_mode`` deselects
``func``          ``set_false_path -hold`` from the reset     8          the same
                  ports (func.sdc: 63)
``func``          ``set_max_delay`` 7.69, ``ring_clk`` to     54         the staged copy of the holding register (47
                  ``clk`` (func.sdc: 69)                                 D pins), the sticky and clipped flags' D pins
                                                                         (4), the request synchronizer's first stage
                                                                         and the ring-up synchronizer's reset pins (2)
``func``          ``set_max_delay`` 7.69, ``clk`` to          22         the first stages and reset pins of the
                  ``ring_clk`` (func.sdc: 70)                            status, core-ready, clipped and acknowledge
                                                                         synchronizers, and the acknowledge copy
``func``          ``set_false_path -hold``, both directions   54 + 22    the same
                  (func.sdc: 71, 72)
``shift``         ``set_max_delay`` 40, ``scan_en`` copied    135 +      every scan flop and clock gate's enable pin
                  to the other clock (shift.sdc: 55, 56)      5,680      on the clock that it is not timed on
``shift``         ``set_false_path -hold``, the same          135 +      the same
                  (shift.sdc: 57, 58)                         5,680
``shift``         reset ports, as in ``func``                 378 + 378  the reset pins that the two resets drive,
                  (shift.sdc: 74, 75)                                    which the bypass reaches directly here
``shift``         ``ring_clk`` and ``clk`` crossings, as in   5,734 +    the 76 crossing endpoints of ``func`` and
                  ``func`` (shift.sdc: 81 to 84)              157,       the ``scan_en`` copies above again
                                                              twice
================  ==========================================  =========  ============================================

The modes add up to 168 and 24,168. In ``func``, the mode in which the block works, the exceptions cover 84
endpoints: the reset synchronizers and every endpoint of the two clock crossings, each a synchronizer's first stage,
a reset pin of a synchronizer, or the staged copy and the flags that take the ring's holding register while it stands
still (a qualified crossing, which sign-off's ``crossings`` check passes with its written reason). No register-to-
register path inside one clock is excepted. The 5,680 and 135 endpoints of ``shift`` are the scan enables timed a
second time on the other clock, whose own copy keeps setup and hold, and the resets through the bypass, whose hold
the test program keeps by holding both resets steady while it shifts.

What sign-off left out or estimated
-----------------------------------

Sign-off's notes of this run, each with what covers it:

==========================================================  ========================================================
sign-off's note                                             what covers it
==========================================================  ========================================================
``rtl``: 585 of 18,845 compare points rest on 20,000        CI's full proof of the placed netlist against the
random cycles (``u_cfar_mask`` thresholds and more)         patched RTL, and sign-off's ``equiv`` of the final
                                                            netlist against the synthesized one. The count moves
                                                            from run to run with the draw; r35's trial run gave
                                                            the same 585
``rtl``, ``equiv``: compared only with ``scan_en`` = 0,     the scan shift simulation of all eight chains on the
``test_mode`` = 0; ``scan_out`` not compared                final netlist (0 mismatches); capture is covered by
                                                            nothing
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

Not done in this run: capture in scan, a dynamic drop analysis and the density rules of the kit's deck.
