ATI velocity engine: integration notes
======================================

``ati_engine`` is the along-track interferometry velocity engine as one hard macro on IHP SG13G2. It takes fore and
aft single-look complex tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft channel onto the fore grid,
forms the interferogram, masks pixels that are brighter than the clutter, sums 4 x 4 looks and sends one 64-bit word
per look cell, with its radial velocity and azimuth displacement, on a second AXI4-Stream. Everything except the
configuration runs on ``clk`` at 130 MHz (7.69 ns). The configuration comes in over a serial ring on ``ring_clk``
(40 ns), which is asynchronous to ``clk``. Six SRAM macros sit inside, all of them
``RM_IHPSG13_1P_256x64_c2_bm_bist``. Four tile banks hold one tile of one channel each, fore and aft in ping-pong,
with two pixels to a 64-bit word, and two look banks hold the look statistics of the previous strip. From release
5.0 a memory test inside the block runs on all six through their BIST ports, started from ``mbist_start``. The
function, the packet format and the ring's bit map are in ATI velocity engine: design plan and ATI velocity engine:
interface.

Release 5.1 is the current block: release 5.0 with each reset kept out of the other clock domain's logic, laid out
afresh from the same floorplan (section What changed for the chip in release 5.1). The general sections give its
figures from its record run r41, the hand-off folder comes from its release run r42, and a figure of an older
release names its release and run. Release 5.0 is release 4.0 with a memory built-in self-test of its six banks,
laid out afresh in the same 2:1 outline (section What changed for the chip in release 5.0). Its figures come from
its record run r39 and its release run r40 at a3372c1, which built the same layout byte for byte. Release 4.0 has the function of release 2.1 with all six SRAM banks of one type, in the
specification's 2:1 outline with its long edge south (section What changed for the chip in release 4.0). Its record
run r36 and its release run r37 at 10cd87d built the same layout, byte for byte.
Release 3.0 is the block for a square slot: the function of release 2.1 laid out afresh in a square outline
(section What changed for the chip in release 3.0). Its figures come from its record run r33 and its release run
r34. Release 2.1 is a metal-only ECO on the layout of release 2.0 that adds status bit 55, ``clipped`` (section What
changed for the chip in release 2.1). Its figures come from its record run r30 and its release run r31, which built
the same layout, and the hand-off folder comes from r31. Release 2.0 is the block's 130 MHz speed grade. It has the
function, the testbench and the reference model of release 1.2 on a new layout. Each figure below names the run that produced it. The figures of release 2.0 come from run r26,
the first full pass of ``make signoff`` from a clean checkout (layout, sign-off, own checks and hand-off folder in one
run). The record run r27 and the release run r28 rebuilt the same layout, with DEFs equal to r26's byte for byte,
and gave SIGNOFF PASS with the same figures, and the hand-off folder comes from r28. Those of release 1.2 come from
its record run r22.

What changed for the chip in release 5.1
----------------------------------------

Release 5.1 is release 5.0 with the crossings of its two resets mended (ATI velocity engine: design plan, section
Reset crossings of release 5.1), synthesized and laid out afresh from 5.0's floorplan at 7.69 ns. The ports, the pin
coordinates, the outline, the macros' places, the supply stripes, the modes and every port budget are those of 5.0,
and the abstract's pins are unchanged. The function, the memory test and the ring's bit map are unchanged too. What
changes for the chip:

* **Resets.** Neither reset reaches a register of the other domain beyond a synchronizer's first stage, so a reset
  asserted at any moment against the other clock can no longer leave a staged set that mixes two loads. The ring now
  shows ``core_reset`` from the first or second ``ring_clk`` edge after ``rst_n`` falls instead of at once. A load
  accepted in that gap is lost while the ring clock's period is under 92 ns, and may be taken whole with a longer one. A chip
  that keeps to the start-up order of section Resets never loads in that gap. A load cut by a ring reset is taken
  or lost whole. The core takes a set two ``clk`` cycles later than in 5.0, at most 46 ns after the load edge, which
  stays inside the documented bounds (``busy`` within 4 ``ring_clk`` cycles, the new set for a strip that starts more
  than 10 ``clk`` cycles after the load edge).
* **Scan.** The request's two extra synchronizer stages join the core chains, which now hold 825 flops (chains 0, 2,
  4 and 6) or 824 (chains 1, 3 and 5); the ring's chain keeps 132. The chain description in the hand-off set is new.
* **Clock and timing.** A new tree with a longer insertion delay (section Clocks): 2.035 ns at the slow corner
  against 1.689 ns in 5.0, and 0.841 ns against 0.735 ns at the fast corner. A chip tree balanced for 5.0 must be
  balanced again. The worst setup slack is +0.390 ns and the worst hold slack +0.062 ns.
* **Hand-off.** Every view is new. The GDS still has no metal fill.

What changed for the chip in release 5.0
----------------------------------------

Release 5.0 is release 4.0 with a memory built-in self-test of its six banks, synthesized and laid out afresh at
7.69 ns in the same 2:1 outline. The function, the word format, the ring's bit map, every port budget of 4.0, the modes
and the stream pins' coordinates are unchanged. With ``mbist_start`` held low the block behaves at its functional
ports exactly as release 4.0. A chip that integrates 5.0 needs three more signals from its test controller or host,
new pin routing on the west edge, and every new view. Its figures come from the record run r39, and the hand-off
folder from the release run r40 at a3372c1, which built the same layout byte for byte.

* **New pins.** Eight pins join the west edge, all synchronous to ``clk`` and with the streams' budget of 3.4 ns
  outside the block at each end, counted from the mean clock arrival (0 ns at least):

  ===================  =========  ==================================================================================
  pin                  direction  use
  ===================  =========  ==================================================================================
  ``mbist_start``      in         a rising level, seen one edge after the pin register samples it, starts a run
  ``mbist_done``       out        high from the end of a run until the next run or a core reset
  ``mbist_fail[5:0]``  out        valid with ``mbist_done``: bit 0 ``u_fore0``, 1 ``u_fore1``, 2 ``u_aft0``,
                                  3 ``u_aft1``, 4 ``u_look0``, 5 ``u_look1``
  ===================  =========  ==================================================================================

* **Test procedure.** With the block idle (no tile accepted since the core reset, or the last tile's words all
  delivered and ``s_axis_tvalid`` low), the host raises ``mbist_start``. The run is March C- on a solid and on a
  checkerboard background and a pass on the bit mask, 7,424 operations on all six banks at once, and ``mbist_done``
  rises exactly 7,430 ``clk`` cycles after the edge that sampled the start, 57.14 us at 7.69 ns. The host then reads
  ``mbist_fail``. The banks hold zeros after a run, so the host resets the core (``rst_n``) before it streams again.
  After a core reset it keeps ``mbist_start`` low until the third rising edge of ``clk`` (the first with
  ``test_mode`` high). A run started during traffic still ends on time, but its ``mbist_fail`` is not defined. The
  full rules are in ATI velocity engine: interface, section Memory test.
