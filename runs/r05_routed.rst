r05: routed layout and GDS
==========================

The flow from the floorplan to the GDS and views (commit 73cb591, RTL of 217cd95), then two sign-off subsets on it.

.. image:: images/r05_final.png
   :width: 800

Before this run the grid had Metal5 straps over the SRAMs only, because core-wide Metal5 straps in the rails' grid were
refused (``PDN-0179 Unable to repair all channels``) and, in a grid of their own, shorted to the other net's rail
stacks (``PDN-0252 The grid shorts to 2039 other shapes``). Each Metal5 strap now sits over a rail of its own net,
in a grid of its own joined to TopMetal1, which keeps all 7,077 rail stacks.

.. code-block:: text

   global route: GRT-9038 3760 overflowing tracks at first, 0 after extra iterations; Metal2 33%, tightest 83%
   detailed route: DRT-0199 Number of violations = 0; 28 antenna diodes, check_antennas clean
   wire 2466102 um: Metal2 596867, Metal3 814393, Metal4 467867, Metal5 586974, TopMetal1 0, TopMetal2 0
   final, extracted: setup +0.81 ns, TNS 0; design area 1400939 um2, 56%

   sign-off --only slack,electrical,clocks: PASS electrical 19 of 19, PASS slack 39 of 39, PASS clocks 16 of 16
     setup_slack_ns 0.765  (func slow; recovery u_core_reset.stage[1] -> u_resampler.write_index[1]/RESET_B)
     hold_slack_ns 0.063   (func fast; u_look0.held_data[31] -> u_look0.u_macro A_DIN[31])
     clock_latency_ns 1.632, clock_skew_ns 0.227, port_skew_ns 0.091, clock_slew_ps 60.7
   sign-off --only placement,macros,grid,routing,antenna,ir: all PASS
     ir_drop_pct 0.081, router_violations 0, utilisation 55.6%, 52,954 cells

The worst setup path is a reset recovery through about 13 buffers, still with 0.77 ns to spare; the worst data path,
in the tail CORDIC, has the same slack. The slow and fast SPEFs are the nominal extraction with capacitance scaled by
1.12 and 0.88 (the kit ships nominal rules only), so they are estimates for the flow; sign-off extracts its own. DRC,
LVS and power were not run here.
