r20: trial of both changes together, not taken
===============================================

The third attempt at full-load power puts the two changes of the trials before it together: the phase engine's
inputs held at zero outside a start cycle (r17) and a clock tree of inverters and buffers (r19). It ran as ``make
final``, ``make power`` and ``make layout-image`` in a scratch tree of 0a57af3 with both changes, with six threads.

.. image:: images/r20_final.png
   :width: 100%

=======================================  ==============  ==============  ==============  ==============
figure                                   release 1.0     r16             r19 (trial)     r20 (trial)
=======================================  ==============  ==============  ==============  ==============
standard-cell power, full load (mW)      27.253          27.692          27.268          27.276
clock network (mW)                       5.852           6.221           5.727           5.865
registers (mW)                           12.625          12.278          12.264          12.241
combinational logic (mW)                 8.775           9.194           9.277           9.170
quarter load, idle (mW)                  7.455, 1.085    7.580, 1.074    7.407, 1.004    7.515, 1.099
setup, slow (ns)                         +0.765          +0.360          +0.365          +0.420
hold, fast (ns)                          +0.116          +0.035          +0.075          +0.038
=======================================  ==============  ==============  ==============  ==============

Full load came out 0.008 mW above r19, and idle 0.095 mW above it, although the isolation had lowered idle by
0.1 mW in r17. Between these layouts the same design moves by about 0.1 mW at every load, from the placement, the
tree and the repairs alone, which is as large as either change. Neither trial, alone or together, brings full load
below release 1.0's; the best is r19, 0.015 mW above it.

After these three attempts the target stands in ``signoff/pending`` with the release figure and the best trial's.
The cause, as far as the records show it: the clock tree builder chose a tree of buffers for r16 (about 0.4 mW, r19),
and the phase engine's shared adders and step selects switch 40 cycles in 64, where release 1.0's pipelined CORDICs
held still between look cells (about 0.4 to 0.5 mW of combinational logic, which no trial moved).