* **What the test covers.** Stuck-at, transition and address decoder faults, coupling faults between cells of
  different words, the even and odd halves of a word against each other, and a mask bit that leaks into the other
  half or never writes its own. It does not cover couplings between two bits of the same parity in one word, and
  neither it nor the chip's ATPG observes the function's side of the macros (address, data, mask and enable pins and
  the nets into them), which needs memory-aware patterns in the chip's ATPG (design review, R50-6 and R50-7).
* **Power of a run.** A run draws 47.30 mW at the typical corner, 41.62 mW of it in the six macros, with the
  function idle (sign-off's power on the bench's clean run of the test), against 65.57 mW for the full-load workload.
  The static drop of a run is 0.077% on ``VDD`` against the workload's 0.102%.
* **Outline.** The block is 2162.40 x 1088.64 um (2.354 mm2), 2.1% larger than 4.0's 2139.84 x 1077.30 um, since the
  test adds 986 cells and 207 flops. The core is 2147.04 x 1073.52 um, set in as before.
* **Pins.** The stream pins keep their coordinates, pin for pin. The 34 west pins stay centred, 4.2 um apart on
  Metal3, with the eight new pins after ``scan_out[7]``, and run from y = 475.02 um (``scan_in[0]``) to 613.62 um
  (``mbist_fail[5]``). The 26 pins of 4.0 lie 11.34 um lower than in 4.0.
* **Supply pins.** 28 ``VDD`` and 29 ``VSS`` stripes on TopMetal1, at the same pitch, now from a ``VSS`` stripe at
  x = 34.88 um (centre) to one at 2151.68 um; the offset is chosen so that no stripe straddles the edge of a bank's
  grid. Every supply shape on TopMetal1 is a stripe of the full core height; 4.0's extra ``VDD`` piece in the gap
  between the tile banks is gone.
* **Macros.** The six banks keep 4.0's arrangement, each moved with the larger core:

  =============  ======  ==============================
  bank           orient  lower left corner (um, die)
  =============  ======  ==============================
  ``u_fore0``    R0      266.72, 962.30
  ``u_aft0``     R0      1111.20, 962.30
  ``u_fore1``    R0      266.72, 763.52
  ``u_aft1``     R0      1111.20, 763.52
  ``u_look0``    MX      575.76, 7.56
  ``u_look1``    MX      1370.24, 7.56
  =============  ======  ==============================

* **Scan.** The test's 207 flops join the seven core chains, which now hold 824 flops (chains 0, 2, 3, 4 and 6) or
  825 (chains 1 and 5); the ring's chain keeps 132. The chains run in columns, stitched again after the last
  placement, so the longest hop between two flops of a chain is 416 um against 1,846 um in 4.0. In test mode the
  banks stay on their BIST port and, while the chains shift, receive no access and keep their contents. The hand-off
  set now has the chain description for the chip's ATPG (section Scan).
* **Clock and timing.** A new tree: see section Clocks for the mean arrivals. The worst setup slack is +0.309 ns, on
  a look bank's compare of the test, and the worst hold slack +0.047 ns. The test's paths have no exception.
* **Hand-off.** Every view is new, and the set gains ``ati_engine_scan_chains.txt``. The GDS has no metal fill (section
  Hand-off views).

What changed for the chip in release 4.0
----------------------------------------

Release 4.0 has the function of release 2.1 (status bit 55, ``clipped``, included) with all six SRAM banks of one
type, synthesized and laid out afresh at 7.69 ns in the specification's 2:1 outline with its long edge south. The
ports, the word format, the ring's bit map, every port budget, the modes and the pin sides and order are those of 2.1
and 3.0. A chip that integrates 4.0 needs a new floorplan for the block, new pin routing on the west edge, a new
entry in its memory list and every new view. Its figures come from the record run r36, and the hand-off folder comes
from the release run r37 at 10cd87d, which built the same layout byte for byte.

* **Macro type.** The four tile banks are now ``RM_IHPSG13_1P_256x64_c2_bm_bist``, the look banks' type, in place of
  ``RM_IHPSG13_1P_512x32_c2_bm_bist``. Each holds its tile's 512 pixels in 256 words, two pixels to a word, and a
  write reaches its pixel's half of the word through the bit mask. The pixel at address ``a`` lies in word
  ``a[7:0]``, with its bit ``i`` at word bit ``2i + a[8]``. The chip's memory list and its characterization
  therefore carry one macro type for the block, in six instances. The BIST pins of all six are tied off inside the
  block as before, and no port reaches them, so the chip's built-in self-test cannot reach these macros through the
  block. The kit's macro has no repair (design review, R40-4).
* **Outline.** The block is 2139.84 x 1077.30 um (2.305 mm2), the specification's 2:1 with its long edge south, in
  place of 3.0's square of 1482.24 x 1481.76 um (2.196 mm2). It is 5.1% larger than 2.1's 2087.04 x 1050.84 um
  (2.193 mm2), because the tile banks' macros are larger and their wrappers add about 500 cells. The core is
  2124.48 x 1062.18 um, set in by 7.68 um east and west and 7.56 um south and north, as before.
* **Pins.** The stream pins keep the coordinates of 2.0 and 3.0, pin for pin: the south edge from x = 10.08 to
  331.68 um in the DMA's order, 2.4 um apart on Metal2, so the DMA abuts the block's south-west corner as before. The
  26 west pins stay centred on the west edge, 4.2 um apart on Metal3, and now run from y = 486.36 um (``scan_in[0]``)
  to 591.36 um (``scan_out[7]``), 202.02 um lower than in 3.0 and 13.44 um higher than in 2.1. The generated pin
  table gives every pin's centre.
* **Supply pins.** 28 ``VDD`` and 28 ``VSS`` stripes on TopMetal1, 2.2 um wide and 75.6 um apart per net, run over
  the full core height (y = 7.34 to 1069.96 um, some stripes 0.41 um more at one end). The westernmost is a ``VSS``
  stripe at x = 20.18 um, the first ``VDD`` stripe lies at x = 57.98 um and the easternmost is a ``VDD`` stripe at
  x = 2099.18 um. One more ``VDD`` pin, in two pieces over the tile rows, stands in the gap between the tile banks at
  x = 1069.68 um. The stripes are 28% shorter than 3.0's, and the chip's TopMetal2 straps must still cross them over
  the whole block (section Supply pins).
* **Macros.** The six banks stand in three rows of two. The chip sees them only through the abstract, which obstructs
  Metal1 to TopMetal1 over the whole outline as before, but their places decide where the block's heat and the SRAMs'
  supply current sit:

  =============  ======  ==============================  ============================================
  bank           orient  lower left corner (um, die)     place
  =============  ======  ==============================  ============================================
  ``u_fore0``    R0      255.44, 950.96                  north core edge, west
  ``u_aft0``     R0      1099.92, 950.96                 north core edge, 60 um east of ``u_fore0``
  ``u_fore1``    R0      255.44, 752.18                  80 um below ``u_fore0``
  ``u_aft1``     R0      1099.92, 752.18                 80 um below ``u_aft0``
  ``u_look0``    MX      553.20, 7.56                    south core edge, 10 um west of ``u_look1``
  ``u_look1``    MX      1347.68, 7.56                   south core edge, flush east
  =============  ======  ==============================  ============================================

