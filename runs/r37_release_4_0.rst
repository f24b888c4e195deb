r37: release run of release 4.0
===============================

``make signoff SIGNOFF_FLAGS=--release RUN=r37`` on a fresh clone of the release commit 10cd87d synthesized the
patched RTL with the tile bank patch, laid out the 2:1 floorplan to GDS, wrote the views, ran the whole sign-off on
``signoff/ati_engine_130_256x64.toml`` with the release bars and then the project's own checks and the hand-off
folder. It took 35.5 minutes on 15 cores, with a CI run of a later commit beside it for eight of them. Sign-off passed
every check, and the record check passed its 26 items, with each of the 24 recorded figures within 2% of r36's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  faults       18 of 18 items passed, 200 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ati_engine_130_256x64: 32 passed; not applicable: frozen, levels

The final DEF equals r36's and r35's last layout byte for byte (sha256 3980546178...), so every figure of the record
of r36 holds for this run: setup +0.493 ns and hold +0.078 ns, tile reads at least +1.726 ns, 2.191 m of wire, a mean
``clk`` arrival of 1.873 ns at the slow and 0.803 ns at the fast corner, 0.102% of static drop, and 38.99 mW of
standard-cell and 27.08 mW of macro power by sign-off's count. The own checks passed in the same run:

.. code-block:: text

   FIGURE scan_mismatches 0
   FIGURE power_full_stdcell_mw 32.977
   FIGURE power_quarter_pct_of_full 28.0
   FIGURE power_idle_pct_of_full 4.5
   FIGURE gated_flop_pct 96.93
   spares: pass on /work/r37/build/flow/final.def
   Input hold: PASS, 79 timed inputs at or above 0.030 ns, worst scan_in[7] +0.0975 ns at u_ring_reset.stage[0]$_DFF_PN0_/SCD

The six failing cases of the own checks failed as they must, among them ``input-hold-bad`` and ``spare-check-bad``,
whose ``FAIL`` lines stand in the log. The hand-off folder holds 23 files, and its generated README names r37 at
10cd87d. Its fast Liberty view was written in a session of its own and carries the fast corner's delays
(``m_axis_tdata[0]`` from 1.01 ns, against 2.38 ns in the slow view).

.. image:: images/r37_final.png
   :width: 70%

What sign-off left out or estimated
-----------------------------------

The release bars add one note to those of the record run, which its record quotes with what covers each (r36,
section What sign-off left out or estimated):

.. code-block:: text

   drc: the kit's extra rules were not run: this is a release of over 10,000 cells

Nothing of the project covers the kit's extra rules or its density rules on this layout. The other notes are those of
r36: the ``rtl`` check's 585 of 18,845 compare points that rest on random cycles (the same count in r35's trial, r36
and this run; the count is the check's random draw and moved between 467 and 584 on 3.0's layout), the comparisons
with scan held off, the scan paths that the crossing search skips, the structure-only crossings, the router checker's
skipped enclosure rules, zero-delay activity, the static drop with ideal supplies, the banks as black boxes in DRC and
LVS, the scaled corner parasitics and the resets timed by ``set_max_delay`` alone. No mutant was set aside by rule.
