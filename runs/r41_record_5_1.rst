r41: record run of release 5.1
==============================

``make signoff SIGNOFF_FLAGS=--record RUN=r41`` on a fresh clone of 79996ac in ``/work/r41`` synthesized the patched
RTL with the mended reset crossings, laid out 5.0's floorplan to GDS, wrote the views, ran the whole sign-off on
``signoff/ati_engine_130_reset.toml`` and then the project's own checks and the hand-off folder. Sign-off passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    13 of 13 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 1657 s
   PASS  faults       23 of 23 items passed, 430 s
   SIGNOFF PASS ati_engine_130_reset: 31 passed; not applicable: frozen, levels, record

Every own check passed in the same run. The 27 figures went into ``runs/signoff.csv`` as the record of
``ati_engine_130_reset`` (b644ac7). The final DEF (sha256 e0bbd91d304e4c91...) is byte for byte that of the first
layout of the change in the working tree and of the trial below.

The cause and the mend
----------------------

In 5.0 the ring's reset cleared ``u_ring_up_sync`` at once, and ``ring_up`` fed ``take`` without a register, so a
ring reset inside the setup window of the core's take edge could open the staged set's clock gate with a runt and
leave some of the 47 staged flops on the old set. The core reset likewise cleared both stages of the ring's
synchronizers of core signals and the acknowledge copy, which reach ``accept``. The configuration hid both behind a
reset entry with no ``to``. The mend (2e683ce) gives ``ring_up`` a synchronizer of the ring's reset level on ``clk``,
sends the request through four stages, and lets the core reset clear only the first stage of the ring's
synchronizers (``sync_cleared``). The configuration's reset entry now names those four first stages as its only
targets.

The same crossing check run on 5.0's final DEF (r39's, sha256 82f8fdc5...) and on 5.1's:

.. code-block:: text

   5.0: FAIL  crossings    10 of 13 items passed
          fail unlisted/func: 10 crossings with no [[crossing]] entry: u_core_reset.stage[1] (clk) to
          u_config_ring.u_status_sync.q[3] (ring_clk), u_ring_reset.stage[1] (ring_clk) to
          u_config_ring.u_ring_up_sync.q (clk)
          fail synchroniser/u_config_ring.request: ... stage 2 of 4 (u_config_ring.u_request_sync.q) must feed one
          flip-flop of its own clock and nothing else
   5.1: PASS  crossings    13 of 13 items passed
          reset/u_core_reset.stage[1] | 7 crossings
          synchroniser/u_ring_reset.stage[1] | 1 crossings
          synchroniser/u_config_ring.request | 1 crossings

The bench's new run (``test=resets,then=ring_reset``) drops ``ring_rst_n`` at 33 points a quarter clock apart over
the take of a load that changes every field. On the 5.1 RTL it keeps the old set up to 2.6 cycles after the load edge
and takes the new one from 2.9, and the status and the strips agree at every point. Its two failing cases, a taken
set whose CFAR multiple is lost and a staged gate that also needs the raw ring reset, were caught in ``faults``. On
5.0's patched RTL with this bench (the simulator, in the working tree after r41) the run passes too, with the same
boundary between steps 10 and 11, since in a simulation without delays a reset never falls inside a setup window,
and 5.0's ``ring_up`` falls at once where 5.1's request arrives two cycles later. So the crossing check is the test
that tells the two designs apart.

The trial at 2e683ce
--------------------

Before the bench, views and tables were in, a trial ``make signoff RUN=pre`` on a clone of 2e683ce built the same
layout and stopped on three things, each fixed before r41:

* ``rebuilt``: the input antenna, spare cell and input hold tables of the new layout were not yet committed (227769a).
* ``faults``: ``clip_clear_wins`` could not build, because the clip order unit bench lacked the new unit (023cf23).
* The own check of the abstract's antenna areas failed on ``scan_in[1]``: the abstract gives the gate area layer by
  layer, cumulatively (0.1807 um2 on Metal4, 0.2899 on Metal5), and the check summed the entries. It now takes the
  largest, which is the net's, and its failing case picks a pin whose areas it can fill back (4210e0b, 79996ac).

