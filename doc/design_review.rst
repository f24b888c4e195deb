Design review
=============

The architecture plan was reviewed before any design work, against the block implementation specification, by
readers who had no part in it. Each finding below came with a failing case worked through the plan. A second set of
cases (S1 to S4) was found later by reading the plan and the specification, with nothing run. Every finding that held
changed the design plan, and each has a bench run that covers it. Run names are those of the testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At zero drift the sums of look cell (row 0, block 0) reach the look banks in the cycle in which the first pixel
       of (row 0, block 1) issues its reference read; rows 1 to 3 collide likewise at every block boundary, and a
       single-port macro loses one access.
     - serious
     - Each look bank wrapper holds one pending write; the read takes the macro and the held write goes out in the
       next cycle. Reads and writes each come at least four cycles apart, so one entry is enough.
     - ``holds`` (reader holds of 1, 2 and 3 cycles at group boundaries, a double advance before a boundary),
       ``workload``; assertions in ``look_bank``
   * - R2
     - With 4 taps, offset 0 and drift -1/64, the carries of a column add up to 14, so a shifting tap register loses
       a cycle at every column change: 941 pairs per 1000 cycles.
     - serious
     - The tap register is loaded whole from a prefetch queue at each column's first line and shifts by the carry
       on the other lines.
     - ``drift`` (offset 0, drift -1/64 at 998 pairs per 1000 cycles)
   * - R3
     - A ring reset returns the request toggle to 0, and the core sees a change and applies a set, or not,
       depending on how many loads came before; a core reset alone likewise.
     - serious
     - A domain in reset neither raises nor blocks a transfer in the other. Each side keeps a flag set by the other
       domain's reset; after a reset each last-seen copy follows its synchronizer without acting. A core reset
       returns the configuration to reset values and clears ``cfg_loaded``; the holding register has no reset.
     - ``resets`` (each reset alone in mid-traffic after one and after two loads, an access in the first cycle after
       each reset ends)
   * - R4
     - A second load can rewrite the holding register while the core copies it, so the core takes half of each set.
     - serious
     - The core copies the holding register a fixed number of cycles after the synchronized request and answers with
       an acknowledge toggle; the ring refuses loads until then and sets ``overrun``.
     - ``quarter`` (two loads within one tile), ``idle`` (a load during idle followed by traffic)
   * - R5
     - One switching cycle at a tile boundary cannot serve both the CFAR and the tail, so a change of tiles per strip
       can split a strip.
     - serious
     - A strip takes the staged set when its first header is accepted; each stage switches when that strip's first
       pixel or look cell reaches it. The first strip after a change of ``N`` has no reference.
     - ``updates`` (an update at each tile position, with and without a change of ``N``)
   * - R6
     - A look cell masked completely in one strip gives a zero reference, which turns the CFAR off for that cell in
       the next strip and makes the ship the clutter reference in the strip after.
     - moderate
     - A zero-count reference is replaced by the previous strip's totals; with none, nothing is dropped and the
       clutter phase is zero.
     - ``target`` (a bright target filling one look cell over three strips)
   * - R7
     - With 4 taps at an offset of 1.5 samples the aft reads must lead the fore reads, so the fore bank is still
       being read when the loader returns to it: 997 pairs per 1000 cycles.
     - moderate
     - The fore half of each beat is written ``TAPS + 1`` cycles late, so each bank's write and read windows shift
       together.
     - ``workload`` (offsets 0, 1.5 and 2.5 at 998 pairs per 1000 cycles)
   * - R8
     - The planned 390 um stream pin window for 135 pins does not fit west of the look row on a 1944 um wide core.
     - moderate
     - 2.4 um pitch (about 322 um) from 10 um off the south-west corner; the pin script derives the window from the
       core width less the look row and stops if it is too short.
     - floorplan check in CI, seen to fail on a window that overlaps the look row
   * - S1
     - The fallback totals of strip ``n`` lack its last look cells when strip ``n + 1``'s first pixels are tested
       without a gap, but are complete after a 20-cycle pause, so the mask depends on stream timing.
     - serious
     - The fallback totals leave out the last block of the strip's last tile (four look cells), so they are final
       long before the next strip starts, whatever the timing.
     - ``target`` (a fully masked early look cell, with and without a 20-cycle pause between strips)
   * - S2
     - A core reset while the ring waits for an acknowledge leaves the ring waiting for ever, and every later load
       only sets ``overrun``.
     - serious
     - While the ring sees the core in reset it drops the outstanding load and refuses new ones (``overrun``); it
       accepts loads again once the core is ready.
     - ``resets`` (a core reset during an outstanding update, then a load that must be taken)
   * - S3
     - A second update can rewrite an armed set after the CFAR has switched to it and before the tail has, so one
       strip is masked with one set and scaled with another.
     - serious
     - The set is taken with the strip's first header and travels with its tiles; ring updates only write the
       staged set.
     - ``updates`` (two updates within one strip)
   * - S4
     - Nothing marks a strip's first tile, so after a core reset in mid-strip every later strip is misaligned, and
       so is a change of ``N`` staged at the wrong moment.
     - serious
     - The header carries a strip start bit. After a core reset tiles are dropped until one has it; a strip start
       at an unexpected tile sets ``err_strip`` and starts a new strip there.
     - ``resets`` (core reset in mid-strip), ``malformed`` (strip start at unexpected tiles)