* **Scan.** The chains hold 795 flops on chains 0, 2, 3, 4 and 6, 794 on chains 1 and 5 (all ``clk``) and 132 on
  chain 7 (``ring_clk``), 5,695 in all. The four flops more than in 3.0 are the tile banks' ``read_half`` registers,
  which pick the half of the word that a read returns. The flag of status bit 55 and its synchronizer stay on the
  chains as in 3.0, so the pattern generator must still mask the synchronizer's first stage in a capture that pulses
  both clocks. The test program needs the new chain lengths and order.
* **Clock and timing.** The clock tree is new: the mean ``clk`` arrival is 1.873 ns at the slow corner and 0.803 ns
  at the fast one, against 1.847 and 0.783 ns in 3.0 and 1.750 and 0.739 ns in 2.1, and every port budget counts
  from it as before. The worst setup slack is +0.493 ns and the worst hold slack +0.078 ns. Every input keeps at
  least +0.0975 ns of hold in the setting of the timing views.
* **Power.** Full-load standard-cell power is 32.977 mW against 32.89 mW in 3.0. Quarter load takes 28.0% and idle
  4.5% of it, against 27.3% and 4.0%. The SRAMs draw 27.08 mW at full load against 17.26 mW in 3.0, because the
  256 x 64 macro takes more energy for each access and for each data pin that switches. Sign-off counts 38.99 mW in
  the standard cells and 27.08 mW in the macros, 66.07 mW in all, against 38.90, 17.26 and 56.16 mW for 3.0 (r33).
* **Hand-off.** Every view is new: the GDS, the abstract with the new outline, pins and supply shapes, the netlist,
  the parasitics, the Liberty views with the new tree, and the constraints, whose reference pins are new. The GDS
  holds the kit's layout of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and of no other macro.

What changed for the chip in release 3.0
----------------------------------------

Release 3.0 is a new hard macro for a square slot, with the function of release 2.1 (status bit 55, ``clipped``,
included), synthesized and laid out afresh at 7.69 ns. The ports, the word format, the ring's bit map, every port
budget, the modes and the pin sides and order are those of 2.1. A chip that integrates 3.0 needs a new floorplan
for the block, new pin routing on the west edge and every new view. Its figures come from the record run r33 and the
release run r34, which built the same layout byte for byte, and the hand-off folder comes from r34 at d554df5.

* **Outline.** The block is 1482.24 x 1481.76 um (2.196 mm2), square within 0.04%, in place of 2.1's 2087.04 x
  1050.84 um. The core is 1466.88 x 1466.64 um, set in by 7.68 um east and west and 7.56 um south and north, as
  before. The die area of 2.1 was 2.193 mm2.
* **Pins.** The stream pins keep their coordinates: the south edge from x = 10.08 to 331.68 um in the DMA's order,
  2.4 um apart on Metal2, so the DMA abuts the block's south-west corner as before. The 26 west pins stay centred on
  the west edge, 4.2 um apart on Metal3, and now run from y = 688.38 um (``scan_in[0]``) to 793.38 um
  (``scan_out[7]``). The generated pin table gives every pin's centre.
* **Supply pins.** 19 ``VDD`` and 20 ``VSS`` stripes on TopMetal1, 2.2 um wide and 75.6 um apart per net, run over
  the full core height (y = 7.34 to 1474.42 um, some ``VSS`` stripes 0.41 um more at either end). The westernmost is a
  ``VSS`` stripe at x = 20.18 um, the first ``VDD`` stripe lies at x = 57.98 um and the easternmost is a ``VSS`` stripe
  at x = 1456.58 um. The stripes are 42% longer than 2.1's, and the block's drop figure assumes that the chip feeds
  them along their length, so the chip's TopMetal2 straps must cross them over the whole block (section Supply pins).
* **Macros.** The six banks stand in two rows each. The chip sees them only through the abstract, which obstructs
  Metal1 to TopMetal1 over the whole outline as before, but their places decide where the block's heat and the SRAMs'
  supply current sit:

  =============  ======  ==============================  ============================================
  bank           orient  lower left corner (um, die)     place
  =============  ======  ==============================  ============================================
  ``u_fore0``    R0      319.48, 1282.86                 north core edge, west
  ``u_aft0``     R0      746.12, 1282.86                 north core edge, east
  ``u_fore1``    R0      319.48, 1011.52                 80 um below ``u_fore0``
  ``u_aft1``     R0      746.12, 1011.52                 80 um below ``u_aft0``
  ``u_look1``    MX      690.08, 7.56                    south core edge, flush east
  ``u_look0``    MX      690.08, 226.34                  100 um above ``u_look1``, flush east
  =============  ======  ==============================  ============================================

* **Scan.** The flag's register and its two-flop synchronizer are now on the chains, which hold 794 flops on chains
  0 to 2 and 4 to 6, 795 on chain 3 (all ``clk``) and 132 on chain 7 (``ring_clk``), 5,691 in all. Scan loads and
  reads the flag and its synchronizer, so the test program no longer holds ``ring_shift`` high in the ring chain's
  capture cycles. The flag's path into the synchronizer crosses from ``clk`` to ``ring_clk`` untimed, so a capture
  that pulses both clocks leaves the first stage unknown and the pattern generator must mask it.
* **Clock and timing.** The clock tree is new: the mean ``clk`` arrival is 1.847 ns at the slow corner and 0.783 ns
  at the fast one, against 1.750 and 0.739 ns in 2.1, and every port budget counts from it as before. The worst
  setup slack is +0.410 ns and the worst hold slack +0.063 ns; every input keeps at least +0.0950 ns of hold in the
  setting of the timing views.
* **Power.** Full-load standard-cell power is 32.89 mW against 31.07 mW in 2.1, mostly from the longer wires (2.26 m
  routed against 1.99 m). Quarter load takes 27.3% and idle 4.0% of it.

What changed for the chip in release 2.1
----------------------------------------

Release 2.1 is a metal-only ECO on the final layout of release 2.0. It adds one status bit and changes nothing else
at the block's boundary:

* Status bit 55, ``clipped``, is set when the tail saturates a velocity or a displacement to 16 bits, which happens
  when ``vs`` or ``ds`` is too large for the scene. It is sticky and clears with the packet errors, at a core reset
  and when the core takes a set with ``clear``. Its timing and its order against a clear are in ATI velocity engine:
  interface, sections Configuration ring and Collisions and ordering. Release 2.0 reads the bit as zero, so software
  that ignores it works with both.
* The outline, the pins with their order, layers and shapes and the supply pins are those of 2.0, and the hand-off
  LEF abstract of r30 equals that of r28 byte for byte. Every port budget and the word format are those of 2.0. A chip that has integrated 2.0 keeps its floorplan and
  its pin routing.
* No cell was added, removed, moved or resized, fill included, so the base layers are those of 2.0. The ECO rewired
  ten spare cells and routed 28 nets again, which changes the masks Metal1 to Metal5 and Via1 to Via4 (the generated
  table Masks changed by the ECO). TopVia1 and TopMetal1, which carry the grid and the supply pins, are unchanged.
