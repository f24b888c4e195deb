r10: clean-checkout sign-off of the closure, failed on crossings in the shift mode
==================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r10`` from a fresh clone of e0d5f58, with an empty build folder. The layout
is that of r09: the flow's inputs are the same.

.. image:: images/r10_final.png
   :width: 100%

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 298 s
           fail unlisted/shift: 369 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
           u_config_ring.u_ring_up_sync.q (clk), ring_rst_n (asynchronous) to u_ring_reset.stage[1] (ring_clk),
           rst_n (asynchronous) to u_config_ring.u_status_sync.q[3] (ring_clk) and 1 more.
   PASS  slack        39 of 39 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1694 s
   figures: synth_cells=46082 die_area_um2=2.5723e+06 core_area_um2=2.5209e+06 cell_area_um2=9.0417e+05
            power_mw=48.327 setup_slack_ns=0.76505 hold_slack_ns=0.116 timed_endpoints=36706
   SIGNOFF FAIL ati_engine (not signed off): 28 passed; failed: crossings

Every other check passed, the die-area goal among them (2,572,300 um2 at most). The own checks passed in the same
run: gated flops 98.51%, standard-cell power 27.25 mW at full load with 27.4% at quarter load and 4.0% at idle, no
unknown control output in the four-state runs on the RTL and the final netlist, no mismatch in the scan shift, and
the bench list with its inside checks in the simulator.

Cause and fix
-------------

With ``scan_en`` free in the ``shift`` mode (r09), sign-off's crossing search in that mode follows the functional
paths too. ``test_mode`` bypasses both reset synchronizers there, so each reset pin reaches registers of both clocks
directly. The existing reset entries hold for the functional mode only, as they must. A new entry lists both reset
pins for the ``shift`` mode with the scheme ``other``, with the rule that the test program holds both resets steady
while it shifts and captures, which the integration notes now state. ``signoff run --only crossings`` on the same
layout then passed (10 of 10 items).
