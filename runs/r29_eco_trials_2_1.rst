r29: metal-only ECO trials of release 2.1
=========================================

The ECO of release 2.1 (ATI velocity engine: design plan, section Metal-only ECO of release 2.1) ran three times on
the final database of release 2.0, each time from the same ``6_final.odb``, with ``make metal-eco``. A run takes two
minutes: the rewiring and the incremental routing of the touched nets take under a second, and the flow's final
report, GDS merge, extraction and timing the rest. Between the runs, sign-off ran its groups on the ECO layout with
``--only``.

=============================  ================  ================  ================
figure                         release 2.0       first trial       final trial
=============================  ================  ================  ================
``a21oi`` of the set term      \-                cluster 23        cluster 22
nets routed again              \-                27                28
antenna violations             0                 0                 0
worst setup, slow (ns)         +0.529            +0.495            +0.530
tail ``factor[3]``, slow (ns)  +0.771            +0.495            +0.614
worst hold, fast (ns)          +0.078            +0.078            +0.078
cells added, removed, moved    \-                0, 0, 0           0, 0, 0
=============================  ================  ================  ================

The first trial put the set term's ``a21oi`` in cluster 23 with the rest of the flag's logic. Its input hung 212 um of
wire on ``_05818_``, the rounding's select net, which also drives the velocity and factor registers' selects, and
the tail's factor register lost 276 ps and became the block's worst path:

.. code-block:: text

   mode func corner slow
   setup 0.4950 u_tail.factor[3]$_DFF_P_/D

The final trial moved the ``a21oi`` to cluster 22, 85 um from the net. The factor register then keeps +0.614 ns and
the worst path is the phase engine's again, as in 2.0:

.. code-block:: text

   mode func corner slow
   setup 0.5298 u_tail.u_engine.second_x[21]$_DFF_P_/D
   hold 0.2292 u_look1.u_macro/A_DIN[14]
   mode func corner fast
   hold 0.0782 u_look1.u_macro/A_DIN[14]

When the table was first edited for the move, the script stopped because two stated reaches no longer matched the
layout (``spare_23_6 reaches 196.86 um, the table gives 16 um``), which is the table's own check seen failing.

Sign-off on the ECO layout
--------------------------

These partial runs used ``signoff/ati_engine_130_eco.toml`` on the first trial's layout, and ``bench`` on the patched
copy:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 512 s
   FAIL  crossings    9 of 11 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config_ring.holding[47] (ring_clk) to spare_23_0 (clk)
   ERROR frozen       0 of 1 items passed
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   PASS  slack        39 of 39 items passed
   PASS  bench        16 of 16 items passed, 128 s

The clear bit of the holding register now reaches the flag, so the ECO's configuration adds the flag to that
qualified crossing. The router writes a newer database than the timer that sign-off runs can read, so ``[frozen]``
starts from the final DEF of 2.0 instead, which is r28's byte for byte. Both checks then passed:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  frozen       10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

``placement``, ``grid``, ``antenna``, ``macros``, ``lvs``, ``routing`` and ``power`` passed in a layout run that
overlapped the second and third ECO runs, so it counts only as a trial. The release run repeats every check on the
final trial's layout.

The masks that the final trial changed, from ``make eco-masks``: Metal1 to Metal5 and Via1 to Via4, on the 28 nets
that it routed again; no component and no supply wire changed (the generated table Masks changed by the ECO).

.. image:: images/r29_eco_nets.png
   :width: 100%

The picture shows the ECO's corner of the die (x 60 to 480 um, y 330 to 700 um) with the rerouted nets alone: the
flag's logic in clusters 22 and 23 (bottom left and middle) with its short wires down to the tail's rounding and
valid registers, the synchronizer in clusters 33 and 34 (top left and middle), and the wires to the configuration
ring's registers and the clock and reset nets (top right and right).