* The chip must take the new GDS, netlist, SPEF and Liberty views of 2.1, because the wiring and the timing inside
  changed slightly: the worst setup and hold slacks are those of 2.0 (+0.530 and +0.078 ns, r29), and the 23 clock
  sinks below the net that clocks the new flag arrive 12 to 15 ps later at the slow corner.
* The flag's register and its two-flop synchronizer are spare flops outside the scan chains, so the chains are those
  of 2.0 (794 x 7 on ``clk`` and 130 on ``ring_clk``). Scan does not test the flag, its five gates or its
  synchronizer. In capture cycles of the ring chain the test program must hold ``ring_shift`` high, since otherwise
  the synchronizer's unknown output reaches ``ring_high[7]`` and the enable of the ring register's clock gate, which
  a pattern generator would see as unknown in all 16 status captures.

What changed for the chip in release 2.0
----------------------------------------

The outline, the signal pins with their order, layers and positions, the supply pins and every port budget are those
of release 1.2. A chip that has integrated 1.2 keeps its floorplan, its pin routing and its constraints at the block's
boundary. It must take the new hand-off views, because the clock tree, the timing and the layout inside are new:

=============================================  ==================================  ==================================
item                                           release 1.2 (r22)                   release 2.0 (r26)
=============================================  ==================================  ==================================
``clk`` period                                 8.51 ns                             7.69 ns
``clk`` mean arrival, slow / fast              1.834 / 0.794 ns                    1.750 / 0.739 ns
word latency at the ports                      25 to 28 cycles                     27 cycles for every look cell
least hold of the stream inputs, views'        +0.048 ns, from 56 delay cells      +0.1157 ns, from the repair after
setting, fast                                                                      routing
spare clusters                                 57, placed by the ECO               57, placed by the flow before
                                                                                   placement, 50 at new centres
scan chains (``clk`` / ``ring_clk``)           778 x 6 and 777 / 130               794 x 7 / 130
standard-cell power, full load                 27.628 mW                           31.058 mW
=============================================  ==================================  ==================================

* The phase engine is now a pipeline of two stages at two CORDIC steps a cycle, so no look cell waits for it. With the
  output FIFO empty, every word is valid on ``m_axis`` 27 cycles after the read of its look cell's last pixel (section
  Streams).
* The new layout has a new clock tree, so the insertion delay that the chip's tree must match is new (section Clocks).
* Release 1.2 lifted the hold of the short input paths with delay cells placed by its ECO. Release 2.0 has no ECO, and
  its repair after routing times the inputs in the setting of the timing views and lifts every timed input to at least
  0.03 ns there (section Streams).
* The spare clusters follow the same grid, mix and reach as in release 1.2, but the flow places them before the logic,
  so most of them stand at new places (section Spare cells).
* Power is higher, mostly because the clock runs 11% faster (section Power and IR drop).

The ring, its 20 ns budgets and its 40 ns clock, the shift mode at 40 ns with its ``scan_en`` budget of 16 ns, the
reset behaviour and the start-up order are those of release 1.2.

Outline and pins
----------------

The block is 2162.40 x 1088.64 um (2.354 mm2, sign-off of r41), the specification's 2:1 outline with its long edge
south, 1.986 times as wide as it is high. Release 5.0 had the same outline, release 4.0 was 2139.84 x 1077.30 um, release 3.0 a square of
1482.24 x 1481.76 um and release 2.1 2087.04 x 1050.84 um. The core is 2147.04 x 1073.52 um. It is set in from the die edge by 7.68 um on the east and
west and by 7.56 um on the south and north, which is the margin of 7.5 um rounded up to the site width and the row
height. The four tile banks stand in two rows of two in the north, the upper row on the north core edge and the lower
one 80 um below it. The two banks of each row stand 60 um apart, and each row is centred east to west. The two look
banks stand side by side at the east end of the south core edge.

Every signal pin is a 0.2 x 0.72 um shape on the die edge, placed as follows:

==================================  ===========================  ======  ======  ===================
pins                                edge                         layer   pitch   span (um)
==================================  ===========================  ======  ======  ===================
streams (135)                       south, listed west to east   Metal2  2.4 um  x = 10.08 to 331.68
clocks, resets, ring and test (34)  west, listed south to north  Metal3  4.2 um  y = 475.02 to 613.62
==================================  ===========================  ======  ======  ===================

The stream pins follow the tile DMA's pin order from west to east: ``s_axis_tdata[0]`` to ``s_axis_tdata[63]``,
``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``, then ``m_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``. They lie west of the look banks, and the DMA meets
the block at the west end of its south edge. The west pins are centred on that edge, from ``scan_in[0]`` to
``scan_in[7]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_sin``,
``ring_shift``, ``ring_load``, ``ring_sout``, ``scan_out[0]`` to ``scan_out[7]``, ``mbist_start``, ``mbist_done``
and ``mbist_fail[0]`` to ``mbist_fail[5]``. The generated pin table (Pins, delivered as ``ati_engine_pins.rst``)
gives every pin with its side, order, layer and centre. In r41 the stream pins keep their coordinates of releases 2.0
to 5.0, pin for pin, and every pin is where 5.0 has it. Against 4.0 the west pins keep their order and pitch and stay
centred on the west edge with the eight pins of 5.0 after ``scan_out[7]``, so the 26 pins of 4.0 lie 11.34 um lower.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block's signals are routed on Metal2 to Metal5, and its grid has Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps. The abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip must therefore
put nothing of its own on Metal1 to TopMetal1 over the block, and it may route and strap over it on TopMetal2 only. In
r41 sign-off's routing check found no signal net above Metal5 and no supply net above TopMetal1, and the hand-off
GDS, read with KLayout, has no shape on the TopMetal2 layer (134) in any of its cells.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on TopMetal1, 28 vertical stripes of ``VDD`` and 29 of ``VSS``, 2.2 um wide, which run
over the full height of the core (y = 7.34 um to 1081.30 um, a few stripes 0.41 um more at one end). Each net repeats
every 75.6 um, and the two nets alternate 37.8 um apart. The westernmost stripe is a ``VSS`` stripe at
x = 33.78 to 35.98 um, the first ``VDD`` stripe lies at x = 71.58 to 73.78 um, and the easternmost is a ``VSS``
stripe at x = 2150.58 to 2152.78 um (r41, the same stripes as in 5.0). The offset is chosen by the grid script so that no stripe
straddles the edge of a bank's grid and each tile row's gap holds a stripe of each net; every TopMetal1 shape of the
supplies is such a stripe. Release 4.0 had 28 stripes of each net from x = 20.18 um and one more ``VDD`` shape in the
gap between the tile banks, release 3.0 19 and 20 stripes, 1,467 um long, and release 2.1 27 and 28, 1,036 um long.

The chip's grid should cross the block with TopMetal2 straps running east to west over the TopMetal1 stripes, with a
TopVia2 at each crossing of a strap and a stripe of the same net. The straps must cross the stripes over the whole
height of the block, not only near its north and south edges, because the block's drop figure takes every stripe as
fed along its length. Fed from its ends alone, a stripe's drop would grow with the square of its length. The strap
pitch is otherwise the chip's choice. The static drop limit of the block (3% per rail, see Power and IR drop) is the
block's own share, and the chip's grid above it has its own budget.

