r14: a measured hold margin for the repairs, and a diode on every input
=======================================================================

The flow repaired hold to a margin of 0.1 ns at the clock tree and again after routing. The value dates from the
time before the repair after routing existed, when hold into the SRAMs was repaired on estimated wires alone, and
nothing in the records derives it. This run measures what the margin must cover and sets it from that. The same
flow also gets an antenna diode on every input (see Input diodes below). Everything here was measured on the release
1.0 netlist, the RTL and synthesis of r13, with four threads.

What the margin covers
----------------------

The repair after routing times both corners on the extracted layout, as sign-off does, so the margin has two things
to cover.

* The repair's own timing against sign-off's. The flow's final timing equals sign-off's to 0.1 ps (r11), and
  sign-off's slack check on this run's layout gave hold +0.073977 ns against the flow's +0.0740 ns. The repair
  estimates the wires of the cells it adds, and after they are routed the worst hold moved by 0 ps on the r13 layout
  (0.116 in the repair, 0.1160 in the final timing) and by 2 ps on this run's (0.076 and 0.0740).
* The fast corner's capacitance. The fast SPEF is the nominal extraction scaled by 0.88, an estimate for want of
  corner rules in the kit. We timed the fast corner again with the nominal SPEF scaled by other factors, each in an
  OpenROAD session of its own, and compared every endpoint within 0.1 ns of the worst with the same endpoint at
  0.88 (``make hold-scaling``, with ``flow/report_hold_scaled.tcl`` and ``scripts/hold_scaling.py``).

On the release layout, in the functional mode (``make hold-scaling`` with ``HOLD_SCALING_DEF`` and
``HOLD_SCALING_SPEF`` set to the final DEF of r13, rebuilt here byte for byte, and its nominal SPEF):

.. code-block:: text

   Fast-corner hold with the nominal capacitance scaled, against the scale 0.88: 7799 endpoints within 0.10 ns
   of the worst (0.1160 ns)

   scale  worst (ns)   loss (ps)   gain (ps)  endpoint of the largest loss
   0.80       0.1118       24.80        7.48  u_look0.u_macro/A_DIN[5]
   0.84       0.1140       12.36        3.79  u_look0.u_macro/A_DIN[5]
   0.88       0.1160        0.00        0.00  u_fore0.u_macro/A_REN
   0.92       0.1180        3.69       12.41  u_cfar_mask.threshold_pending$_DFF_PP0_/SCD
   0.95       0.1196        6.44       21.76  u_cfar_mask.threshold_pending$_DFF_PP0_/SCD
   1.00       0.1221       11.02       37.44  u_cfar_mask.threshold_pending$_DFF_PP0_/SCD

Less capacitance speeds the data paths into the SRAM inputs more than their clocks, and more capacitance slows the
clock of some scan flops more than their data. A true fast capacitance of 0.80 of nominal, eight points below the
corner's estimate, costs an endpoint near the worst at most 24.8 ps, and one of 0.95 costs at most 6.4 ps. The same
measurement gave 22.4 ps at 0.80 on the release layout before its repair after routing (3,160 endpoints), and
25.1 ps and 19.0 ps on the two layouts made with the new margin below.

We take 25 ps for the capacitance and 2 ps for the repair's own timing, 27 ps in all, and round that up to a margin
of 0.03 ns.
``HOLD_SLACK_MARGIN`` is now 0.03 in the flow's settings, for the repair after the clock tree and the one after
routing.

Buffers at the new margin
-------------------------

On the routed database of release 1.0 (``5_3_fillcell.odb`` of the rebuild, the layout of r13) the repair after
routing, run by hand with the margin of 0.03 ns, has nothing to do, so it adds no buffers against 1,173 at 0.1 ns.
The release layout then keeps its routed hold of +0.063 ns at the fast corner.

.. code-block:: text

   Repair: before, slow setup 0.7642 hold 0.2739, fast setup 3.3721 hold 0.0630
   Repair: nothing to do

The margin also acts at the clock tree and at global routing, so a flow run at 0.03 ns makes another layout. We ran
the whole flow from synthesis on the release 1.0 netlist with each change alone and with both. The hold buffers are
those that each repair reported inserting. Area is the standard-cell area without fill.

==============================  ========  ==========  =============  ==========  ===========  =========
flow                            at the    at global   after routing  hold, fast  setup, slow  area
                                tree      route                      (ns)        (ns)         (um2)
==============================  ========  ==========  =============  ==========  ===========  =========
release 1.0, margin 0.1 ns      244       33          1,173          +0.1160     +0.7651      904,168
margin 0.03 ns                  154       59          0              +0.0310     +0.7724      894,975
diodes, margin 0.1 ns           239       38          1,185          +0.1139     +0.8191      not kept
diodes, margin 0.03 ns (this    154       58          54             +0.0740     +0.8111      893,871
run)
==============================  ========  ==========  =============  ==========  ===========  =========

