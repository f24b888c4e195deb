r01: first synthesis at full size
=================================

The whole RTL went through synthesis at the slow corner with ``TAPS`` = 4, keeping every register under its own
name. The cell count decides ``TAPS``, which the plan sets to the value from 4 to 6 that comes nearest 31,000 cells.

.. code-block:: text

   cells 46133
   registers 7017
   area 1233537.596
   worst slack -1.5644
   slacks are by ideal clocks and wires by fan-out alone, before any repair

At 4 taps the count is already 49% over the planned 31,000, and each further tap adds about 2,000 cells, so ``TAPS``
stays at 4. The excess comes mainly from the two fully pipelined CORDICs in the tail (1,430 flops), the 16-word
output FIFO in flops (1,053 flops), the four open look cells of the multilook, and the one-per-pin tie cells of
registers without reset. The locked ceiling is 62,000 cells, so the count is within it. The worst path before repair
was in the tail CORDIC (``u_tail.g_cordic[1].last_up``, -1.56 ns); the synthesis estimate after its own sizing met the
clock by 0.16 ns.

After the RTL fixes that followed, the same script gives 46,088 cells and 6,984 registers (commit 217cd95), which all
later runs use. The core at 53% is 2245.44 x 1122.66 um (2.52 mm2) instead of the planned 1.90 mm2.