Antenna diodes on the inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input has an antenna diode (``sg13g2_antennanp``) on its net inside the block, in the first row in front of its
pin where a cell may stand. The diodes of the west pins sit at the core edge, about 7 um from their pins. Those of the
stream pins sit just behind the band that is kept free for the stream wires, about 30 um from their pins. Each diode
is joined to its pin on the pin's own layer, so the wire from the pin reaches no gate without it. The abstract gives
every input pin the diode's diffusion area (``ANTENNADIFFAREA``, 2.0154 um2) besides the gate area of its net and the
metal areas that the net has inside the block.

A chip-level antenna check adds the chip's metal on a net to the block's metal areas given on the pin and divides the
sum by the gate area. Without diffusion on the net, the kit limits this cumulative ratio to 200 on every metal layer.
In release 1.0 ``ring_load`` had no diode and already reached 196 inside the block (r13), so a few micrometres of chip
wire broke the rule, and only a diode at the chip side could mend it. With the diode on the net, a check that reads
the pin's diffusion area applies the kit's diffusion rule instead, whose limit grows with the diffusion area. For one
diode the router's check applies a limit of 40,308. As an example, we checked a chip net of 300 um of Metal5 ending on
``ring_load`` with the router's antenna check. It gave a cumulative ratio of 528 against 200, a violation, with the
abstract of r13, and 508 against 40,308 with the abstract of r14.

The chip's antenna check must therefore read the diffusion area of the block's pins. With the diodes in place, the
router no longer keeps the inputs below 200 inside the block, and a check that ignored the diodes would flag some
inputs before any chip wire is added (``scan_in[6]`` has 1,025 on Metal5 in r41, and 42 of the 86 inputs exceed 200
on their top layer).

The generated table Antenna ratios of the inputs gives every input with its diode, its in-block ratio on the layer
where the ratio comes nearest to its limit, and the margin left, and also the ratio on the top layer of the net, where
the whole net is joined and a chip wire adds to it. On the layout of r41 the smallest margin is 4.1% of the limit, on
``s_axis_tdata[62]`` (192 of 200 on Metal4, below the Metal5 wire that joins the diode). On the top layer every input
keeps at least 97.5% of its limit (``scan_in[6]``). Release 5.0 left 6.5% on ``s_axis_tdata[53]`` and at least 97.3%
on the top layer (r39), release 4.0 4.0% and 95.8% (r36), release 3.0 5.9% (r33), and release 2.0 1.4% (r26).

Clocks
------

==============  ==============  ==============  =====================================================
clock           functional      scan shift      use
==============  ==============  ==============  =====================================================
``clk``         7.69 ns         40 ns           everything except the configuration ring
``ring_clk``    40 ns           40 ns           ring register, holding register and status capture
==============  ==============  ==============  =====================================================

The two clocks are asynchronous to each other, and every path between them ends on a synchronizer (two flops, four
for the request toggle) or on the
core's copy of the ring's holding register, each bounded to one core cycle (7.69 ns). The block was closed with a
clock uncertainty of 0.255 ns for setup and 0.05 ns for hold and a derate of 5% either way, which must cover the
jitter of the chip's clocks.

Each clock pin drives a tree inside the block. Its insertion delay, taken as the mean clock arrival at the registers
that face the ports, and the skew over those registers are these (sign-off timing of r41, functional mode):

==============  ======  =====================  ==========  ===============  =========================
clock           corner  mean arrival (ns)      skew (ns)   port registers   release 5.0 (r39, ns)
==============  ======  =====================  ==========  ===============  =========================
``clk``         slow    2.035                  0.127       235              1.689
``clk``         typ     1.279                  0.093       235              1.083
``clk``         fast    0.841                  0.073       235              0.735
``ring_clk``    slow    0.696                  0.037       22               0.733
``ring_clk``    typ     0.442                  0.017       22               0.470
``ring_clk``    fast    0.295                  0.009       22               0.320
==============  ======  =====================  ==========  ===============  =========================

Release 4.0 had 1.873 and 0.803 ns for ``clk`` at the slow and the fast corner (r36), release 3.0 1.847 and 0.783 ns
(r33), and release 2.0 1.750 and 0.739 ns (r26), which 2.1 kept (r30). Sign-off's ``clock_skew_ns`` over all
registers is 0.346 ns (r41) against 0.203 ns in 5.0 (r39).

Every port budget of the block counts from this mean arrival, not from the clock pin. This applies to the 3.4 ns on
each side of the streams, the 20 ns of the ring and the 16 ns of ``scan_en`` in the shift mode. The chip must
therefore deliver ``clk`` to the block's ``clk`` pin earlier than to the DMA's registers by the block's insertion
delay, which in a balanced chip tree means treating the pin as a sink with the delay of the table. Otherwise the chip
must account for the difference in its own timing. The same holds for ``ring_clk`` and the register that drives the
ring, and for the test controller's registers on the memory test pins. A chip tree balanced for an earlier release
must be balanced again with the figures above, since 5.1 has a new tree.

Setup is checked at the slow corner, where 2.035 ns is the figure that matters. Hold is checked at the fast
corner, where the figure is 0.841 ns. As an example, a chip that delivers ``clk`` to the block and to the DMA at
the same moment makes the block's registers see the edge 2.035 ns late at the slow corner. That comes out of the
3.4 ns that the DMA has for the path from ``m_axis_tdata`` into its registers. At the fast corner the block's input
registers then sample 0.841 ns after the DMA's edge, and the DMA's clock-to-output and wire delay must make up
those 0.841 ns for hold.

The Liberty views carry the insertion delay in their arcs, so a chip-level timing run with them sees it without
further constraints. For example, the slow view of r41 gives about 2.45 ns from ``clk`` to ``m_axis_tdata[0]`` at the
smallest load and slew, of which 2.035 ns is the tree. The views also carry minimum and maximum clock tree path arcs
on both clock pins.

The worst slacks of the layout of r41 are these, in the functional mode unless stated otherwise. The first four
rows are sign-off's timing. Sign-off names only the worst path of each check, so the two ``scan_en`` rows come from
the flow's own timing of the same layout, which gives the first four rows to within 0.1 ps.

==========================================  ======  ==========  ===============================================
check                                       corner  slack (ns)  end point
==========================================  ======  ==========  ===============================================
setup                                       slow    0.390       the tail's phase engine (``second_x[23]``)
hold                                        fast    0.062       an address pin of a tile bank's BIST port (``u_fore0``)
output setup                                slow    2.672       ``scan_out[5]``
output hold                                 fast    0.131       ``m_axis_tdata[46]``
``scan_en`` setup, shift mode               slow    20.243      a scan flop's SCE in the ring's holding register
``scan_en`` hold, shift mode                fast    0.221       a scan flop's SCE in the input's skid register
==========================================  ======  ==========  ===============================================