Review of the signed-off block
------------------------------

A later review of the block as signed off in r07 raised the findings below, on its timing constraints, its flow and
its hand-off views. Each is fixed, or shown not to hold, by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 28

   * - id
     - failing case
     - fix or finding
     - covered by
   * - C1
     - Both modes held ``scan_en`` by case analysis, so its tree into about 7,000 SE pins and every clock gate's SCE
       pin had no setup or hold check.
     - ``scan_en`` is an input of both clocks in the ``shift`` mode with a budget of 16 ns, derived in the plan.
     - r09, r11 and r13 (sign-off's slack check; the flow's report gives setup +19.95 ns and hold +0.226 ns)
   * - C2
     - The flow repaired hold to 0.1 ns, and sign-off read +0.063 ns.
     - The flow's own extraction gave 12% more capacitance and its port budgets other reference registers; the final
       stage now extracts and times as sign-off does, and a repair stage after routing brings hold to 0.116 ns.
     - r09 (cause), r11 (flow equal to sign-off to 0.1 ps in both modes at both corners)
   * - C3
     - Nothing checked that the resampler queue's second index stays inside its seven entries.
     - A bench check in every entry of the bench list, outside scan shift.
     - ``sim-verilator``, ``queue-index-bad``; r11
   * - C4
     - The bench kept configuration loads out of the window in which either set may be taken.
     - The ``cfg_window`` test places strip starts at every clk edge across the window and one past its bound.
     - ``updates`` with ``cfg_window``, ``cfg-window-bad``
   * - C5
     - The plan sized the design at 31,000 cells against 46,082 synthesized.
     - A generated table of cells and area by unit in the plan's Size section, with the largest items named.
     - ``check-unit-sizes`` in CI
   * - C6
     - The record of r02 named a run r04 that has no row.
     - No run r04 exists; the record now names r03, and the table of runs says so.
     - Runs
   * - H1
     - The hand-off SDC sourced a script of the sign-off installation.
     - An SDC for each mode and corner with its reference registers written out, read in a plain timing session.
     - ``handoff-sdc-read``, ``handoff-sdc-read-bad``; r13
   * - H2
     - The abstract was taken to carry no antenna values on its pins.
     - Did not hold: every pin had its areas. A script now fills and checks them against the final database.
     - ``lef-antenna``, ``lef-antenna-bad``; r13
   * - H3
     - The port budgets depend on the block's clock insertion delay and skew, which the chip team was not given.
     - The integration notes give both at each corner and what the chip's tree must do with them.
     - ATI velocity engine: integration notes, section Clocks (r13)
   * - H4
     - The slow and fast parasitics are scaled copies of the nominal extraction.
     - Kept, as sign-off uses the same, for want of corner rules in the kit; the views and notes mark their corner
       figures as estimates.
     - Runs, section Weaknesses found so far

Review of the release 1.1 tail
------------------------------

