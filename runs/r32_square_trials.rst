r32: layout trials of the square derivative, release 3.0
========================================================

The square floorplan of ATI velocity engine: design plan, section Square derivative of release 3.0, was laid out in
seven trials on the patched RTL of release 2.1, each judged at global placement or global route before the next, and
the last two taken to GDS. The flow takes about two minutes to global route and ten to GDS on eight threads. Timing
at placement and global route is at the slow corner with estimated wires. "Flow" slack is the router's own report on
the flow's constraints, "func" slack is mode ``func`` alone, with propagated clocks once the tree is built.
Sign-off's ``timing``, ``layout`` and ``power`` groups ran with ``--only`` on trials 6 and 7 (folders
``build/signoff/trial_f`` and ``trial_g``).

Synthesis of the patched RTL gave 33,810 cells with the six macros, 5,691 of them registers (``synth_cells``
33,804), and the outline script a core of 1466.88 x 1466.64 um at 52.9%.

=======  ==========  ==========================================================  ==========================================
trial    commit      change                                                      result
=======  ==========  ==========================================================  ==========================================
1        e139edf     the plan's first form: both channels capped at 50%, the     placed -0.609 ns; the tail's phase engine
                     macro placer's blockage of the look channel taken out       spread into the look channel; one spot at
                                                                                 209% of the easy routing capacity
2        (working)   look channel soft-blocked, tile channel capped at 50%       global route: func -1.619 ns with ideal
                                                                                 clocks at the upper row's read capture
3        (working)   upper row's wrappers fenced into the tile channel, cap      detailed placement failed, DPL-0036, 78
                     kept                                                        sites short
4        (working)   fence without the cap                                       global route: flow +0.41 ns, func +0.371
                                                                                 ns; 285 wrapper cells, 56 spare cells and
                                                                                 14 others in the tile channel
5        b9dd31e     spare grid points moved to the macro's pin edge             global route +0.67 ns; farthest cell
                                                                                 182.4 um from a full cluster
6        b9dd31e     routed to GDS                                               setup +0.508, hold +0.061 ns; skew 1.00 ns
7        c0f77ad     fence taken out after global placement                      setup +0.410, hold +0.063 ns; skew 0.24 ns
=======  ==========  ==========================================================  ==========================================

A probe before the keep-out hook existed placed at -0.242 ns. There the macro placer had dropped the caps that the
macro script drew and kept its own soft blockage of the look channel, which is how the keep-out script moved
to the placer's post-macro hook.

Trial 1: the look channel takes the wrong logic
-----------------------------------------------

With the look channel open at 50%, the global placer put parts of the tail's phase engine into it, and the clutter
start ran from the CFAR above ``u_look0`` down into the channel and back, round the bank's west end:

.. code-block:: text

   u_cfar_mask.mask_line[3]$_DFF_P_/Q     0.334   815.8  436.3
   rebuffer9402/X                         2.303   744.5  359.2
   _29093_/Y                              3.244   797.3  350.8
   _29100_/Y                              3.648   863.3  187.3     (in the look channel)
   _29142_/Y                              4.400   825.7  192.3
   _29238_/Y                              4.549   654.2  310.6
   ...
   u_tail.u_engine.second_y[30]$_DFF_P_/D 7.714   -0.609 slack

The congestion map of this first placement is below. Its hottest spot lies at the west end of ``u_look0``, where the
nets out of the channel turn north.

.. image:: images/r32_first_placed.png
   :width: 48%
.. image:: images/r32_first_congestion.png
   :width: 48%

Trials 2 to 4: the upper row's capture
--------------------------------------

With the look channel soft-blocked the placement recovered, but at global route the upper row's reads failed by up
to 1.62 ns. The timing-driven placer had drawn 38 of ``u_aft0``'s and 41 of ``u_fore0``'s capture flops toward the
reader below the lower row, and every read ran out of the channel and round the lower row through eight buffers:

.. code-block:: text

   u_aft0.u_macro/A_DOUT[3]               7.009
   max_cap14069/X ... rebuffer11290/X     8.713   (650 to 1176 um in x, below and beside the lower row)
   u_aft0.read_data[3]$_DFF_P_/D          8.723   -1.619 slack

An inclusive fence over the tile channel for the upper row's two wrappers keeps them there. Under the 50% cap the
detailed placer found no room for the fence (DPL-0036, 78 sites short), so the cap went. Trial 4 then held at global
route: the upper row's inputs kept +3.70 ns (``u_fore0``) and +1.16 ns (``u_aft0``) against +1.33 ns into the lower
``u_aft1``, which settled rows by tile against rows by channel (design review, R30-3), and every bank's capture kept at
least +0.90 ns.

Trials 6 and 7: the channel's clock
-----------------------------------

Trial 6 passed sign-off's timing and layout groups, but its clock skew was 1.00 ns. With the fence in place the
legalizer had put the channel's clock leaves below the lower row, so the upper row's capture flops were clocked at
2.56 ns against a mean of 1.70 ns:

.. code-block:: text

   port_skew/shift/slow_1p08V_125C/clk  0.85597 ns (at most 1.2), u_aft0.read_data[8]$_DFF_P_/CLK at 2.56, mean 1.704

Trial 7 takes the fence out once global placement is done, so that repair and tree buffers may stand in the channel.
The wrappers stay where the placer put them.

==========================================  ===============  ===============  ===============
figure                                      trial 6          trial 7          release 2.0
                                                                              (r28)
==========================================  ===============  ===============  ===============
setup, slow, func (ns)                      +0.508           +0.410           +0.529
worst setup endpoint                        ``u_resampler``  ``u_multilook``  ``u_tail``
                                            ``.px_aft[25]``  ``.strip_sum``   ``.u_engine``
                                                             ``[35]``         ``.second_x[21]``
hold, fast (ns)                             +0.0606          +0.0627          +0.078
clock skew, sign-off (ns)                   1.00             0.24             0.178
``clk`` mean arrival, slow / fast (ns)      1.704 / 0.724    1.847 / 0.783    1.750 / 0.739
static drop, sign-off                       0.144%           0.115%           0.103%
repair after routing, cells added           397              196
==========================================  ===============  ===============  ===============

The project's own checks on trial 7 all passed: scan 794 x 6, 795 and 132 with 0 mismatches, 97.10% of flops behind
clock gates, the farthest cell 182.4 um from a full cluster, every input at least +0.0950 ns of hold in the views'
setting (``scan_in[7]``), a diode on each of the 85 inputs, and the pin order. Full-load standard-cell power is
32.891 mW, with 27.3% at quarter load and 4.0% at idle.

.. image:: images/r32_placed.png
   :width: 48%
.. image:: images/r32_placed_congestion.png
   :width: 48%

The placed layout and congestion map of trial 7. The tile channel's mouths and the west end of the look stack carry
the most wire; global route left 5 gcell edges over the adjusted capacity, all with free tracks.

Release 2.0 was laid out again from 7454ccc in the same session for the comparison (``make final``), and gave the
figures of r28 (setup +0.5294 ns, hold +0.0782 ns).

Not done: the full sign-off, the hand-off views and the function checks ran on neither trial; those come with the
record run.