The memory test's worst path is a look bank's compare at +0.617 ns (``u_look0``). Release 5.0 kept +0.309 ns of
setup, on that compare, and +0.047 ns of hold (r39), release 4.0 +0.493 and +0.078 ns (r36), release 3.0 +0.410 and +0.063 ns (r33), and release 2.1 +0.530 and +0.078 ns (r30).

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low, asserted asynchronously and released
through a synchronizer in their own domain, and the chip may drive them from any source without synchronizing them.
The constraints bound an assertion inside the block to one core cycle (7.69 ns). Each reset acts on its own domain
alone and neither raises nor blocks a transfer in the other. The two can therefore be asserted and released in any
order.

After a core reset, ``s_axis_tready`` and ``m_axis_tvalid`` stay low for at least the first two ``clk`` rising edges
after ``rst_n`` rises. Everything in flight is dropped, and the staged configuration returns to its reset values
(``vs`` = ``ds`` = 1.0, ``m`` = 4.0, ``N`` = 8). From the first or second ``ring_clk`` rising edge after ``rst_n``
falls, the ring refuses loads until the core is ready again, 16 ``clk`` cycles after the core's reset has been
released inside, and shows this as ``core_reset`` in its status word. After a
ring reset the ring ignores ``ring_shift`` and ``ring_load`` for the first two ``ring_clk`` rising edges and captures
no status on them, so the status word is first captured on a later edge with ``ring_shift`` low, and the core keeps
its set and its traffic.

We suggest this order at start-up and after every core reset:

1. Release ``ring_rst_n`` and ``rst_n`` with both clocks running.
2. Read the status word over the ring until ``core_reset`` is 0.
3. Load the configuration set, and read the status until ``busy`` is 0 and ``cfg_loaded`` is 1.
4. Start the DMA. The engine drops tiles until one carries strip start.

A load that comes while ``core_reset`` is set is refused and sets ``overrun``. In test, ``test_mode`` high bypasses
both reset synchronizers, and the reset pins then act on the registers directly. The full behaviour is given in ATI
velocity engine: interface, section Resets.

Streams
-------

Both streams follow AXI4-Stream and run on ``clk``. ``s_axis`` carries 64-bit tile beats from the DMA (with ``tlast``
and ``tuser``), and ``m_axis`` returns one 64-bit word per look cell (with ``tlast``). Their formats are in ATI
velocity engine: interface, sections Input stream and Output stream. The budgets outside the block are these, counted
from the mean clock arrival at the port registers:

===  ==========================================================================================  ========  ========
dir  ports                                                                                       max (ns)  min (ns)
===  ==========================================================================================  ========  ========
in   ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``m_axis_tready``  3.4       0
out  ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``                    3.4       0
===  ==========================================================================================  ========  ========

The DMA's side keeps the 3.4 ns of release 1.2 on the input and on the output paths alike. At 7.69 ns that is 44% of
the period, more than the DMA's share of 40% (3.08 ns), so the block was closed against a budget 0.32 ns tighter than
the abutment needs. The 0 ns minimum lets the DMA change its outputs right at the clock edge, and the block covers the
hold of its inputs. On the output side the DMA's registers have their wire delay and the block's output hold slack,
0.131 ns at the fast corner (r41), to cover their own hold.

The block covers the hold of its inputs even when the DMA drives them through a strong driver with the short end of
its budget. In the setting of the timing views, with no driving cell, every timed input keeps at least 0.03 ns of hold
at the fast corner. In r41 the stream inputs keep at least +0.0623 ns (``s_axis_tdata[4]``) and the other inputs at
least +0.0898 ns (``scan_in[7]``). Release 5.0 kept +0.1184 and +0.0892 ns (r39), release 4.0 kept +0.1269 and +0.0975 ns (r36), release 3.0 +0.1263 and
+0.0950 ns (r33), release 2.0 +0.1157 and +0.0953 ns (r26), and release 2.1 at least +0.0877 ns on every input (r30). The generated table Hold of the stream
inputs gives each stream input's figure on the layout and from the fast timing view. Read the view's hold requirement
in the row of the chip's clock transition: its largest value lies at the table's slowest transition (2.455 ns) and is
about 0.26 ns above the value at a sharp edge.

The sign-off timing assumes that an ``sg13g2_buf_4`` drives each data input, an ``sg13g2_buf_8`` of the chip's tree
drives each clock pin, and each output sees 10 fF, which is a ``buf_4`` input and about 40 um of wire. A weaker driver
or a longer wire at the chip level is outside what the block was closed with, and the chip must time it.

With ``s_axis_tvalid`` and ``m_axis_tready`` held high at zero drift, the engine accepts 998 pixel pairs in 1000
cycles, as before. A look cell's word is pushed into the output FIFO exactly 26 cycles after the fore read request of
the look cell's last pixel, which an RTL assertion checks and which held in all 12 testbench runs of r41. So with the
FIFO empty, the word is valid on ``m_axis`` 27 cycles after that read. It comes later only when words ahead of it wait
in the FIFO for ``m_axis_tready``. The testbench measured 998 pairs and 27 cycles for every look cell (r41), as in
releases 2.0 to 5.0 (r26, r33, r36, r39). Release 1.2 gave 998 pairs and 28 cycles (r22), with 25 to 28 cycles by look cell,
and the limit is 34 cycles.

Configuration ring
------------------

The ring is a 64-bit shift register on ``ring_clk`` with the ports ``ring_sin``, ``ring_shift`` and ``ring_load`` in
and ``ring_sout`` out. Its budgets are 20 ns at most and 0 ns at least on each side, counted like those of the
streams. A host writes a set by shifting 64 bits in, least significant bit first, with ``ring_shift`` high, and then
pulsing ``ring_load`` with ``ring_shift`` low. The 64 bits that come out meanwhile are the previous contents, with the
status word captured just before the first shift in bits 63:48. A load is accepted only while the ring is neither
``busy`` nor sees ``core_reset``, and a refused load sets the sticky ``overrun``. After an accepted load ``busy``
clears within 4 ``ring_clk`` cycles. A strip whose first header is accepted more than 10 ``clk`` cycles after the
accepting ``ring_clk`` edge takes the new set, one accepted before that edge the old one, and every strip keeps its
set whole. The bit map, the status bits and the exact window are in ATI velocity engine: interface, sections
Configuration ring and Loading a set.

Scan
----

The block has full scan in eight chains, stitched in the layout. No chain crosses between the clocks, so no lockup
latch is needed as long as each chain is shifted on its own clock. The chains of r41 are these:

==============  ==============  ===============  ============  ========================
chain           input           output           clock         flops
==============  ==============  ===============  ============  ========================
0, 2, 4, 6      ``scan_in[i]``  ``scan_out[i]``  ``clk``       825 each
1, 3, 5         ``scan_in[i]``  ``scan_out[i]``  ``clk``       824 each
7               ``scan_in[7]``  ``scan_out[7]``  ``ring_clk``  132
==============  ==============  ===============  ============  ========================

