# Spare cells of the clipped flag, release 2.1
# cluster, instance, master, reach (um; the farthest cell on the row's data nets), pin=net, then the use after ';'
# Inputs that are not named stay on the cluster's tie-low net.

# core domain: sticky flag, set by a saturated velocity or displacement and cleared with the other sticky flags
23  spare_23_10                           sg13g2_nor2_1     228  A=u_tail.valid[2] B=u_tail.valid[4] Y=clipped_idle ; no rounding result in this cycle
22  spare_22_4                            sg13g2_a21oi_1    197  A1=_05818_ A2=_05814_ B1=clipped_idle Y=clipped_set ; rounding saturates in a result cycle
23  spare_23_6                            sg13g2_inv_2      197  A=clipped_set Y=clipped_set_n ; set, low active
23  spare_23_8                            sg13g2_nand2_1    358  A=u_config_ring.clipped B=_24689_ Y=clipped_keep_n ; flag kept unless a clear is taken
23  spare_23_9                            sg13g2_nand2_1     16  A=clipped_keep_n B=clipped_set_n Y=clipped_next ; next state of the flag
23  spare_23_0                            sg13g2_sdfrbpq_1  359  D=clipped_next CLK=clknet_leaf_7_clk RESET_B=net9638 Q=u_config_ring.clipped ; clipped flag

# ring domain: two-flop synchronizer and the status bit's load into ring_high[7]
33  spare_33_0                            sg13g2_sdfrbpq_1  359  D=u_config_ring.clipped CLK=clknet_leaf_0_ring_clk RESET_B=net9633 Q=u_config_ring.u_clipped_sync.meta ; synchronizer, first stage
34  spare_34_0                            sg13g2_sdfrbpq_1  189  D=u_config_ring.u_clipped_sync.meta CLK=clknet_leaf_0_ring_clk RESET_B=net9639 Q=u_config_ring.u_clipped_sync.q ; synchronizer, second stage
34  spare_34_1                            sg13g2_mux2_1      73  S=net6949 A0=u_config_ring.ring_high[8] A1=u_config_ring.u_clipped_sync.q X=ring_high_next_7 ; ring_high[7] loads status bit 7 when not shifting
34  spare_34_2                            sg13g2_xor2_1      85  A=u_config_ring.ring_high[7] B=u_config_ring.u_clipped_sync.q X=ring_high_differs_7 ; status bit 7 differs from ring_high[7]
-   u_config_ring.ring_high[7]$_DFF_PP0_  sg13g2_sdfrbpq_1   73  D=ring_high_next_7 ; takes the spare multiplexer in place of its AND gate
-   _32796_                               sg13g2_nor2_1      68  B=ring_high_differs_7 ; the ring_high gate's compare takes bit 7 against status bit 7
