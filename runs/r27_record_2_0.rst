r27: record run of release 2.0
==============================

``make signoff SIGNOFF_FLAGS=--record RUN=r27`` from a clean checkout of e8fe3eb gave SIGNOFF PASS on
``signoff/ati_engine_130.toml`` and wrote its 23 figures into ``runs/signoff.csv`` under ``ati_engine_130``. The own
checks and the hand-off folder passed in the same run, which took 36 minutes on 15 cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  faults       15 of 15 items passed, 136 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ati_engine_130: 31 passed; not applicable: frozen, levels, record

The synthesized netlist and the final DEF equal r26's byte for byte, and so does the layout picture; the GDS differs
only in its header's date. So every figure of r26 holds for r27: setup +0.529 ns and hold +0.078 ns, 31.06 mW at
full load with 27.1% at quarter load and 3.5% at idle, 97.20% of flops gated, every input at least +0.0953 ns in the
views' setting, the farthest cell 180.5 um from a spare cluster, scan with 0 mismatches, the four-state check with 0
unknown cycles. ``input-hold-bad`` now fails as it must (first on ``ring_shift``), and the spare checks' failing cases
ran after it. ``frozen`` and ``levels`` have nothing to judge, since the configuration freezes nothing and the block
has no hardened partition.

.. image:: images/r27_final.png
   :width: 100%
