r19: trial of a clock tree of buffers and inverters, not taken into release 1.1
================================================================================

The split of r16 against release 1.0 (rebuilt for this comparison in a scratch tree of c3b8d1a, ``make final`` and
``make power``, which gave 27.253 mW again) shows where the 0.44 mW went, by cell:

==================================  =====================  =====================
cells (full load, mW)               release 1.0            r16
==================================  =====================  =====================
clock tree inverters                1,498 cells, 4.10      none
clock tree buffers                  146 cells, 1.39        1,121 cells, 5.89
scan flops                          6,984 cells, 17.28     5,575 cells, 16.89
hold buffers                        1,450 cells, 0.29      267 cells, 0.09
repair buffers and remapped cells   3,991 cells, 1.80      4,340 cells, 2.09
other logic                         39,902 cells, 7.18     28,222 cells, 7.41
==================================  =====================  =====================

The figures are the timer's power of each instance, summed by kind, on each layout with its own full-load activity.
For both layouts the sums come to about 5 mW more than the report's standard-cell total, which we did not trace, so
only the differences between the columns are used here.

In release 1.0 the clock tree builder mixed inverters and buffers. In r16 it kept to the buffer family, which its log
gives as its own choice: ``Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the
families of sg13g2_buf_1. -buf_list names other cells.`` A buffer is two inverter stages, so the tree's internal power
rose from 1.46 to 2.70 mW while its switching power fell.

This trial gives the tree builder both families (``-buf_list`` with ``sg13g2_buf_2`` to ``_16`` and ``sg13g2_inv_2``
to ``_16`` in ``CTS_ARGS``), on a scratch tree of 0a57af3 with the flow otherwise unchanged, ``make final``, ``make
power`` and ``make layout-image`` with six threads. An inverter list alone stopped the tree builder (``the tree does
not reach its root``).

.. image:: images/r19_final.png
   :width: 100%

=======================================  ==============  ==============  ==============
figure                                   release 1.0     r16             r19 (trial)
=======================================  ==============  ==============  ==============
standard-cell power, full load (mW)      27.253          27.692          27.268
clock network (mW)                       5.852           6.221           5.727
registers (mW)                           12.625          12.278          12.264
combinational logic (mW)                 8.775           9.194           9.277
quarter load, idle (mW)                  7.455, 1.085    7.580, 1.074    7.407, 1.004
setup, slow (ns)                         +0.765          +0.360          +0.365
hold, fast (ns)                          +0.116          +0.035          +0.075
clock tree cells                         1,646           1,122           1,388
hold buffers (tree, routing, repair)     244, 33, 1,173  175, 92, 0      227, 29, 273
=======================================  ==============  ==============  ==============

The mixed tree brings the clock network below release 1.0's, and full load to 0.015 mW above it. Its log warns that
two registers' clock paths now differ by 18 cells, which the tree builder says a strict sign-off may charge for;
release 1.0's tree differed by 17 and passed sign-off's clocks check. This trial was not run through sign-off. It
came after the release run of 1.1 (r18) had started, so release 1.1 keeps the buffer tree of r16, and the mixed tree
is the first candidate for the next layout. What remains above release 1.0 is in the combinational logic, about
0.5 mW, where the phase engine's shared adders and step selects switch 40 cycles in 64.
