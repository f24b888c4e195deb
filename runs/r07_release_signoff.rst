r07: clean-checkout rebuild and full sign-off
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4684f37 with an empty build folder: synthesis, the
layout to GDS, the hand-off views, the whole sign-off command with the run record, then the own checks. The flow took
about 5 minutes and sign-off 66, of which DRC took 65 in parallel with the rest.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3921 s
   SIGNOFF PASS ati_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup_slack_ns 0.765, hold_slack_ns 0.063, power_mw 48.152, ir_drop_pct 0.081, synth_cells 46082
   own checks: gated_flop_pct 98.51; stdcell power full 27.280 mW, quarter 7.463 mW (27.4%), idle 1.090 mW (4.0%);
               xcheck 0 unknown cycles of 5557; scan shift 0 mismatches over chains of 979/980 and 130 flops

The layout came out the same as in r05, so the picture of r05 stands. The figures are recorded in
``runs/signoff.csv``. The bench of commit 9eb6f93 adds tests only; its function checks (bench, coverage, mutants)
passed on their own (30 of 30 mutants caught), and the gate-level runs of that bench were not repeated on this layout.