CI's ``check-unit-sizes`` then found the plan's unit table stale, and it was written again (d12602a).

Figures beside release 5.0
--------------------------

=============================================  ===============================  ===============================
figure                                         release 5.1 (r41)                release 5.0 (r39)
=============================================  ===============================  ===============================
die (um), width over height                    2162.40 x 1088.64, 1.9863        same
``synth_cells``, flops on the chains           35,316, 5,904                    35,300, 5,902
standard-cell area (um2)                       743,902                          748,709
routed wire length                             2.310 m                          2.337 m
setup, slow                                    +0.390 ns (``u_tail``,           +0.309 ns (``u_look0``'s BIST
                                               ``second_x[23]``)                compare)
BIST compares, slow                            at least +0.617 ns               at least +0.309 ns
hold, fast                                     +0.062 ns                        +0.047 ns
least input hold, views' setting               +0.0623 ns (``s_axis_tdata[4]``) +0.0892 ns (``scan_in[7]``)
``clk`` mean arrival, slow / typ / fast        2.035 / 1.279 / 0.841 ns         1.689 / 1.083 / 0.735 ns
``clk`` port skew, slow; ``clock_skew_ns``     0.127 ns; 0.346 ns               0.045 ns; 0.203 ns
sign-off power, macros                         65.06 mW, 27.15 mW               65.82 mW, 27.14 mW
standard cells full, quarter, idle (own)       31.877 mW, 27.6%, 4.3%           32.639 mW, 27.8%, 4.4%
flops behind a clock gate                      96.68%                           96.71%
static drop ``VDD`` / ``VSS``                  0.078% / 0.128%                  0.099% / 0.126%
longest straight hop between chain flops       326 um                           416 um
spares, farthest cell                          84 clusters, 166.8 um            84 clusters, 167.1 um
input antenna margin, least                    4.1% (``s_axis_tdata[62]``)      6.5% (``s_axis_tdata[53]``)
mutants, control mutants                       29 of 30, 20 of 20               29 of 30, 19 of 20
DRC with the extra rules, LVS                  clean (862 rules), clean         clean, clean
=============================================  ===============================  ===============================

The four added flops move every placement a little, so the whole layout differs, and the figures move as a new
layout's do. Setup gained 81 ps because the worst path of 5.0, a look bank's compare, came out shorter. The tree came
out with a longer insertion delay, 0.35 ns more at the slow corner, and with fewer buffers' power; its cause was not
traced in this run. The block's port budgets count from the mean arrival, so sign-off's timing holds either way, but a
chip tree must be balanced to the new figures. The input hold margin fell with the longer tree and stays above the
0.03 ns that ``input-hold`` demands.

The one surviving mutant is ``mbist_bank``'s clock gate held open, as in 5.0, proved equivalent by
``mutant-proofs``. Three mutants of the draw lie in the mended logic (a sticky flag, ``u_core_ready_sync.q`` and
``u_ring_up_sync.meta`` inverted), and the workload run caught each.

What was not checked
--------------------

No simulation of the project has delays, so neither the bench nor the gate-level runs put a reset inside a flop's
setup window; that the mend takes a set whole rests on the crossing check's structure and on the register counts
derived in the plan (section Reset crossings of release 5.1). A ring clock slower than 40 ns was not simulated; the
plan derives that a load accepted between the core reset's fall and the ring's ``core_reset`` can then be taken,
whole.

Memory test run
---------------

``signoff run signoff/ati_engine_130_reset.toml -D load=mbist --only power,ir`` on r41's build (folder
``build/signoff/mbist_power``), with the activity of the bench's clean run of the test:

.. code-block:: text

   power total | 47.08 mW on the run test=idle,then=mbist, mode func, corner typ_1p20V_25C
   ir drop/VDD | 0.057417 % (at most 3), 0.689 mV
   ir drop/VSS | 0.10042 % (at most 3), 1.2 mV

The macros take 41.62 mW of it, 2.69 uJ over the run's 57.16 us, against 47.30 mW and a drop of 0.077% on ``VSS`` on 5.0's layout
(r39).

.. image:: images/r41_final.png
   :width: 70%
