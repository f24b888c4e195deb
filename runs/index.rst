Runs
====

One row per run that decided something. Setup and hold slack are at the slow and fast corners with 5% derate and the
specification's uncertainty; before the clock tree the clocks are ideal. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 2d2a4ae
     - synthesis
     - -1.56 (before repair)
     - -310.7
     -
     -
     -
     - 1,233,538
     - r01_first_synthesis.rst
   * - r02
     - 217cd95
     - global placement
     - +0.749
     - 0
     - -0.558 (ideal clocks)
     - 0 (trial route)
     -
     - 1,231,329 (synthesis)
     - r02_placement.rst
   * - r03
     - 217cd95
     - clock tree
     - +0.887
     - 0
     - +0.100
     -
     -
     -
     - r03_clock_tree.rst
   * - r05
     - 73cb591
     - GDS
     - +0.765 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0 (router)
     - 895,699
     - r05_routed.rst
   * - r06
     - 73cb591
     - full sign-off
     - +0.765
     - 0
     - +0.063
     - 0
     - 0
     - 895,699
     - r06_full_signoff.rst
   * - r07
     - 4684f37
     - full sign-off, SIGNOFF PASS
     - +0.765
     - 0
     - +0.063
     - 0
     - 0
     - 895,699
     - r07_release_signoff.rst
   * - r08
     - 3b497e8
     - gate-level bench, netlist four-state check
     - (layout of r07)
     -
     -
     -
     -
     -
     - r08_gatesim_netlist_xcheck.rst

Weaknesses found so far
-----------------------

* The design is 46,088 cells at synthesis against the planned 31,000 (r01). The tail's two fully pipelined CORDICs
  and the 16-word output FIFO in flops are the largest single items.
* The slow and fast SPEFs of the flow are scaled copies of the nominal extraction; sign-off extracts its own.
* Power is taken from zero-delay simulation, so glitch power is not counted, and data flops without reset that are
  never written stay unknown and count no toggles (most of the idle window).
* The scan check shifts only; capture is not simulated.
* The four-state reset check runs on the RTL and on the netlists (r08); in the RTL an unknown condition takes the
  else branch, so the netlist run is the stricter one.
* The bench cannot place reader holds exactly at interior look-cell group boundaries from the ports (R1); it reaches
  group-boundary gaps through input pauses and double advances instead.
* The bench keeps configuration loads away from the window in which either set may be taken, so a design that takes
  the set one cycle after the bound would not be caught.
* Synthesis warns that the resampler's read of its seven-entry queue at the second index can pass the array's end
  (``rtl/resampler.sv``, ``head_second``). Both queue indices are reset to 0 and wrap at 6, so by reading the RTL the
  index never reaches 7 outside scan shift; no assertion checks it, and the equivalence proof takes the reference's
  unknown value there as any value.
