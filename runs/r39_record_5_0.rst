r39: record run of release 5.0
==============================

``make signoff SIGNOFF_FLAGS=--record RUN=r39`` on a fresh clone of 615371a synthesized the patched RTL with the
memory test, laid out release 5.0's floorplan to GDS, wrote the views, ran the whole sign-off on
``signoff/ati_engine_130_mbist.toml`` and then the project's own checks and the hand-off folder, in 41.0 minutes on
15 cores. The clone stood in ``/work/r39``, where sign-off finds the reference copy of the locked limits, and
``lock`` passed. Sign-off failed on one check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL ati_engine_130_mbist (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

``faults`` did not run: "each [[fault]] needs a name, or a patch, of its own". Two entries took the mask-never patch,
one named and one by its file. The third entry got a name (e2cc79b), and sign-off then refused the two memory test
patches for want of a first line that says they are deliberate test bugs, which they now have (a3372c1). Sign-off's
``--only faults`` on the same clone and build, at a3372c1, then passed in 7.4 minutes:

.. code-block:: text

   PASS  faults       21 of 21 items passed, 483 s

Every other check passed, and every own check passed in the same run (four-state on the RTL and the netlist, scan
shift with 0 mismatches, power, gating, the hand-off constraints read back, pin order, the abstract's antennas, input
diodes and hold, spares and their map, scan capture, the chain description and the BIST paths' report, each with its
failing case). The 27 figures went into ``runs/signoff.csv`` as the record of ``ati_engine_130_mbist``. The final DEF
is byte for byte that of r38's third layout (sha256 82f8fdc5452bd988...).

Figures beside release 4.0
--------------------------

4.0's figures are those of r36. The power of a memory test run comes from sign-off's ``power`` and ``ir`` with
``-D load=mbist`` on the same layout (folder ``build/signoff/mbist_power``), the BIST paths from ``make bist-slack``.

=============================================  ===============================  ===============================
figure                                         release 5.0 (r39)                release 4.0 (r36)
=============================================  ===============================  ===============================
die (um), area (um2), width over height        2162.40 x 1088.64, 2,354,075,    2139.84 x 1077.30, 2,305,250,
                                               1.9863                           1.9863
``synth_cells``, registers                     35,300, 5,902                    34,314, 5,695
standard-cell area (um2)                       748,709                          723,309
routed wire length                             2.337 m                          2.191 m
setup, slow, func                              +0.309 ns                        +0.493 ns
worst setup endpoint                           ``u_look0.u_test.mismatch[7]``   ``u_tail.u_engine.second_z[11]``
                                               (a look bank's compare)          (the phase engine)
worst function endpoint                        +0.346 ns, ``u_multilook``       as above
                                               ``.strip_i[34]``
tile bank reads, slow                          +1.327 to +1.626 ns              +1.726 to +1.877 ns
look bank reads, slow                          +1.198, +1.557 ns                \-
BIST compares (``A_DOUT`` to mismatch flops)   +0.309 to +1.281 ns              \-
BIST broadcast, BIST pins' setup, fail         at least +3.922, +5.230,         \-
return                                         +5.102 ns
BIST pins' hold, slow                          at least +0.173 ns               \-
``A_BIST_EN`` latest arrival, slow             2.537 ns of 7.69 (no check)      tied
memory test pins, in / out                     +2.981 / +2.580 ns               \-
hold, fast                                     +0.047 ns                        +0.078 ns
``clk`` mean arrival, slow / typ / fast        1.689 / 1.083 / 0.735 ns         1.873 / 1.193 / 0.803 ns
clock skew, sign-off's ``clock_skew_ns``       0.203 ns                         0.273 ns
port register skew, slow (sign-off's clocks)   0.045 ns over 235 registers      0.094 ns over 227
least input hold, views' setting               +0.0892 ns (``scan_in[7]``)      +0.0975 ns (``scan_in[7]``)
static drop, workload, ``VDD`` / ``VSS``       0.099% / 0.126%                  0.102% / 0.085%
standard-cell power, full load (own)           32.639 mW                        32.977 mW
quarter load, idle                             27.8%, 4.4%                      28.0%, 4.5%
macro power, full load (sign-off)              27.14 mW                         27.08 mW
memory test run: power, macros, drop           47.30 mW, 41.62 mW, 0.077%       \-
memory test run: length                        7,430 cycles, 57.14 us           \-
flops behind clock gates                       96.71%                           96.93%
scan                                           824 x 5, 825 x 2, 132;           795 x 5, 794 x 2, 132;
                                               0 mismatches                     0 mismatches
longest hop between two flops of a chain       416.2 um                         1,846 um
spare clusters, farthest cell                  84, 167.1 um                     66, 195.5 um
DRC, with the kit's extra rules                clean, 20.3 min                  clean, without them
mutants, control mutants                       29 of 30, 19 of 20               30 of 30, 20 of 20
lines, branches                                100%, 99.68%                     100%, 99.26%
=============================================  ===============================  ===============================

The reasons for the differences:

* **Cells and die.** The memory test adds 986 cells and 207 flops (the plan's section Synthesized size), and the die
  grows by 2.1% at the same 53% starting utilization.
* **Worst path, a compare of the test.** ``u_look0``'s last OR gate of the compare drives its mismatch flop 68 fF away
  with a ``nand4_1`` (1.10 ns); the look banks' test logic is not fenced and the repair leaves a met path alone. The
  plan's budget left about 0.6 ns for wire and skew there, and 0.31 ns remain. The function's worst endpoint is the
  multilook's strip sum at +0.346 ns, which stands above the look banks, where the compares and their fan-out now
  share the area; the phase engine is no longer among the five worst.
* **Tile reads, 0.1 to 0.4 ns less.** Each ``A_DOUT`` now also drives an XOR of the compare. The fence that keeps the
  upper row's wrappers in the tile channel now takes their gates too (r38), without which ``u_fore0``'s read fell to
  +0.689 ns.
* **Hold, 31 ps less.** The worst hold is at a look bank's data pin, as in 4.0; the repair's margin sets it.
* **Clock.** The new tree reaches the registers 0.18 ns earlier at the slow corner, with less skew; the test's
  registers sit beside the banks, where 4.0's tree already had leaves.
* **Wire, 7% more.** The broadcast goes to six banks across the die, and each bank's 64 data and 64 mask pins of the
  BIST port get their own fan-out.
* **Drop.** ``VSS`` is now the higher rail, at a clock buffer at (374, 734) um; both rails stay under 0.13%. A memory
  test run draws 47.30 mW, 41.62 mW of it in the six macros, as the plan's 48 mW for the macros expected, and drops
  0.077% on ``VSS`` and 0.062% on ``VDD``.
* **Scan.** The chains run in columns and are stitched again after the last placement (r38).
* **Spares.** A 12 x 7 grid (84 clusters) in place of 11 x 6 keeps 32.9 um of margin.
* **Mutants.** One mutant of the draw survived in the test, ``mbist_bank``'s clock gate held open; the project's
  mutant proof ``mbist_bank_gate_open`` shows that it changes no output of the bank, given the broadcast rule that the
  controller asserts (r38). The control draw's survivor is ``seq_bubble``, argued since 2.0. One mutant of each draw
  was proved equivalent by sign-off, and one of the first draw set aside by its rule (a scan enable stuck at 0 in
  ``A_BIST_MEN``'s logic, which changes only scan mode).

.. image:: images/r39_final.png
   :width: 70%

What was not checked
--------------------

The kit's density rules were not run, since the GDS has no metal fill (integration notes, section Hand-off views).
``A_BIST_EN`` has no timing check in the kit's Liberty; its latest arrival is reported, not judged. The function's
side of the macros is observed by neither the memory test nor scan (design review, R50-7). Sign-off's bench sees only
clean macros; the fault classes are judged by the project's fault bench (``make mbist-unit``).
