r25: the 130 MHz speed grade planned and tried
==============================================

Release 2.0 runs ``clk`` at 7.69 ns (design plan, section Speed grade of release 2.0). These runs decided its RTL
change and its flow: a timing of the routed layout of release 1.1 at the cut period, trial syntheses and layouts
of the unchanged and the changed RTL at 7.69 ns, and a first sign-off of the trial layout for timing, logic and
layout. Every layout ran in a scratch clone with ``FLOW_THREADS=8``; the last one had the tree of commit 389288c
with the input hold change of the repair after routing.

Release 1.1 at 7.69 ns
----------------------

The routed layout of release 1.1 (``build/flow/final.def`` of 8c1674a, with its slow SPEF) was timed in OpenROAD
with ``constraints/func.sdc`` and the period cut to 7.69 ns. The worst endpoints by register group:

====================================================  ======  ==========
register group                                        ends    slack (ns)
====================================================  ======  ==========
``u_tail.u_engine.state_x``                           31      -0.460
``u_tail.u_engine.state_y``                           31      -0.376
``u_interferogram.product_shared``                    18      -0.306
``u_interferogram.product_i``                         20      -0.274
``u_resampler.g_tap[*].product_q``                    38      -0.270
``u_interferogram.power_pair``                        19      -0.263
``u_resampler.s_sum_i``                               12      -0.209
``u_tail.product_low``                                10      -0.119
``u_multilook.strip_i``                               15      -0.040
``u_multilook.g_group[*].sums``                       212     +0.056
``u_cfar_mask.g_group[*].threshold``                  104     +0.064
``u_aft0.read_data`` (tile bank capture)              32      +0.403
====================================================  ======  ==========

The 1.1 netlist was synthesized for 8.51 ns, and in its synthesis report the resampler's product is a
multiplier whose last 23 cells are a ripple carry of ``a21oi`` gates.

Trial netlists and layouts at 7.69 ns
-------------------------------------

=============================================  ========  ==============  ============  ===========  ===========
trial                                          cells     synthesis       placed        routed       routed
                                                         estimate (ns)   setup (ns)    setup (ns)   hold (ns)
=============================================  ========  ==============  ============  ===========  ===========
RTL of 1.2, synthesized at 7.69 ns             35,061    -0.39           -0.116
two-stage phase engine (f31b0db)               34,011    +0.11           +0.268        +0.556       +0.037
the same, repair in the views' setting         34,011    +0.11           +0.268        +0.556       +0.087
=============================================  ========  ==============  ============  ===========  ===========

Cells include the six macros; the placed figure is at global placement with ideal clocks. The RTL of 1.2 misses
only in the phase engine, from ``u_cfar_mask.mask_line`` through the clutter start, the start mux and three CORDIC
steps into ``state_x``. Synthesized at 7.69 ns, the products and sums of the interpolator and the interferogram
meet, and so do the look sums and the strip totals, so the RTL change stays in the tail (commit f31b0db). With it
the routed trial's worst path is the interpolator's sum (``u_resampler.s_sum_i[28]``, +0.556 ns), and every unit's
critical stage keeps at least +0.55 ns. The design plan's budget table gives them by stage.

Hold of the inputs in the views' setting
----------------------------------------

With the repair after routing as in release 1.1, the first trial left 9 of 79 inputs under 0.03 ns at the fast
corner in the setting of the hand-off views (``make input-hold``), the worst ``s_axis_tdata[16]`` at +0.0059 ns
into the stream skid register. The repair now times the inputs without driving cells and with their least delay
0.02 ns earlier (flow/clock_tree.mk). It added 191 cells and routed 365 nets again. Afterwards every input kept at
least +0.1007 ns in the views' setting (``scan_in[7]``), and the least hold at the fast corner rose to +0.087 ns.

Sign-off of the trial layout
----------------------------

``signoff run --only timing,logic,layout`` on the last trial layout:

======================  ======  ==========================================================================
check group             result  notes
======================  ======  ==========================================================================
timing                  pass    setup +0.556 ns (slow), hold +0.087 ns (fast), both modes
logic                   pass    ``rtl``: 467 of 18,320 compare points rest on 20,000 random cycles
layout                  pass    IR drop 0.107%, 53.64 mW in all at the signed-off period
======================  ======  ==========================================================================

