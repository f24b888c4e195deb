r11: clean-checkout sign-off of the closure, SIGNOFF PASS
==========================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r11`` from a fresh clone of 5809eb6, with an empty build folder. It holds
the closure's changes: ``scan_en`` timed in the ``shift`` mode, the flow's extraction and timing taken as sign-off
takes them, the hold repair after routing, the crossing entry for the resets in the ``shift`` mode, and the hand-off
set. The layout is the one of r09 and r10, byte for byte in its DEF.

.. image:: images/r11_final.png
   :width: 100%

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 263 s
   PASS  slack        39 of 39 items passed, 265 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1852 s
   PASS  goals        3 of 3 items passed
   figures: synth_cells=46082 die_area_um2=2.5723e+06 core_area_um2=2.5209e+06 cell_area_um2=9.0417e+05
            power_mw=48.327 setup_slack_ns=0.76505 hold_slack_ns=0.116 timed_endpoints=36706
   SIGNOFF PASS ati_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die is 2,572,293 um2 against the goal of at most 2,572,300 um2. With ``--record`` the run wrote its figures to
``runs/signoff.csv``, which is committed with this record.

Flow against sign-off
---------------------

Worst slack in ns from the flow's last report (``6_timing.rpt``) and from sign-off, each mode at each corner. The
``shift`` mode's worst setup-side check is the recovery of the resampler's read index, which sign-off counts with
setup.

=======  ======  ===========  ===============  ==========  ==============
mode     corner  setup, flow  setup, sign-off  hold, flow  hold, sign-off
=======  ======  ===========  ===============  ==========  ==============
func     slow    0.7651       0.76505          0.3686      0.36865
func     fast    3.7170       3.71698          0.1160      0.11600
shift    slow    3.4472       3.44724          0.3686      0.36863
shift    fast    6.4636       6.46359          0.1160      0.11600
=======  ======  ===========  ===============  ==========  ==============

Before the change, on the r07 layout, the flow reported 0.81 ns of setup and 0.100 ns of hold against sign-off's
0.765 and 0.063 ns (r09).

Own checks in the same run
--------------------------

.. code-block:: text

   gating_share: PASS, 98.51% of flops are gated (at least 92.0%)
   FIGURE power_full_stdcell_mw 27.253
   FIGURE power_quarter_pct_of_full 27.4
   FIGURE power_idle_pct_of_full 4.0
   FIGURE xcheck_unknown_cycles 0              (RTL and final netlist, 5,557 cycles each)
   FIGURE scan_mismatches 0                    (8 chains, longest 980 flops)
   sim-verilator: 12 of 12 bench runs pass, with the queue index checked in each
   pin order: pass, 135 stream pins on the south edge in the order of flow/dma_pin_order.txt
   Antenna check: pass on ati_engine.lef, 161 signal pins with the areas of their nets
   handoff-sdc-read: pass on 8 constraint files
   handoff-sdc-read-bad, lef-antenna-bad: failed as they must

The bench list ran with the check of the resampler queue's read indices in every entry, from 8,713 cycles
(``workload``) to 110,053 cycles (``updates`` with ``cfg_window``). The whole run took 50 minutes on 15 cores.

What was not checked
--------------------

The corner parasitics are the scaled nominal extraction, as in every run. Power comes from zero-delay activity.
Scan capture is not simulated. The queue-index check runs in the project's own simulator runs of the bench list,
not inside the sign-off command's bench.
