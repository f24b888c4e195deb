r38: layout trials of release 5.0, the memory test
==================================================

The floorplan of release 4.0, with the changes of ATI velocity engine: design plan, section Memory test of release
5.0, was laid out on the patched RTL with the memory test in three layouts taken to GDS, and sign-off ran on the first
in part and on the second in full. The flow takes about two minutes to GDS on eight threads here. "Flow" figures are
the flow's last report at the slow corner in mode ``func``; sign-off's timing has equalled them in every run since r09.

Synthesis gives 35,306 cells with the six macros, 5,902 of them registers, against 34,320 and 5,695 for 4.0 (the plan's
section Synthesized size). The outline script gives a core of 2147.04 x 1073.52 um (284 rows) at 52.9%, and a die of
2162.40 x 1088.64 um, 2,354,075 um2 with width over height 1.9863, 2.1% above 4.0's 2,305,250 um2 and under the locked
2,572,300 um2.

=======  ==========  ==========================================================  ==========================================
layout   commit      change                                                      result
=======  ==========  ==========================================================  ==========================================
1        a6bd465     the plan's first floorplan: new west pins, the TopMetal1    setup +0.418 ns (flow), hold +0.047 ns;
                     offset chosen from the tile gaps, 12 x 7 spare grid,        ``u_fore0``'s read +0.689 ns, its half
                     chains in columns stitched again after the last placement   select 240 um from its capture flop;
                                                                                 sign-off in part (``trial50a``): 13 of 13
2        6a48e7d     the upper row's fence also takes the gates between a bank   setup +0.309 ns, hold +0.047 ns, reads
                     and its wrapper's registers                                 +1.198 to +1.626 ns, no router violation;
                                                                                 sign-off in full (``trial50b``)
3        37166c4     the controller asserts that an idle broadcast is all        the same netlist and layout as 2, final
                     zeros (the argument of a mutant's proof, below)             DEF 82f8fdc5452bd988
=======  ==========  ==========================================================  ==========================================

.. image:: images/r38_final.png
   :width: 70%

The upper row's half selects
----------------------------

Synthesis names only the registers after their module, so the fence that holds the upper row's wrappers in the tile
channel held their flops and left their gates free. In layout 1 the two-way mux of ``u_fore0`` bit 19 stood at
(772, 733) um, below the lower tile row, with its capture flop at (795, 888) in the channel, and an ``inv_1`` drove
146 fF to it with a slew of 0.92 ns:

.. code-block:: text

     1    0.010    0.080    5.506    6.720 ^ u_fore0.u_macro/A_DOUT[39]
     2    0.125    0.116    0.165    6.886 ^ max_cap11158/X (sg13g2_buf_8)
     1    0.004    0.188    0.154    7.089 v _55447_/Y (sg13g2_a22oi_1)
     1    0.146    0.915    0.767    7.857 ^ _55448_/Y (sg13g2_inv_1)
                                     0.689   slack (MET)

The ``A_DOUT`` nets now also feed the compare's XOR gates, whose registers are fenced, and the free gates between
them were pulled away from the channel. The keep-out script now adds to the fence every gate on the nets from a bank's
``A_DOUT`` up to the first register and, back from its BIST pins, every gate that drives nothing else. 519 cells are
fenced against 194. In layout 2 the tile reads keep +1.327 to +1.626 ns (4.0: +1.726 to +1.877), the upper row's
compares +1.007 and +1.202 ns.

The worst path of layout 2 is a look bank's compare, ``u_look0`` ``A_DOUT[63]`` to ``mismatch[7]`` at +0.309 ns: the
last ``nand4_1`` of the OR tree drives 68 fF to its mismatch flop with a slew of 1.24 ns (1.10 ns of delay). The
look banks are not fenced, and the repair does not size up a path that meets its clock. The plan's budget left about
0.6 ns for wire and skew on this path, and 0.31 ns of it remain. The function's worst endpoint is next, the
multilook's strip sum ``strip_i[34]`` at +0.346 ns (3.0's worst path class), then the interferogram's
``power_pair[31]`` at +0.481 ns; 4.0's phase engine path (+0.493 ns there) is no longer among the first five. The look
row's multilook stands above the look banks, whose compares and their fan-out now share that area.

Grid
----

The TopMetal1 offset is chosen by ``flow/pdn.tcl`` from the banks' grid edges: the straps keep 2.18 um clear of every
bank grid's edge, and each tile row's gap holds one strap of each net. Offset 27.2 um was chosen (13.6 um in 4.0). The
grid builder's log has no PDN-0110 (three in 4.0, at the fore banks' east edge), and every TopMetal1 shape of the
supplies is a strap of the script, on the pitch and the core's height (4.0 had one more ``VDD`` shape in the gap at
x = 1069.68 um). The floorplan check now holds both, from the layout and the grid builder's log. Sign-off's drop is
0.102% on ``VDD`` (trial50b), as in 4.0.

