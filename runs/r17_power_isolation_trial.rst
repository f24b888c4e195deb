r17: trial of operand isolation at the phase engine's inputs, not taken
========================================================================

Full-load standard-cell power in r16 is 27.692 mW, 0.44 mW above release 1.0's 27.253 mW. One cause we could name
was the phase engine's first step: its adders take the look sum or the CFAR's clutter vector through a select, and the
clutter vector changes with every line group of the pixel stream, so the first step's adders switch whenever pixels
flow, not only when the engine starts. This trial keeps the engine's inputs at zero outside a start cycle:

.. code-block:: text

   -  assign start_x = look_start ? lc_sum[27:0] : mask_clutter[27:0];
   +  assign start_x = ({28{look_start}} & lc_sum[27:0]) | ({28{clutter_start}} & mask_clutter[27:0]);
   (and the same for start_y)

It ran as ``make final`` and ``make power`` in a scratch tree of 0a57af3 with that change, with six threads. The
change was not committed.

The trial's layout picture was not written, and its database was replaced by the next trial (r19).

=======================================  ==============  ==============
figure                                   r16             r17 (trial)
=======================================  ==============  ==============
standard-cell power, full load (mW)      27.692          27.720
clock network, registers, logic (mW)     6.221, 12.278,  6.255, 12.238,
                                         9.194           9.227
quarter load (mW, % of full)             7.580, 27.4     7.508, 27.1
idle (mW, % of full)                     1.074, 3.9      0.975, 3.5
setup, slow (ns)                         +0.360          +0.354
hold, fast, before the repair (ns)       +0.033          +0.032
=======================================  ==============  ==============

At full load the engine starts on 8 of every 64 cycles and the pixel stream's switching at its inputs was a small
share, so full load did not move beyond the 0.03 mW that any new layout shifts it by. Idle power fell by 9%, but idle
and quarter load already meet their limits, so the change was left out of release 1.1 rather than open the frozen RTL
and the record for it. The 0.44 mW stays open; the split of r16 puts it in the clock network and the logic, where the
iterative engine's step selects switch 40 cycles in 64 and the tail's unit clock runs with them.