The repair after routing stops well above its margin when it repairs at all (0.076 ns in its own timing at a margin
of 0.03 ns). With the margin at 0.03 ns the flow adds 266 hold buffers in all, against 1,450 at 0.1 ns. At a fast
capacitance of 0.80 of nominal the worst hold of the two new layouts would still be +0.0189 ns (margin alone) and
+0.0612 ns (this run).

Input diodes
------------

The hook after the clock tree (``flow/input_diodes.tcl``, sourced by ``flow/cts_post.tcl``) puts an
``sg13g2_antennanp`` on the net of each of the 85 inputs, on the nearest free site in front of the pin, holds it
there and marks it so that later repairs keep it. The legalizer then moves the cells that it overlaps. The band of
low density in front of the stream pins counts as blocked for the legalizer, so those diodes stand just behind it.

.. code-block:: text

   Input diodes: 85 placed, the farthest 29.52 um from its pin (m_axis_tready)

The router added no diode of its own (85 diodes in the final DEF, against 32 in r13). After detailed routing its
antenna check found 63 nets over the limit, which it mended with 64 jumpers. The router's DRC report after detailed
routing is empty, the repair stage's routing ends with 0 violations, and the router's antenna check finds no
violation after either. Sign-off's antenna check passes on this layout.

``make input-antenna`` writes the table Antenna ratios of the inputs from the router's antenna check of the final
database and holds the committed copy to it. Its summary line for this layout:

.. code-block:: text

   Input antenna check: pass, 85 inputs each with a diode; smallest margin 10.9% of the limit, s_axis_tdata[26] on
   Metal4 (ratio 178.18 of 200.00), on the top layer 97.8%, s_axis_tdata[22] on Metal4 (ratio 890.31 of 40308.00)

========================  =================================  =================================
input                     r13, no diode                      this run, diode
========================  =================================  =================================
``ring_load``             195.97 of 200 on Metal5            175.25 of 40,308 on Metal5
``scan_in[3]``            195 of 200 on Metal5 (r11)         507.14 of 40,308 on Metal5
``s_axis_tdata[17]``      182 of 200 on Metal5 (r11)         648.80 of 40,308 on Metal4
========================  =================================  =================================

The ratios in the table are those of the net's top layer. The diode raises the limit wherever it is joined to the
gate, and the router then lets the wires grow past 200, as on ``s_axis_tdata[17]``. In the abstract written from
this layout every input has the diode's diffusion area on its own pin layer (Metal2 or Metal3) and its gate area
on the same or a higher layer, so no chip wire reaches a gate through the pin without the diode.

To see what the chip's router makes of the diode, we placed the abstract in a top-level DEF and drew one net from
``ring_load``, a Metal3 stub, a Via3, a Via4 and 300 um of Metal5, then ran the router's antenna check on that net
with the abstract of r13 and with that of this run:

.. code-block:: text

   - chip_ring_load ( u_block ring_load )
     + ROUTED Metal3 ( 500360 683800 ) ( 498000 * ) Via3_XX
       NEW Metal4 ( 498000 683800 ) Via4_XX
       NEW Metal5 ( 498000 683800 ) ( 198000 * ) ;

   r13 abstract:       Cumulative area ratio: 528.28  Required ratio: 200.00 (Cumulative area) (VIOLATED)
   this run's abstract: Cumulative area ratio: 507.56  Required ratio: 40308.00 (Cumulative area)

The check adds the block's metal areas from the pin to the chip's own, and with the diode's diffusion on the pin it
holds the net to the kit's diffusion rule.

Other checks on this layout
---------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed      figures: setup_slack_ns=0.81106 hold_slack_ns=0.073977
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1683 s
           note: density was not checked
   Antenna check: pass on ati_engine.lef, 161 signal pins with the areas of their nets
   lef-antenna-bad: failed as it must, and the filled copy equals the hand-off abstract
   input-antenna-bad: failed as it must
   handoff-sdc-read: pass on 8 constraint files (plain session within 3.6 ps of sign-off's timing)
   pin-order: doc/pins.rst equals build/handoff/ati_engine_pins.rst

The lef-antenna check fills a missing diffusion area of an input on the pin's own layer now, where the abstract
writer puts the diode's, so the filled copy of its failing case equals the hand-off abstract again.

A full ``make final`` from an empty build folder took 3 min 40 s with four threads, against 3 min 27 s for the
release flow in the same way, and gave the same DEF as the run before it.

What was not checked
--------------------

The whole sign-off was not run on this layout, only its slack, antenna, LVS and DRC checks (the last two with
``-j 4``) and the own checks listed above. The basis of the margin rests on the
scaled corner like every corner figure. A true fast capacitance below 0.80 of nominal is not covered, nor a spread
that differs from net to net. The setup slack of the slow corner moved between 0.765 and 0.819 ns
over the four layouts and was not examined further. The chip-level antenna check covered one net and one layer,
with the router's checker only.
