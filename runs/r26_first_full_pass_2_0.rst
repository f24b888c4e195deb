r26: first full pass of release 2.0
===================================

``make signoff RUN=r26`` from a clean checkout of b223467 rebuilt the layout at 7.69 ns with the flow's own spare
clusters and the input hold repair, ran the whole sign-off on ``signoff/ati_engine_130.toml`` and then the own
checks. It took 38 minutes on 15 cores. Sign-off passed 30 checks and failed two:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 5 locked files are missing or changed: tb/xcheck_tb.sv
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ati_engine_130: run once with --record, and commit it
   SIGNOFF FAIL ati_engine_130 (not signed off): 30 passed; failed: lock, record; not applicable: frozen, levels

The four-state harness ``tb/xcheck_tb.sv`` is one of the locked files, and its period had been set to 7.69 ns. It is
back at its locked text (4cc631c); its period only spaces the edges of a reset check. The record needs the record
run. No other check asked for a change, so the RTL is frozen at f31b0db (design plan, section RTL freeze).

The own checks stopped at ``input-hold-bad``: its failing case was the routed layout before the repair after
routing, and this layout kept every input above 0.03 ns there (the least, ``scan_in[5]``, at +0.0315 ns). The case
now shifts every input's least delay 0.2 ns earlier on the final layout (9eb534e), where it fails as it must, first
on ``ring_shift`` at -0.0279 ns. ``spare-check``, ``spare-check-bad``, ``spare-map`` and ``spare-map-bad``, which
came after it, were run by hand on the same build and passed.

========================================  ===================  ===================
figure                                    r26 (7.69 ns)        release 1.2, r22
========================================  ===================  ===================
setup, slow, func                         +0.529 ns            +0.269 ns
hold, fast                                +0.078 ns            +0.048 ns
flow's timing against sign-off's          equal to 0.1 ps      equal to 0.1 ps
clk mean arrival, slow / fast             1.750 / 0.739 ns     1.834 / 0.794 ns
clock skew (sign-off)                     0.178 ns             0.300 ns
standard-cell area                        710,412 um2          696,506 um2
placed cells                              41,136               40,581
IR drop                                   0.103%               0.083%
mutants, control mutants                  100%, 100%           93.3%, 100%
lines, branches                           100%, 99.25%         100%, 99.22%
full-load power, standard cells (own)     31.06 mW             27.63 mW
quarter load, idle                        27.1%, 3.5%          27.4%, 3.9%
flops behind clock gates                  97.20%               97.14%
spare clusters, farthest cell             57, 180.5 um         57, 185.2 um
hold of every input, views' setting       +0.0953 ns           +0.048 ns
scan                                      794 x 7, 130; 0      778 x 6, 777, 130; 0
                                          mismatches           mismatches
========================================  ===================  ===================

The worst setup path is in the phase engine's second stage (``u_tail.u_engine.second_x[21]``). The flow's last timing
(``6_timing.rpt``) equals sign-off's in both modes at both corners to 0.1 ps. In the shift mode sign-off's least
setup slack, 2.855 ns, is the recovery of ``u_resampler.read_index[0]``, which the flow's report gives on its own line.
Sign-off's own power figure is 37.07 mW for the standard cells; it weights the Liberty's default internal power tables
otherwise (design review, G1).

.. image:: images/r26_final.png
   :width: 100%
