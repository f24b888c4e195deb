r02: floorplan and global placement
===================================

First run of the layout flow through global placement on the real RTL (46,088 cells), with the scan flops swapped
after the floorplan and eight chains stitched after the first placement. The picture of this run was not kept.

.. code-block:: text

   core 2245.44 x 1122.66 um, 297 rows, 52.8% at floorplan
   stream pins 10.08 to 331.68 um on the south edge; window ends at 669.16 um (look row)
   scan chains: 7 core chains of 979 or 980 flops, ring chain of 130
   placed, func, slow corner, 5% derate, 255 ps: WNS +0.749 ns, TNS 0
   placed, shift: WNS +5.307 ns, TNS 0
   hold, both modes, ideal clocks: -0.558 ns, only into the look banks' A_DIN
   trial global route: no overflow, busiest edge 78%

Setup is met at placement with 9% of the period to spare, so no RTL change was needed for timing. The hold misses
into the look banks come from ideal clocks and were left to the repair after the clock tree (r03). The floorplan
check and the placement checks were each seen to fail on a layout that breaks them
(``tests/cases/floorplan_bad.tcl``, ``tests/cases/placed_bad.tcl``).
