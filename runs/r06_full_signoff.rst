r06: first full sign-off pass
=============================

The whole sign-off command on the routed layout of r05 (commit 73cb591), in both modes at every corner, from a
separate worktree so that the bench did not change under it. It took 65 minutes, 62 of them in DRC.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 76 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
         u_ring_reset.stage[1] (ring_clk), rst_n (asynchronous) to u_core_reset.stage[1] (clk),
         u_config_ring.acknowledge (clk) to u_config_ring.u_acknowledge_sync.meta (ring_clk) and 7 more
   PASS  drc          3 of 3 items passed, 3728 s
   PASS  lvs          11 of 11 items passed
   PASS  slack        39 of 39;  setup_slack_ns 0.765, hold_slack_ns 0.063
   PASS  mutants      2 of 2;  survivors: config_ring acknowledge_seen stuck at 0, tail velocity_11[5]
                               inverted in the displacement sign, stream_out m_axis_tvalid never reset
   ERROR record       runs/signoff.csv has no row for ati_engine
   figures: power_mw=48.152 synth_cells=46082 die_area_um2=2.5723e+06 core_area_um2=2.5209e+06
   SIGNOFF FAIL ati_engine (not signed off): 28 passed; failed: crossings, record

Every other check passed. The crossings were all inside the configuration ring and as designed: the toggles and
status levels through two-flop synchronizers, the qualified copy of the holding register, and the resets. They got
``[[crossing]]`` entries with their reasons, and ``--only crossings`` then passed 7 of 7 (commit 531400c). The record
file is written by the next full run with ``--record``. The three surviving mutants each got a test (commit 9eb6f93),
and the function checks then caught 30 of 30 with no survivor.

No check asked for an RTL change, so the RTL was frozen at commit 217cd95.

The own checks on the same layout (``make checks``, ``make gating``):

================================  =====================  ==========
check                             figure                 limit
================================  =====================  ==========
flops behind clock gates          98.51% (6880 of 6984)  92%
standard-cell power, full load    27.28 mW               
quarter load                      7.46 mW, 27.4%         40%
idle                              1.09 mW, 4.0%          15%
four-state reset check (RTL)      0 unknown in 5557      0
scan shift, eight chains          0 mismatches           0
================================  =====================  ==========