``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``drc``, ``lvs``, ``rebuilt``, ``goals``,
``faults`` and ``record`` were not run on it. The clock reached the registers at a mean of 1.822 ns at the slow
corner and 0.770 ns at the fast one (1.834 and 0.794 ns in release 1.2), with 0.236 ns of skew.

On the same layout the project's power check gave 30.372 mW for the standard cells at full load, 8.321 mW (27.4%)
at quarter load and 1.183 mW (3.9%) at idle, and 98.17% of the flops were gated. Release 1.2 took 27.628 mW at
8.51 ns; the same energy a cycle at 7.69 ns would be 30.57 mW. The trial had no spare clusters yet.

Hold margin
-----------

The repair's margin of 0.03 ns rests on the fast corner's capacitance, 0.88 of the nominal extraction (r14).
``make hold-scaling`` on the trial layout timed hold at the fast corner with the nominal capacitance scaled by other
factors, a session each:

=====  ==========  ==========  ==========  ========================================
scale  worst (ns)   loss (ps)   gain (ps)  endpoint of the largest loss
=====  ==========  ==========  ==========  ========================================
0.80       0.0764       23.61        7.72  ``u_fore1.u_macro/A_DIN[20]``
0.84       0.0816       11.85        3.86  ``u_fore1.u_macro/A_DIN[20]``
0.88       0.0867        0.00        0.00  ``u_fore1.u_macro/A_DIN[9]``
0.92       0.0917        3.97       11.81  ``u_look0.read_data[55]$_DFF_P_/SCD``
0.95       0.0905        6.76       20.69  ``u_look0.read_data[55]$_DFF_P_/SCD``
1.00       0.0881       11.69       35.73  ``u_look0.read_data[55]$_DFF_P_/SCD``
=====  ==========  ==========  ==========  ========================================

Loss and gain are the largest change of an endpoint within 0.10 ns of the worst (5,282 endpoints). At 0.80 of the
nominal capacitance an endpoint loses 23.6 ps, as in r14 (about 25 ps), so the margin of 0.03 ns still covers it.

Power figures of release 1.2
----------------------------

A clean-checkout release run of 8c1674a gave 32.997 mW for the standard cells at full load from sign-off's power
check (``power_mw - macro_power_mw``), while the project's power check gives 27.628 mW for the same layout and
window (design review, G1). Switching power is 10.995 mW in both, and 5.18 mW of the difference lies in the
internal power of the 5,549 ``sg13g2_sdfrbpq_1`` registers. Both take the same activity: for every pin of these
registers the toggle counts and static probabilities in sign-off's annotation and in our SAIF agree within two
toggles and 0.0002.

The difference is the weighting of the typical Liberty's internal power tables. Each input pin of
``sg13g2_sdfrbpq_1`` has tables with a ``when`` condition and one without, and Liberty applies the one without only
to the states that no condition covers. On CLK the conditions cover about half the functional states, and on D the
one condition (``!CLK * RESET_B * !SCE``) covers the time the clock is low. Counting the default table in every
state prices each clock edge at about 1.5 times its energy and a D edge of a register whose gated clock is high
12.5% of the time at 1.9 times. Worked by hand for one register from the Liberty:

==========================================  ================  ================
``u_multilook.g_group[1].sums[21]`` (uW)    Liberty's rule    weight one
==========================================  ================  ================
CLK (5.86e7 toggles/s, 52% covered)         0.634             0.966
D (2.96e7 toggles/s, 87.5% covered)         0.597             1.119
SCD (5.80e6 toggles/s)                      0.116             0.116
Q (5.86e6 toggles/s)                        0.063             0.084
internal power, by hand                     1.410             2.285
internal power, reported                    1.410 (ours)      2.285 (sign-off)
==========================================  ================  ================

The power targets are shares of full load from testbench activity at three loads, which only the project's check
measures, and it prices each state by the table that the library gives for it. So its figures stand, and no script
changed: 27.628 mW at full load, 7.567 mW (27.4%) at quarter load and 1.075 mW (3.9%) at idle for release 1.2. With
the default tables at weight one the shares would be about 28.2% and 4.0%, so neither target's verdict depends on
the weighting. A share must never mix the two figures. Sign-off's figure sets no bar in any configuration of ours,
so no pending row is needed. Nothing checks that the router's timer keeps Liberty's rule, and that stays listed as
a weakness.
