r21: the ECO of release 1.2 built up, and its power trials
==========================================================

Release 1.2 is an ECO on the routed layout of 1.1 (design plan, section ECO of release 1.2). These are the layouts
and trials that shaped it, between commits 0606c50 and 753850b, each with ``make release-eco`` on eight threads and, where a power figure is given, ``make power`` on the result. The 1.1 layout that
each started from was the same every time, with a DEF equal to r18's.

Power recovery by the router, on the 1.1 layout
-----------------------------------------------

The router's own power recovery (sizing with all slack above an aim given to power) was first tried on the 1.1
database, timed with the session's estimates at the slow and fast corners and with power from r18's full-load
activity at the typical corner. No layout was written.

==========  ==================  ===============  ========================
aim (ns)    setup after (ns)    cells resized    full load saved (mW)
==========  ==================  ===============  ========================
0.00        +0.003              1,424            0.194
0.10        +0.110              1,307            0.179
0.20        +0.217              1,159            0.156
0.25        +0.257              1,118            0.164
0.30        +0.317              1,024            0.146
==========  ==================  ===============  ========================

It also made cells wider (635 of 1,821 changes at 0.10 ns) and added 45 buffers. Sizing cannot close the 0.44 mW
to release 1.0 at any aim.

ECO layouts
-----------

================================================  ==========  ==========  ===========  ===========================
layout                                            setup (ns)  hold (ns)   full load    what it showed
                                                  slow        fast        (mW)
================================================  ==========  ==========  ===========  ===========================
1.1 (r18)                                         +0.360      +0.035      27.692
router's recovery at 0.10 ns, flops and SRAM      +0.095      +0.050      27.539       setup under the floor after
drivers included                                                                       routing; slew 0.66 ns at
                                                                                       ``u_aft1.u_macro/A_DIN[26]``
                                                                                       against 0.595; four spare
                                                                                       clusters spread over 216 um
router's recovery at 0.28 and 0.30 ns             +0.360                               overshot to 0.273 and 0.284
                                                                                       ns and took itself back
                                                                                       (RSZ-9930): nothing resized
own steps at 0.28 ns, SRAM drivers kept           +0.255      +0.038      27.625       42 flops resized, whose
                                                                                       clock nets were routed again
own steps at 0.28 ns, registers kept (release)    +0.269      +0.048      27.628
own steps at 0.02 ns, all slack to power          -0.004                  27.602       the bound of sizing, in a
(scratch tree, not taken)                                                              scratch tree of 002f9a1
================================================  ==========  ==========  ===========  ===========================

Setup and hold are the flow's final reports on the extracted layout, which equal sign-off's for the layouts that
went through it (eco_try2 to eco_try4 below). Power is the project's check at the typical corner.

Partial sign-off runs on these layouts (``signoff run signoff/ati_engine_eco.toml --only ...``, each with its own
``--out``):

* eco_try: frozen failed on the exception ``FILLER_*``, which matched no change. Placement, structure, electrical,
  slack, clocks and routing passed.
* eco_try2 (the layout with SRAM drivers resized): electrical failed on five SRAM data pins (worst 0.6613 ns against
  0.5952 at the slow corner). Structure, placement, antenna, equiv, slack, crossings, frozen, clocks, routing and
  gatesim (24 of 24) passed.
* eco_try3 and eco_try4 (the last two layouts above): electrical, slack, frozen, placement, routing, antenna,
  structure and equiv passed.

The ECO that went into release 1.2 is the last but one row. What limits its power is in the plan: the clock network
(6.23 mW) is frozen for the chip, the registers are at their smallest size, and the logic above size 1 that sizing
can reach is about 1.2 mW, of which a step down saves a part. The bound trial shows that giving all setup slack to
power would save 0.09 mW.