The tail of release 1.1 (design plan, sections Tail and Throughput and latency) was reviewed from the plan and the
specification alone, by a reader who had no part in it, before its layout. No case was found in which the plan
computes a wrong word. The findings below changed the plan or were answered by a run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix or finding
     - covered by
   * - T1
     - Three CORDIC steps a cycle put three dependent 31-bit additions, the shift selects and the first cycle's input
       selects in one cycle, estimated at 7 to 8.5 ns at the slow corner, with no fallback in the plan.
     - target
     - Did not hold in layout: the engine's worst path has +0.297 ns at the slow corner, which is the block's worst
       setup path. A fallback of two engines at two steps a cycle was not needed.
     - r15, and sign-off's slack check in r16
   * - T2
     - The Size and RTL freeze sections still described release 1.0 (two unrolled CORDICs, 15 FIFO entries, 46,088
       cells) and gave no target for the new tail.
     - document
     - Both sections rewritten, with the cell targets of this release and the size by unit.
     - ``check-unit-sizes``
   * - T3
     - The plan said the engine is free 49 cycles before the next burst; it is 44 (52 less 3 cycles of waiting and 5
       of work).
     - document
     - Corrected.
     - Design plan, section Tail
   * - T4
     - The plan said each clutter phase starts at the second pixel of its group. They start at the first, second,
       third and fourth pixels of groups 0 to 3, so group 3 has no spare cycle in the block's second column.
     - document
     - Corrected, and the plan says that the third column takes any job that slips, up to 15 cycles.
     - The tail's clutter-ready assertion in ``sim-assert``, and its failing case ``tail-clutter-bad``
   * - T5
     - The FIFO derivation gave the window in which a look cell is not yet counted as 19 cycles, which holds at four
       taps only.
     - document
     - Written as ``TAPS + 15`` cycles, 21 at six taps, still below the 48 cycles between block-last columns.
     - The FIFO's overflow assertion in ``sim-assert`` (``holds``)
   * - T6
     - A core reset during a clutter phase could leave a stale phase kept, and scan shift can leave ``tail_words``
       at 9 or more, which would hold ``out_room`` low for ever.
     - wrong word
     - The engine's round counter and done bit, the kept flags, ``tail_words`` and the queue pointers are reset,
       and the plan lists them. The integration notes require a core reset after scan.
     - ``resets`` (core reset in mid-strip) in ``sim-assert``
   * - T7
     - The plan did not say whether the two 16 x 8 halves of a product are formed in one cycle, or where ``vs`` and
       ``ds`` come from.
     - document
     - Both halves in one cycle, added in the rounding cycle; the scales come from ``px_cfg`` at the strip's first
       look cell.
     - Design plan, section Tail

Findings on release 1.0
-----------------------

A reading of the records of release 1.0 raised these. Each is fixed in release 1.1 or shown wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 28

   * - id
     - failing case
     - fix or finding
     - covered by
   * - E1
     - Three inputs without a diode (``ring_load`` 196, ``scan_in[3]`` 195, ``s_axis_tdata[17]`` 182 against the limit
       of 200 on Metal5) leave almost no margin, so a few hundred micrometres of chip Metal5 into ``ring_load`` break
       the rule with nothing the chip's router can do inside the block.
     - The flow places an antenna diode in front of every input pin, after the clock tree, and the abstract gives each
       input the diode's diffusion area. A 300 um Metal5 chip net on ``ring_load`` then reads 508 against a limit of
       40,308 instead of 528 against 200. The integration notes give every input's in-block ratio and margin from a
       generated table.
     - r14 (the chip-net example), ``input-antenna`` and ``input-antenna-bad`` in ``make signoff``; r16
   * - E2
     - The repair after routing worked to a hold margin of 0.1 ns that the flow chose with no basis, adding 1,173
       buffers (r09).
     - The margin is 0.03 ns, measured: the flow's hold equals sign-off's to 2 ps, and timing the fast corner with the
       nominal capacitance scaled by 0.80 instead of 0.88 costs at most 25 ps at the worst endpoints. At 0.03 the
       repair has nothing to do on the release 1.0 layout.
     - r14 (``hold-scaling``); the buffers of release 1.1 in r16
   * - E3
     - The interface said that the staged set changes within 10 clk cycles of the accepting ``ring_clk`` edge, one
       cycle stricter than the strip rule and not visible at the ports.
     - The interface and the integration notes state the strip rule alone, as the binding one.
     - ``updates`` with ``cfg_window``, ``cfg-window-bad``
   * - E4
     - The plan and the runs index gave 46,088 cells at synthesis, the README and sign-off's ``synth_cells`` 46,082.
     - Both are right: the plan's table counts each SRAM macro as a cell of its wrapper, ``synth_cells`` counts
       standard cells only. The documents now give the design's size as sign-off's figure, and the plan says how its
       unit table relates to it (6 cells above).
     - ``check-unit-sizes``; sign-off's size check in r16
