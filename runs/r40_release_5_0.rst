r40: release run of release 5.0
===============================

``make signoff SIGNOFF_FLAGS=--release RUN=r40`` on a fresh clone of a3372c1 in ``/work/r40``, where sign-off finds
the reference copy of the locked limits, rebuilt release 5.0 from the committed files to GDS, ran the whole sign-off
on ``signoff/ati_engine_130_mbist.toml`` with the release bars, then the project's own checks, and wrote the
hand-off folder, in 46.6 minutes on 15 cores. It exited 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       21 of 21 items passed, 383 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ati_engine_130_mbist: 32 passed; not applicable: frozen, levels

The ``record`` check held the run's figures to r39's rows in ``runs/signoff.csv``. The final DEF is byte for byte
that of r39 and of r38's third layout (sha256 82f8fdc5452bd988...), so every figure of r39's record holds for the
release. Every own check passed in the same run, among them scan capture (``EQUIVALENT``) with its failing case, the
chain description (8 chains, 5,902 flops), input hold (+0.0892 ns), spares, gating (96.71%) and the BIST paths'
report, and ``handoff_readme`` wrote the folder's README for 23 files.

The kit's extra DRC rules
-------------------------

Sign-off's ``drc`` ran 590 rules in the release run and noted "the kit's extra rules were not run: this is a release
of over 10,000 cells", although the configuration sets ``[decks] extra_rules = true``: at ``--release`` the command
leaves them out for a design of this size whatever the configuration says. The record run r39, which is not a
release run, ran 862 rules with the extra ones on the same layout and found nothing, in 20.3 minutes. Sign-off's
``drc`` alone without ``--release`` on r40's own build (``build/signoff/drc_extra``) stands in for the release's; its
result is in section Extra rules on the release build below. The item is listed in ``signoff/pending`` with a reason
that begins with ``tool:``.

.. image:: images/r40_final.png
   :width: 70%

Extra rules on the release build
--------------------------------

``signoff run signoff/ati_engine_130_mbist.toml --only drc`` on r40's build, without ``--release``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1224 s
           ran 862 KLayout rules

So the release's GDS is clean under the kit's main and extra rules; the run took 20.4 minutes of the check's own
time. Density was not checked, since the GDS has no fill.