The 5,904 flops on the chains include the memory test's 207 flops, the register of the ``clipped`` flag (status bit
55) on a ``clk`` chain and its two synchronizer stages on chain 7, the ``read_half`` register of each tile bank and
the request's four synchronizer stages. Release 5.0 had 5,902 flops on the chains (r39), release 4.0 5,695 (r36) and
release 3.0 5,691 (r33). The 84 spare flops are on no chain. The chains run in columns of the core, so a chain covers
a slab of columns and the longest straight hop between two of its flops is 326 um (r41, 416 um in r39); its ports
are on the west edge, so a port net runs up to 2.54 mm into the block. The
hand-off file ``ati_engine_scan_chains.txt`` gives each chain's flops in shift order with their scan data input and
the pin that feeds the next link, the chains' ports and clocks, the settings that hold during shift and capture, and
the 60 flops that capture from the other clock, which the pattern generator must mask in a capture that pulses both
clocks (or pulse one clock in each capture). In the shift mode both clocks run at
40 ns (25 MHz) from their own pins, with ``test_mode`` high and ``scan_en`` high while the chains shift. ``test_mode``
bypasses both reset synchronizers, so each reset pin then reaches the registers of both clocks directly, and the test
program must hold ``rst_n`` and ``ring_rst_n`` steady while it shifts and captures. The scan ports keep their
functional budgets in both modes, 3.4 ns on ``clk`` for chains 0 to 6 and 20 ns on ``ring_clk`` for chain 7. In
functional use ``scan_en`` and ``test_mode`` must be held low, and ``scan_out`` then carries no function. Shifting
leaves every register with arbitrary contents, so the test program must return to functional use through a core reset
(``rst_n``, and ``ring_rst_n`` for the ring).

``scan_en`` comes from the chip's test controller, not from the DMA. Inside, a buffer tree takes it to about 5,700
scan flops and to the test enable of every clock gate. It is timed in the shift mode on each clock into every SE and
SCE pin, with 16 ns at most (40% of the shift period) for the controller's register and wire and 0 ns at least, both
counted from the mean clock arrival. The 0 ns minimum allows a controller register on the same clock to change
``scan_en`` right at the edge, because the block's own tree covers the hold.

With ``test_mode`` high the six banks stay on their BIST port, and while ``scan_en`` is high no access reaches them, so
their contents survive the shift. In a capture cycle the BIST port performs whatever the captured port registers
drive. ``test_mode`` must change only while ``rst_n`` is low.

The project's scan check shifts patterns through all eight chains, and it passed in r41 with no mismatch. Capture is
proved on the final netlist: with ``test_mode`` high and ``scan_en`` low the netlist equals the RTL at its outputs and
the macros' pins (the project's ``scan-capture``, with its failing case, r41). Patterns and fault coverage are the
chip's ATPG's; this project has no ATPG program, and the chip's ATPG sees each macro as a black box.

Power and IR drop
-----------------

Power is taken at the typical corner (1.20 V, 25 C) on the final netlist with the typical parasitics, with the
activity of three testbench runs over their steady windows: full load, quarter load (input valid one cycle in four)
and idle. The clock network holds the tree's buffers and inverters and the clock gates, while the registers' own clock
pins count with the registers. These are the figures of the project's own power check, on which the power targets are
set:

====================  =================  =========  =============  ========  ==========
load (r41)            clock network      registers  combinational  SRAMs     total (mW)
====================  =================  =========  =============  ========  ==========
full                  7.335              13.944     10.597         27.152    59.029
quarter               2.741              3.585      2.485          2.578     11.389
idle                  1.073              0.279      0.004          0.001     1.358
====================  =================  =========  =============  ========  ==========

The standard cells take 31.877 mW at full load. They take 27.6% of that at quarter load and 4.3% at idle, against
limits of 40% and 15% (ATI velocity engine: design plan, section Power), and 96.68% of the flops are behind a clock
gate (r41). Release 5.0 took 32.639 mW, with 27.8%, 4.4% and 96.71% (r39), release 4.0 32.977 mW (r36), and release
3.0 32.891 mW (r33). The new tree's clock network takes 0.68 mW less than 5.0's, with 1,207 buffers and inverters and
127 clock gates. The SRAMs draw 27.15 mW at full load, as in 5.0 (27.14 mW). The routed wire is 2.31 m against 5.0's
2.34 m (r39) and 4.0's 2.19 m (r36). The spare cells draw leakage only.

A run of the memory test draws 47.08 mW, 41.62 mW of it in the six macros, with the function idle (sign-off's power
on the bench's clean run of the test, r41's layout), for 57.14 us, 2.69 uJ a run. On 5.0's layout it drew 47.30 mW
(r39).

The timer that gives these figures weights a macro's ``when`` states as if its enables were independent, so it books
a quarter of a tile bank's clock edges as a write with a read, which the wrapper never does. With the wrapper's real
states the same energies give about 5 mW more for the four tile banks at full load (Runs, r38). The activity comes from a zero-delay simulation, and
glitch power is not counted (see Open points).

The static drop limit is 3% per rail at the typical corner, which is 36 mV of 1.2 V. Sign-off takes its activity from
the full-load testbench run and counts 65.06 mW in all (r41). That is 6.03 mW more than the full-load total above, all
of it internal power of the standard cells, because sign-off's timer weights the Liberty's default internal power
tables otherwise. Liberty applies a cell's default table only to the states that no condition covers, and sign-off
adds it in every state (design review, finding G1). With that activity sign-off found this drop in r41:

===========  =================  ===============
rail         drop               worst point
===========  =================  ===============
``VDD``      0.078% (0.94 mV)   (395, 737) um
``VSS``      0.128% (1.53 mV)   (395, 734) um
===========  =================  ===============

A memory test run drops 0.057% on ``VDD`` and 0.100% on ``VSS`` (r41). The workload's drop was 0.126% in release 5.0
(r39), 0.102% in 4.0 (r36), 0.115% in 3.0 (r33) and 0.103% in 2.1 (r30). Sign-off takes each rail's TopMetal1 pin shapes as ideal
supplies along their whole length, so these figures hold only where the chip feeds the stripes along their length
(section Supply pins).

Static drop grows with the current that the grid carries, so sign-off's higher count gives the larger drop. Quarter
load and idle draw less than full load in every part of the power table, and their drop stays below the full-load
figure, which bounds them.

Spare cells
-----------

The block holds 84 clusters of 14 spare cells for metal-only fixes after hand-off, so that a fix of one gate, a
register or a select needs no new placement and no new integration. The flow places them on a 12 x 7 grid of the core
before any logic. A grid point that falls on a macro moves to the macro's pin edge, 20 um clear of it, or else to its
other edge, and is dropped if neither lies within half a pitch. A macro on the north or south core edge leaves corners
there that its pin edge does not reach, so a point on such a macro first moves beside the macro's end, 25 um clear of
it, where that end faces free core within half a pitch. In r41 no point is dropped, so all 84 points hold a cluster.
Every standard cell lies within 200 um, counted in x plus y, of a full cluster (166.8 um at most, from cluster 58,
r41). Release 5.0 had the same grid, with 167.1 um at most (r39), release 4.0 had 66 clusters on an 11 x 6 grid, with 195.5 um at most (r36), and release 3.0 60 on an 8 x 8
grid, with 182.4 um (r33). A cluster holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_sdfrbpq_1`` and
``sg13g2_buf_4``, a ``sg13g2_tiehi`` kept free as a constant, and a ``sg13g2_tielo`` that holds every other input of
the cluster low. The spare outputs are open, so the spares never switch and draw leakage only. The generated table
Spare cells gives every cluster's centre and every cell's place and master.