The flow's own drop report, with the timer's default activity, reads 3.84% on ``VDD`` against 1.77% for 4.0, at 150 mW
against 119 mW, worst at (1619, 503) um in the interferogram, halfway between two ``VDD`` straps on both layers. That
figure is not the limit's: sign-off takes the workload's activity (65.6 mW in all) and its sources, and reads 0.102%.
The rise follows the default activity that the report gives the BIST pins and the new logic; it was not traced further.

Scan order
----------

The chains now run up and down columns as wide as ten rows, and are stitched again after the last global placement,
since the timing-driven placement after the first stitching moved some flops by up to 700 um (a hop of 749.8 um in
chain 5 before the second stitching). The chains' output buffers are kept as built, so that the second stitching finds
them. On the final netlist (``make scan-chains``), the longest hop between two flops of a chain is 416.2 um in a
straight line (chain 2), against 1,846 um in 4.0 across the upper tile row; a tile row is 1,629 um wide. Following the
wire through the repair's buffers, one hop of chain 3 runs 1,701 um: the first flop's ``Q`` net is buffered toward its
functional loads, and the next flop's scan input hangs on a far buffer, 261 um from it in a straight line. The port
nets are longer: chain 6 ends 2,559 um from ``scan_out[6]`` on the west edge, since a chain covers a slab of columns
and the ports sit together on the west edge.

Spare cells
-----------

The 12 x 7 grid gives 84 clusters; the farthest standard cell (``_53433_``) stands 167.1 um from cluster 71, 32.9 um
inside the rule of 200 um (4.0: 66 clusters, 195.5 um).

Sign-off of layout 2
--------------------

``trial50b`` ran the whole configuration:

.. code-block:: text

   FAIL  lock         1 of 2 items passed
           fail files: 2 of 5 locked files are missing or changed: tb/scan_shift_tb.sv, tb/xcheck_tb.sv
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 967 s
   FAIL  faults       17 of 18 items passed, 348 s
           fail input_diode_removed: the command exited with 2 and did not print 'Input antenna check: FAIL, 1 of 85 inputs without a diode, first: ring_load'
   SIGNOFF FAIL ati_engine_130_mbist (not signed off): 29 passed; failed: lock, faults, record

The two own benches had been given the new pins in place, but they are locked, so they went back and a patch of the
copy (``eco/checks_bench.patch``) gives the pins to their copies. The diode fault expects 86 inputs now. ``record``
had no rows yet. Every other check passed: setup +0.309 and hold +0.047 ns, drop 0.102%, clock skew 0.224 ns, DRC with
the kit's extra rules and LVS clean.

The kit's extra rules ran in six parts beside the main deck. The DRC took 20.7 minutes of wall time from 07:36 to
07:57, the longest extra part 18 minutes, against 7, 3 and 2 minutes for the main deck's back end, front end and wells.

Its mutant draw put five mutants into the memory test. Four were caught (by the bench's runs ``workload`` and
``target,then=mbist_traffic``), and one survived: ``mbist_bank``'s clock gate with its ``port_active`` term stuck at
1, which keeps the gate open. A proof in the project's mutant flow (``mutant-proofs``,
``mbist_bank_gate_open``) shows that it changes no output of ``mbist_bank``, given the controller's rule that every
field of the broadcast is zero while ``active`` is low. Without that rule the proof finds a difference on
``bist_address``, and the controller now asserts the rule (``idle_broadcast_zero``) in every bench run. The control
draw's survivor is ``seq_bubble``, argued since 2.0.

Scan capture
------------

The capture proof (``make scan-capture``) took 17 s: the final netlist equals the RTL with ``test_mode`` high and
``scan_en`` low, at the outputs and the macros' pins. Its first failing case, two capture flops of ``u_aft0`` with
their ``D`` inputs exchanged, was found different in 4.0 but left the proof without an answer after 76 s here
(``INCONCLUSIVE (exit 2)``), which the target takes as a failure of the check and not as the expected verdict. The case
now exchanges two flops of ``u_fore0``'s BIST port register, and the proof finds the difference at
``u_fore0.u_macro.A_BIST_ADDR[6]`` in 23 s.

Tile bank power of 4.0, traced
------------------------------

Each tile bank is one SRAM macro behind its wrapper. In both releases the bank is written for a whole tile and read
for the next, so in the workload ``A_WEN`` and ``A_REN`` are each high about half the time and ``A_MEN`` 98.8 to
99.8%. Every internal power table of both macros in the kit's typical Liberty is a scalar, so the slew and load at a
pin change no energy. The clock carries its energy on the rising edge, in eight states of ``A_MEN``, ``A_WEN`` and
``A_REN``:

