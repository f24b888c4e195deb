r42: release run of release 5.1
===============================

``make signoff SIGNOFF_FLAGS=--release RUN=r42`` on a fresh clone of b644ac7 in ``/work/r42``, where sign-off finds
the reference copy of the locked limits, rebuilt release 5.1 from the committed files to GDS, ran the whole sign-off
on ``signoff/ati_engine_130_reset.toml`` with the release bars, then the project's own checks, and wrote the
hand-off folder. Sign-off passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    13 of 13 items passed
   PASS  faults       23 of 23 items passed, 389 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ati_engine_130_reset: 32 passed; not applicable: frozen, levels

The ``record`` check held the run's figures to r41's rows in ``runs/signoff.csv``. The final DEF is byte for byte
that of r41 (sha256 e0bbd91d304e4c91...), so every figure of r41's record holds for the release, and the layout
picture is r41's. Every own check passed in the same run, among them scan capture with its failing case, the chain
description (8 chains, 5,904 flops, 60 that capture across the clocks), input hold (+0.0623 ns), the abstract's
antenna areas, spares and gating (96.68%), and ``handoff_readme`` wrote the folder's README for 23 files. The whole
run took 47 minutes on 15 cores, beside the stand-in DRC below. The hand-off GDS, read with KLayout, has no shape on
TopMetal2.

The kit's extra DRC rules
-------------------------

The ``tool:`` row of ``signoff/pending`` was tried again. Sign-off's ``drc`` in the release run ran the main rules and
noted "the kit's extra rules were not run: this is a release of over 10,000 cells", as in r40, although the
configuration sets ``[decks] extra_rules = true``, so the row stays. The record run r41, which is not a release run,
ran 862 rules with the extra ones on the same layout and found nothing. Sign-off's ``drc`` alone without
``--release`` on r42's own build (``build/signoff/drc_extra``) stands in for the release's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1438 s
   deck | ran 862 KLayout rules

So the release's GDS is clean under the kit's main and extra rules; the check took 24.0 minutes, beside the release
run's own checks. Density was not checked, since the GDS has no fill.
