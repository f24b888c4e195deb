r34: release run of release 3.0
===============================

``make signoff SIGNOFF_FLAGS=--release RUN=r34`` on a fresh clone of the release commit d554df5 synthesized the
patched RTL, laid out the square derivative to GDS, wrote the views, ran the whole sign-off on
``signoff/ati_engine_130_square.toml`` with the release bars and then the project's own checks and the hand-off
folder. It took 33.5 minutes on 15 cores, with a CI run of a later commit beside it. Sign-off passed every check, and
the record check passed its 26 items, with each of the 24 recorded figures within 2% of r33's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 176 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ati_engine_130_square: 32 passed; not applicable: frozen, levels

The final DEF equals r33's byte for byte, so every figure of the record of r33 holds for this run: setup +0.410 ns
and hold +0.063 ns, 2.262 m of wire, a mean ``clk`` arrival of 1.847 ns at the slow and 0.783 ns at the fast corner,
0.115% of static drop and 38.90 mW of standard-cell power by sign-off's count. The own checks passed in the same run:

.. code-block:: text

   FIGURE scan_mismatches 0
   FIGURE power_full_stdcell_mw 32.891
   FIGURE power_quarter_pct_of_full 27.3
   FIGURE power_idle_pct_of_full 4.0
   FIGURE gated_flop_pct 97.10
   spares: pass on /work/r34/build/flow/final.def
   Input hold: PASS, 79 timed inputs at or above 0.030 ns, worst scan_in[7] +0.0950 ns at u_config_ring.holding[1]$_DFF_P_/SCD

The six failing cases of the own checks failed as they must, among them ``input-hold-bad`` and ``spare-check-bad``,
whose ``FAIL`` lines stand in the log. The hand-off folder holds 23 files, and its generated README names r34 at
d554df5.

.. image:: images/r34_final.png
   :width: 70%

What sign-off left out or estimated
-----------------------------------

The release bars add one note to those of the record run, which its record quotes with what covers each (r33,
section What sign-off left out or estimated):

.. code-block:: text

   drc: the kit's extra rules were not run: this is a release of over 10,000 cells

Nothing of the project covers the kit's extra rules or its density rules on this layout. The other notes are those of
r33, word for word: the ``rtl`` check's 584 of 18,329 compare points that rest on random cycles, the mutant set aside
by rule (number 12, ``u_aft0.read_pending`` stuck at 1), the comparisons with scan held off, the scan paths that the
crossing search skips, the structure-only crossings, the router checker's skipped enclosure rules, zero-delay
activity, the static drop with ideal supplies, the banks as black boxes in DRC and LVS, the scaled corner
parasitics and the resets timed by ``set_max_delay`` alone.

The ``rtl`` check's count of compare points on random cycles is not a fixed figure: it moves from run to run with the
check's random draw. A clean-checkout release run of 46c1217, made later as a new user would, gave 467 of 18,329 with
the same verdict, so the range seen on this layout is 467 to 584.
