r03: clock tree with and without a buffer distance
==================================================

The machine's notes suggest a buffer distance of 50 to 200 um for the root of the tree on this kit. With 150 um the
tree builder took the value as a minimum spacing and built a deep tree:

.. code-block:: text

   CTS-0916 -distance_between_buffers is taken as 151.2 um
   clk: 2269 clock buffers, path depth 27 - 34, latency 2654.1 - 2740.5 ps, skew 86.4 ps
   after repair: setup +0.588, hold +0.100, 447 hold buffers

Without the distance, and with cluster size 8 for the kit's fanout limit:

.. code-block:: text

   clk: 1610 clock buffers, path depth 8 - 12, latency 1503.3 - 1600.8 ps, skew 97.4 ps
   ring_clk: 34 buffers, depth 3 - 5, latency 552 - 567 ps
   after repair: setup +0.887, hold +0.100, 244 hold buffers

The second tree has 30% fewer buffers, 1.1 ns less latency and half the hold buffers, so the flow builds it without a
buffer distance; the reason is written in ``flow/clock_tree.mk``. The SRAM clock pins are taken off before the tree and
hung on the net of their wrapper's capture gate afterwards, so each macro is clocked with its capture flops.
