r22: record run of release 1.2, SIGNOFF PASS on the ECO's configuration
=======================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r22`` from a fresh clone of 890b89c, with an empty build folder, on 15
cores. The flow built the routed layout of release 1.1 first: its DEF (``build/flow/final.def``) equals r18's byte
for byte. The ECO stage then ran on it and gave the layout below, with a DEF equal to the last layout of r21. From
the start of the flow to the verdict took 36 minutes. Sign-off passed with 32 checks, among them ``frozen``,
``faults`` (ten entries) and ``rebuilt`` (six committed views), and the run renewed the record in ``runs/signoff.csv``
under the name ``ati_engine_eco``; the rows of 1.1 under ``ati_engine`` stay.

.. image:: images/r22_final.png
   :width: 100%

The spare clusters and their reach are drawn in ``images/r22_spares.svg`` (``make spare-map``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  frozen       8 of 8 items passed, 166 s
   PASS  placement    3 of 3 items passed, 169 s
   PASS  crossings    10 of 10 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  electrical   19 of 19 items passed, 355 s
   PASS  corners      12 of 12 items passed, 355 s
   PASS  slack        39 of 39 items passed, 355 s
   PASS  bench        16 of 16 items passed, 398 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  constrained  19 of 19 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 463 s
   PASS  sdc          21 of 21 items passed, 463 s
   PASS  exceptions   3 of 3 items passed, 463 s
   PASS  macros       11 of 11 items passed, 582 s
   PASS  lvs          11 of 11 items passed, 585 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  ir           2 of 2 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  rtl          7 of 7 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       10 of 10 items passed, 197 s
   SIGNOFF PASS ati_engine_eco: 32 passed; not applicable: levels, record
           note: cells_added = 797, with no bound
           note: cells_resized = 1147, with no bound
           note: nets_rerouted = 2758, with no bound
   frozen: ports, pins, pin_order, outline, clock_tree, placement and logic with 0 changes; the 57 spare flops
           are the changes that the exception for spare_* allows in clock_tree and logic

Sign-off counts the 57 spare flops apart from ``cells_added``; with them the ECO added 854 cells: 798 spare cells and
56 delay cells.

=========================================  ==============================  ==============  ==============
figure                                     specification or job            r22             r18 (1.1)
=========================================  ==============================  ==============  ==============
setup, worst, slow                         ECO floor 0.25 ns               +0.269 ns       +0.360 ns
hold, worst, fast                          repair margin 0.03 ns           +0.048 ns       +0.035 ns
hold of the inputs, views' setting, fast   0.03 ns (this release)          +0.048 ns       +0.0016 ns
clk mean arrival, slow / fast              as 1.1                          1.834 / 0.794   1.835 / 0.794
static IR drop                             3% per rail                     0.083%          0.082%
die                                        2087.04 x 1050.84 um            same            same
cells at synthesis                         38,000 at most                  33,833          33,833
placed cells (sign-off)                                                    40,581          39,727
throughput, latency                        998 pairs per kcycle, 34        998, 28         998, 28
standard-cell power, full load             27.25 mW (release 1.0)          27.628 mW       27.692 mW
DRC, LVS                                   clean                           clean           clean
=========================================  ==============================  ==============  ==============

The flow's last timing equals sign-off's to 0.1 ps in both modes at both corners (setup +0.2689 against +0.268902 at
the slow corner, hold +0.0480 against +0.048021 at the fast corner).

Own checks
----------

The own checks of ``make signoff`` stopped on the scan check: its script counted every flop with a scan data pin,
the 57 spare flops included, against the chains (5,632 against 5,575). The spare flops are on no chain by design
(design plan, section ECO of release 1.2), so the script now counts them apart (885b9ef). That commit changes no input
of the flow or of sign-off, so the own checks were run again on the same build, with ``make -k`` and the list of
``make signoff``, after pulling it into the clone. All passed:

.. code-block:: text

   xcheck: pass
   xcheck-netlist: pass (0 of 5,557 cycles with an unknown control output)
   scan-shift: pass, chains 778 x 6, 777, 130 (5,575 scan flops and 57 spare flops), 0 mismatches
   power: pass, full 27.628 mW, quarter 7.567 mW (27.4%), idle 1.075 mW (3.9%) of standard cells
   gating_share: PASS, 97.14% of flops are gated (at least 92.0%)
   sim-verilator, sim-assert: 12 of 12 runs pass, in one build with the RTL's assertions on
   handoff-sdc-read: pass on 8 constraint files; handoff-sdc-read-bad: failed as it must
   pin order: pass, 135 stream pins on the south edge in the DMA's order, 10.080 to 331.680 um
   lef-antenna-bad: failed as it must, and the filled copy equals the hand-off abstract
   input-antenna: pass; input-antenna-bad: failed as it must (ring_load without its diode)
   Input hold: PASS, 79 timed inputs at or above 0.030 ns, worst s_axis_tdata[35] +0.0480 ns
   input-hold-bad: failed as it must (23 of 79 inputs under 0.030 ns on the layout of 1.1)
   spares: 57 clusters (57 full), 798 spare cells; farthest cell clk_diode at 185.2 um from cluster 33; pass
   spare-check-bad: failed as it must; spare-map: 57 clusters in build/spares/spare_map.svg; spare-map-bad: failed

Compared with 1.1
-----------------

* Setup went from +0.360 to +0.269 ns. The power recovery took paths down to its aim and setup repair brought the
  few it overshot back, so the worst path moved from the phase engine to an interferogram product register.
* Hold at the fast corner went from +0.035 to +0.048 ns. The worst was the skid register's input path, which the
  delay cells lifted, and is now an internal path of the tail.
* The clock network's power rose by 0.006 mW: the router moved short pieces of 12 clock leaf nets beside new cells.
  The recovery saved 0.071 mW in the logic and the registers' inputs.
* Nothing was left unchecked that 1.1 checked. The release run follows from the commit that records this run.
