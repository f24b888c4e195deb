r30: record run of release 2.1
==============================

``make signoff SIGNOFF_FLAGS=--record RUN=r30`` from a clean checkout of d17621e rebuilt the layout of release 2.0,
the ECO on it, the patched copy and its synthesis, signed off ``signoff/ati_engine_130_eco.toml`` and ran the own
checks and the hand-off, in 61 minutes on 15 cores. Its 23 figures went into ``runs/signoff.csv`` under
``ati_engine_130_eco``. The final DEF of 2.0 equals r28's byte for byte, and the ECO's DEF equals the final trial's
of r29.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      4 of 7 items passed, 0 s
           fail doc/pins.rst: differs from build/pins/ati_engine_pins.rst
           fail doc/spare_cells.rst: differs from build/spares/spare_cells.rst
           fail doc/input_hold.rst: differs from build/handoff_checks/input_hold/input_hold.rst
   PASS  frozen       10 of 10 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  crossings    11 of 11 items passed, 277 s
   PASS  slack        39 of 39 items passed, 411 s
   PASS  bench        16 of 16 items passed, 550 s
   PASS  gatesim      24 of 24 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  goals        9 of 9 items passed, 0 s
   FAIL  faults       15 of 16 items passed, 832 s
           fail cfg_window_late: no item of bench:run/test=updates,then=cfg_window went from pass to fail
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ati_engine_130_eco (not signed off): 30 passed; failed: rebuilt, faults; not applicable: levels, record

Two checks failed, neither on the design:

* ``rebuilt``: three committed views still came from the first ECO trial or from 2.0 (their source line names
  ``build/flow/final.def``). They were written again from the final trial's layout and committed after this run.
* ``faults``: ``cfg_window_late`` patches ``rtl/config_ring.sv``, but the bench of 2.1 runs on the patched copy under
  ``build/eco/src``, which the fault's copy of the project did not make again, so the bench never saw the fault.
  The entry now builds the copy with ``make eco-sources`` (the ECO's RTL patch still applies over the fault's). The
  other 15 faults failed as they must, among them ``release_20_netlist``: the patched bench at gate level on the
  netlist of release 2.0 fails ``saturate,then=clipped``.

Every own check passed: the four-state check on the RTL and on the ECO netlist (0 unknown cycles), scan shift
through the unchanged chains (794 x 7 and 130, 0 mismatches; the 54 free spare flops and the ECO's three are on no
chain), power at three loads on the patched bench, gating, the bench list with the RTL's assertions on, the
hand-off constraints read alone, the abstract's antenna areas, a diode on every input, the input hold and the spare
checks, each with its failing case.

============================================  ==================  ==================
figure                                        release 2.0 (r28)   release 2.1 (r30)
============================================  ==================  ==================
setup, slow (sign-off)                        +0.529 ns           +0.530 ns
hold, fast (sign-off)                         +0.078 ns           +0.078 ns
least input hold, views' setting              +0.0953 ns          +0.0877 ns
``clk`` mean arrival, slow / fast             1.750 / 0.739 ns    1.750 / 0.739 ns
standard-cell power, full load                31.06 mW            31.07 mW
quarter load / idle, share of full            27.1% / 3.5%        27.1% / 3.5%
flops behind clock gates                      97.20%              97.20%
static IR drop                                0.103%              0.103%
cells added, removed, moved, resized          \-                  0, 0, 0, 0
nets routed again                             \-                  28
farthest cell from a full spare cluster       180.5 um            349.7 um
``synth_cells`` (``files.synth``)             34,005              33,804
============================================  ==================  ==================

``synth_cells`` of 2.1 counts the patched RTL synthesized afresh, which is only the reference that ``equiv``
compares with; the layout keeps the 34,005 cells of 2.0 and its ten spare cells. Sign-off's mutant run on the
patched RTL caught 50 of 53 mutants; the other three were proved equivalent or set aside by sign-off itself,
among them the tile reader's ``seq_bubble`` without reset (runs index, section Mutant survivors of release 2.0).

.. image:: images/r30_final.png
   :width: 100%