======================================  ============  ============
``A_CLK`` state, energy per edge (pJ)   512 x 32      256 x 64
======================================  ============  ============
write (``A_MEN & A_WEN & !A_REN``)      42.32         63.44
read (``A_MEN & !A_WEN & A_REN``)       36.01         49.63
write and read                          47.61         72.56
``A_MEN`` low, ``A_WEN`` or ``A_REN``   0.32 to 1.22  0.31 to 1.94
``A_MEN`` low or no access              0             0
======================================  ============  ============

A data or mask pin costs 0.2346 pJ a rise and 0.0988 pJ a fall in the 256 x 64 macro against 0.1133 and 0.0512 pJ,
and about the same with ``A_MEN`` low. No condition names ``A_BIST_EN`` or ``A_DLY``, which carry no energy, the
outputs carry none inside the macro, and the leakage is 198 nW in both macros, without states.

Two things set the measured figures apart from the plan's reckoning. The timer weighs each condition by the
product of its pins' duties, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent, so write, read and the write
and read state each get about a quarter of the clock edges. The wrapper never reads and writes together (in every
bank the time ``A_MEN`` is high equals that of ``A_WEN`` plus ``A_REN`` to the picosecond). And the data inputs
toggle in every cycle, not only on writes, because the two fore banks share the loader's fore write data and the
two aft banks its aft write data. Each pin toggles 0.50 times a cycle (3,091 times in 6,155 cycles), and in 4.0
each bit drives two pins at about twice the energy, so the data pins take 4.05 times 3.0's power.

``scripts/macro_power_trace.py`` computes the table below from the two Liberty files and the pin activity of the
workload, and reproduces the instance power of every bank to 0.003%. The activity is the same in both releases.
The 4.0 figures come from the layout and workload activity of r36, the 3.0 figures from 3.0's layout built again
from d554df5 with its own power check. For 3.0 the first run names the files of that build.

.. code-block:: text

   python3 scripts/macro_power_trace.py \
     --run 3.0 WORKLOAD_PINS_SAIF_3_0 WORKLOAD_INSTANCES_3_0 \
     --run 4.0 build/checks/power/workload.pins.saif build/checks/power/workload.instances.txt \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

=========================================  ========  ========  ======
mW per tile bank, mean of four             3.0       4.0       points
=========================================  ========  ========  ======
clock, write                               1.378     2.066     16.3
clock, read                                1.155     1.592     10.3
clock, write and read                      1.521     2.318     18.8
clock, ``A_MEN`` low                       0.0004    0.0006    0.0
data inputs (``A_DIN``)                    0.171     0.694     12.4
mask inputs (``A_BM``)                     0         0.005     0.1
address                                    0.002     0.002     0.0
``A_MEN``, ``A_WEN``, ``A_REN``            0.0001    0.0001    0.0
outputs' load (timer's switching power)    0.005     0.011     0.1
leakage                                    0.0002    0.0002    0.0
sum                                        4.233     6.688     58.0
instance power list                        4.233     6.689     58.0
with the wrapper's states instead          5.243     8.025
=========================================  ========  ========  ======

The points are the change of each row over 3.0's bank power. So all of the 58% is traced to pins and states of the
Liberty. The record gave 44 points to the clock energies and about 4 to the data pins. The data inputs take 12.4
points, about 8 more, because they toggle in every cycle. The clock takes 45.4, about 1.4 more. The ratio of write
and read alone (1.444) gives 42.5 points, since the clock is 95.8% of 3.0's bank power, and the write and read
state that the timer counts, at 1.524 times 3.0's energy, adds 2.9. The mask toggles (24 per pin, twice a tile) and
the outputs' load add 0.3.

We checked the timer's rule on both saved layouts with the same activity. With ``A_MEN``, ``A_WEN`` and
``A_REN`` held in one state a bank takes exactly that state's energy at 130.04 MHz (8.249 mW for a write in 4.0,
63.44 pJ), and at duties of 1, 0.5 and 0.5 exactly a quarter of the three access energies. Taking the activity
off one pin group at a time removed the same powers as the table (``A_DIN`` 0.694 and 0.171 mW, ``A_BM`` 0.005 mW,
the outputs' load 0.011 and 0.005 mW).

With the wrapper's states the same energies and activity give 8.02 mW a bank in 4.0 and 5.24 mW in 3.0, 53% more.
The timer's rule therefore under-counts the four tile banks by about 5.3 mW in 4.0 (32.1 against 26.75 mW) and by
4.0 mW in 3.0. Sign-off's macro power of 27.08 mW rests on the same rule, since its instance table gives the same
bank figures within 0.02%.

Not done: the wrapper's states are taken from the RTL (``A_MEN`` is ``A_WEN`` or ``A_REN``) and from time shares,
not sampled at the clock edge. The outputs' load is the timer's figure from the parasitics, not recomputed. The
look banks, whose clock the timer weighs by the same rule, and the quarter and idle loads were not traced. Holding
``A_DIN`` still while a bank is not written would save about half of the data pins' power, 0.35 mW a bank in 4.0,
but it was not tried.
