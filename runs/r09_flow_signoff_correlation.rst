r09: flow against sign-off, post-route repair and scan_en in the shift mode
===========================================================================

The review of r07 found that the flow repairs hold to a 0.1 ns margin while sign-off reads +0.063 ns at the fast
corner, and that ``scan_en`` had no timing check in either mode. This run found where the flow's figures part from
sign-off's, changed the flow to take its last figures as sign-off does, added a repair stage on the routed database,
and timed ``scan_en`` in the ``shift`` mode. The layout before the change is the one of r07 (flow inputs of 4684f37),
rebuilt here; the layout after it comes from the same placement and clock tree.

Where the figures parted
------------------------

Sign-off extracts the DEF in OpenROAD with the kit's rules and scales the capacitance by 1.12 and 0.88 for the slow
and fast corners, then times each mode and corner in a session of its own. The flow wrote its SPEFs with the same
rules and the same scaling, but in the router, from its own database, and its last figures came from the multi-corner
report of the final stage and from the repairs, which run on estimated wires.

Three comparisons on the r07 layout separated the causes:

* The router's extraction against OpenROAD's on the same DEF: the total capacitance of a net was 1.118 times sign-off's
  on average (0.94 to 2.33 over the 53,224 nets). The platform's RC settings also leave cut resistances of 2 ohm in the
  flow's database, a tenth of the kit's, but setting them back did not close the gap (slow setup 0.672 ns against
  0.765 ns). OpenROAD's extraction of the same DEF equals sign-off's SPEF line for line.
* The router's timer with sign-off's own SPEFs, one corner a session: setup 0.7642 ns against 0.7651 ns at the slow
  corner, hold 0.0630 ns against 0.0630 ns at the fast corner. The timer itself agrees.
* The port budgets count from a register near the mean clock arrival, which sign-off's helper picks for the SDC. In
  the router it picked another register than in OpenROAD (``u_tail.g_meta[2].entry[12]`` against
  ``u_stream_out.g_entry[14].data[43]``), and output hold on ``m_axis_tdata[33]`` at the fast corner read 0.099 ns
  against sign-off's 0.154 ns on the same parasitics.

The flow's hold repair before routing also ran on estimates: it left 0.100 ns after the clock tree, and the routed
layout had 0.063 ns.

Fix
---

* The final stage extracts the final DEF in OpenROAD (``flow/write_spef.tcl``) and times each mode at each corner in
  an OpenROAD session of its own (``flow/report_corner.tcl``, ``6_timing.rpt``). OpenROAD stands in for the router here
  because of the two differences above.
* A new stage after detailed routing (``flow/eco.tcl``) extracts the routed layout the same way, loads both corners
  with their SPEFs, and repairs hold to the flow's margin of 0.1 ns with setup held at 0. It then removes the fill
  cells, legalizes, takes the wires off every net of a new, moved or resized cell, routes them again incrementally
  (global, then detailed, with antenna repair), and places the fill cells again. A layout that already meets setup
  and the margin is passed on unchanged. The final stage then runs the metal fill and the GDS on its result.
* In the ``shift`` mode ``scan_en`` is no longer held by case analysis. It is an input of both clocks with a budget of
  16 ns (40% of the shift period), derived in ATI velocity engine: design plan, section Clocks, resets and test, so
  every SE and SCE pin has setup and hold checks at both corners. The copy timed on the other clock is bounded by
  the shift period and has no hold check.

The repair stage on this layout:

.. code-block:: text

   Repair: before, slow setup 0.7642 hold 0.2739, fast setup 3.3721 hold 0.0630
   RSZ-0046 Found 36 endpoints with hold violations.
   RSZ-0032 Inserted 1173 hold buffers.  RSZ-0132 Resized 47 instances.
   Repair: 1173 cells added, 2135 nets to route again
   detailed route: 301 violations in the first pass, 0 after the second; 0 antenna violations

Standard-cell area grew from 895,699 to 904,168 um2 (+0.9%), and utilization stays at 56%.

Correlation
-----------

Worst slack in ns, the functional mode (the ``shift`` mode gives the same hold figures). Before: the r07 layout with
the flow as it was; its multi-corner final report gave setup only. After: this run's layout and flow.

===============================  =============  ============  =============  ============
figure                           flow, before   sign-off,     flow, after    sign-off,
                                                before                       after
===============================  =============  ============  =============  ============
setup, slow                      0.81 (final    0.765         0.7651         0.7651
                                 report)
setup, fast                      not reported   3.717         3.7170         3.7170
hold, slow                       not reported   0.274         0.3686         0.3687
hold, fast                       0.100 (last    0.063         0.1160         0.1160
                                 repair)
output hold, fast                not reported   0.154         0.1542         0.1542
===============================  =============  ============  =============  ============

The router's extraction, timed one corner a session, would have read 0.679 ns of setup at the slow corner and 0.059 ns of
hold at the fast one on the r07 layout.

``scan_en`` in the ``shift`` mode, from the flow's report, which agrees with sign-off's slack check:

.. code-block:: text

   slow  from scan_en setup 19.9500 u_aft1.u_capture_gate.u_cell/SCE
   slow  from scan_en hold   0.6459 u_resampler.px_cfg[12]$_DFF_P_/SCE
   fast  from scan_en setup 22.4721 u_aft1.u_capture_gate.u_cell/SCE
   fast  from scan_en hold   0.2264 u_resampler.s_tag[11]$_DFF_P_/SCE

The first version of the ``shift`` constraints cut the copy of ``scan_en`` on the other clock with a false path.
Sign-off's ``constrained`` check failed it, because a crossing needs a bound (133 ring and 6,975 core SE pins without
one), so that copy now has a ``set_max_delay`` of one shift period. With it, ``signoff run --only timing`` passed
every timing check, and 36,706 endpoints are timed against 29,598 before.

What was not checked
--------------------

The slow and fast SPEFs remain the nominal extraction with its capacitance scaled, as sign-off's are, because the kit
has no corner rules for this extractor. The figures of both therefore rest on that scaling. The repair stage was run
on this one layout only. Its margin of 0.1 ns is the flow's own choice, not the specification's.