A fix disconnects the inputs it needs from the cluster's tie net (``spare_CC_low``) and wires them and the output on
Metal2 to Metal5. The spare flop is on no scan chain, and its clock and reset pins are on the tie net. A fix that uses
it must give it a clock from the nearest leaf of the tree and a reset, stitch it into a chain and time the result.

A fix with a spare gate 200 um from its path adds 0.3 to 0.4 ns at the slow corner, because its wire runs to the
cluster and back (design review, finding P2). Every path of r41 keeps at least +0.390 ns of setup, and every cell is
within 167 um of a cluster, so by that estimate a one-gate fix from the nearest cluster fits on most paths. On the
one endpoint within 0.4 ns of the clock, in the tail's phase engine, it may not at the top of the estimate. Release
5.0 kept +0.309 ns (r39), 4.0 +0.493 ns (r36) and 3.0 +0.410 ns (r33).

Hand-off views
--------------

The hand-off folder holds these files, all from the layout of release 5.1 in its release run r42:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``ati_engine.gds``
     - layout
   * - ``ati_engine.lef``
     - abstract, with antenna gate and diffusion areas on every signal pin and the obstruction of Metal1 to TopMetal1
   * - ``ati_engine.v``
     - final netlist
   * - ``ati_engine_slow.lib``, ``ati_engine_fast.lib``
     - timing views of the functional mode, each written in a session of its own corner
   * - ``ati_engine_views_slow.sdc``, ``ati_engine_views_fast.sdc``
     - constraints the timing views were made with, the functional ones without the driving cells
   * - ``ati_engine_slow.spef``, ``ati_engine_typ.spef``, ``ati_engine_fast.spef``
     - parasitics of the final layout
   * - ``ati_engine_func_slow.sdc``, ``ati_engine_func_typ.sdc``, ``ati_engine_func_fast.sdc``,
       ``ati_engine_shift_slow.sdc``, ``ati_engine_shift_typ.sdc``, ``ati_engine_shift_fast.sdc``
     - constraints of each mode at each corner, with the reference of the port budgets written out as an explicit
       reference pin, so no script is needed to read them
   * - ``ati_engine_pins.rst``
     - pin table (Pins)
   * - ``ati_engine_spare_cells.rst``
     - spare-cell clusters with every cell's place and master (Spare cells)
   * - ``ati_engine_input_hold.rst``
     - hold of each stream input at the fast corner, on the layout and from the fast view (Hold of the stream
       inputs)
   * - ``ati_engine_scan_chains.txt``
     - scan chains for the chip's ATPG: each chain's flops in shift order with their scan pins, its ports and clock,
       the settings of shift and capture, and the flops that capture from the other clock
   * - ``ati_engine_power_full.rpt``, ``ati_engine_power_quarter.rpt``, ``ati_engine_power_idle.rpt``
     - power reports of the three loads at the typical corner, each with its window, simulation logs and inputs
   * - ``README.rst``
     - the files with their corners and modes, and the power table

Caveats:

* The kit has no corner rules for the extractor, so the slow and fast SPEFs are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's are. The Liberty views are made from them. Their corner figures
  are therefore estimates, and only the typical SPEF is a direct extraction.
* The Liberty views were written from constraints without driving cells. Their arcs hold the block's own delays, and
  the chip's driver counts in the chip's timing. They cover the functional mode only.
* Each constraint file names the register clock pin whose arrival equals that corner's mean arrival, so the files
  differ from corner to corner. The pins are those that sign-off's timing picks, and a plain OpenSTA session with the
  hand-off files gives sign-off's slacks to within a few picoseconds (r41's hand-off check). The netlist leaves out the antenna diodes that the
  SPEF names, which accounts for that difference on input paths.
* The GDS carries no metal fill, and the kit's density rules were not run on the block. The chip's fill must cover
  the block's area on Metal1 to TopMetal1 where the chip's density rules need it, and the chip's density check must
  take the block's own shapes in; fill must keep out of the macros, whose layouts are the kit's, and must not touch
  the block's supply stripes or pins. DRC of the block with the kit's main and extra rules is clean without fill
  (r41).
* The abstract gives each pin the gate area and the diffusion area of the cells that its net reaches inside the block,
  and the block's metal areas on the net, checked against the final database. These areas let the chip's router and
  antenna check judge the nets that end on the block (see Antenna diodes on the inputs).

Open points
-----------

These weaknesses of the block concern integration. All but two, the feed of the supply stripes and the last, are
listed with the others in Runs, section Weaknesses found so far.

* The slow and fast parasitics, and so the Liberty views and the corner figures of these notes, rest on the scaled
  nominal extraction.
* Power comes from zero-delay simulation. Glitch power is not counted, and data flops without reset that are never
  written stay unknown and count no toggles for most of the idle window.
* The project's power figures rest on the router's timer applying Liberty's rule to the default internal power tables.
  Sign-off's timer weights them otherwise (design review, finding G1), and no check fails if a timer changes its
  weighting.
* The scan check shifts only. Capture is proved on the final netlist at the outputs and the macros' pins, with
  registers free, so a capture fault seen only through scan-out is not caught by it. Patterns and fault coverage are
  the chip's ATPG's.
* The RTL assertions, the phase engine's schedule and the 26-cycle word delay among them, run in the project's own
  simulator runs and in sign-off's bench and coverage runs, but not in its gate-level and mutant runs.
* The flag of status bit 55 crosses from ``clk`` into its synchronizer on ``ring_clk`` untimed. A capture that pulses
  both clocks therefore leaves the synchronizer's first stage unknown, and the pattern generator must mask it.
* The block's drop figures take the TopMetal1 stripes as fed along their length, so the chip's straps must feed them
  over the whole height of the block (section Supply pins). No check of the block sees how the chip feeds them.
* The input diodes protect a chip wire only where the chip's antenna check reads the diffusion area of the block's
  pins, as described under Antenna diodes on the inputs.
* The memory test finds the faults of March C- on two backgrounds and a mask pass, but not a coupling between two
  bits of the same parity in one word, and neither it nor scan observes the function's side of the macros (design
  review, R50-6, R50-7). The kit's macro has no repair. A run started during traffic has an undefined result, and the
  block does not refuse it.
* The macro power figures weight the macros' states as if their enables were independent, which leaves the tile
  banks about 5 mW low at full load (Runs, r38).
* Full-load standard-cell power (31.877 mW, r41) is taken at 7.69 ns, so it cannot be set against release 1.0's
  27.253 mW at 8.51 ns directly. Per clock cycle it is 245.1 pJ, 5.7% above release 1.0's 231.9 pJ, 4.3% above
  release 1.2's 235.1 pJ, 2.6% above release 2.1's 238.9 pJ (r30), and 3.3% and 2.3% below releases 4.0's 253.6 pJ
  (r36) and 5.0's 251.0 pJ (r39).
