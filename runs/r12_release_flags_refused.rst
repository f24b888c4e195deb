r12: release run refused for its flags
======================================

``make signoff SIGNOFF_FLAGS="--record --release" RUN=r12`` from a fresh clone of 2f018f2 built the layout again,
then the sign-off command stopped before any check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so it cannot write that file in the same run. The
record of r11, a run of its own with ``--record``, is already committed. The own checks that had started were
stopped, and the release run was started again with ``--release`` alone (r13). No figure comes from this run.
