Design review
=============

The architecture plan was reviewed before any design work, against the block implementation specification, by
readers who had no part in it. Each finding below came with a failing case worked through the plan. A second set of
cases (S1 to S4) was found later by reading the plan and the specification, with nothing run. Every finding that held
changed the design plan, and each has a bench run that covers it. Run names are those of the testbench
(``+test=NAME``). The rows of the release 2.1, 3.0, 4.0 and 5.0 reviews carry the release in their ids (R21-1, R30-1,
R40-1, R50-1 and onward), so that every id in this file names one row.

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

Review of the release 1.2 ECO plan
----------------------------------

The plan's section ECO of release 1.2 was reviewed in its first form, with the specification, by a reader who did
not write it. The reader timed the first ECO layout in OpenROAD and ran the spare-cell check on it, and did not run
equivalence, DRC, LVS, power or the simulations. Each finding below changed the plan, the ECO stage or its
configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ECO session read 0.115 ns of setup at the slow corner, but after routing and extraction the worst path
       (phase engine) had 0.095 ns, under the plan's floor of 0.10 ns. The session's last figure still used the
       parasitics of 1.1.
     - serious
     - The recovery aims 0.03 ns above the floor, which covers the 0.020 to 0.025 ns that rerouting took, and the ECO
       configuration holds the extracted slow-corner setup to the floor as a goal.
     - sign-off's ``goals`` (``setup_slack_func_slow_1p08V_125C_ns`` at least 0.25 ns) in the record and release runs
   * - P2
     - The floor assumed that a spare gate and 200 um of wire add 0.10 ns. A fix runs to the cluster and back, so a
       ``sg13g2_nand2_1`` at 200 um drives about 69 fF and adds 0.3 to 0.4 ns at the slow corner. The ECO had taken
       48 endpoints under 0.3 ns where 1.1 had none.
     - serious
     - The floor is derived again from that model: 0.25 ns covers a spare about 60 um from the path. The plan says
       that fixes with farther spares need paths with more slack, which the phase engine never had. The router's
       recovery at such floors took itself back, so the ECO steps cells down itself.
     - the plan's section ECO of release 1.2; sign-off's ``goals``
   * - P3
     - Above the look banks, where the multilook is dense, the cells of four clusters spread over up to 216 um, and
       the spare check failed with 42 cells more than 30 um from their cluster's centre.
     - serious
     - Each cluster must fit whole within 20 um of one centre. Where its grid point is too crowded the centre moves,
       in steps of 10 um up to half a pitch, to the nearest point with room.
     - ``spare-check`` (all 57 clusters compact, farthest cell 185.2 um) and ``spare-check-bad``
   * - P4
     - The ECO configuration excepted ``FILLER_*`` from the frozen comparison, and sign-off fails an exception that
       matches no change.
     - moderate
     - Fill is not compared as a change, so the exception is gone; only the spare cells remain, with their reason.
     - sign-off's ``frozen``
   * - P5
     - The plan's power figures came from trials with activity at the typical corner, while the ECO session has
       neither; the recovery also made wider cells and added buffers, and no run measured the ECO's power.
     - moderate
     - The trials are recorded as a run. The ECO's own recovery only steps cells down, and registers, clock cells
       and drivers of SRAM pins keep their size. Power is measured at three loads on the ECO's netlist.
     - ``power`` and ``power-split`` in ``make signoff``; the runs record of the trials
   * - P6
     - The plan gave 52 bits of ``s_axis_tdata`` and two scan inputs among the 56 register inputs with a delay cell;
       the list has 53 bits, ``s_axis_tlast``, ``s_axis_tuser`` and ``scan_in[2]``.
     - low
     - Text corrected.
     - the list the ECO stage writes
   * - P7
     - Nothing checked the hold target in the timing views' setting on the ECO's layout, and the integration notes
       still quoted 1.1's figure.
     - moderate
     - ``input-hold`` times every input on the final layout in that setting and fails under 0.03 ns. Its generated
       table, with the fast view's own figures, is committed and cited by the integration notes.
     - ``input-hold`` and ``input-hold-bad`` (the 1.1 layout, +0.0016 ns on ``s_axis_tdata[46]``)
   * - P8
     - The mean clock arrival that the hand-off constraints name moved by 4 ps at the slow corner. The recovery had
       resized 42 flops, and the ECO routed their clock nets again.
     - moderate
     - Registers keep their size, for a loss of 0.013 mW, and the ECO stops if a clock net would be routed again.
       The detailed router still moves short pieces of 12 clock leaf nets beside new cells, which no setting of it
       prevents. The mean arrival is then 1.834 ns at the slow corner (1.835 ns in 1.1) and 0.794 ns at the fast
       corner (equal).
     - the ECO stage's own stop; the hand-off constraints' mean arrivals in the record and release runs
   * - P9
     - The plan cited a section that did not exist and a table by file name, gave eight moved grid points instead of
       nine and 0.4% of the core instead of 0.50%, and its stage order and floor no longer matched the script.
     - low
     - Text corrected.
     - reading
   * - P10
     - The first ECO locked every placed cell before legalising, the recovery's new buffers included, so only the
       delay cells could find free sites.
     - low
     - Only the cells of 1.1 are locked.
     - ``check_placement`` in the ECO stage; sign-off's ``placement``

Findings on release 1.1
-----------------------

A reading of the records of release 1.1 raised these. Each is fixed in release 1.2 or shown wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 34 38 24

   * - id
     - failing case
     - fix or finding
     - covered by
   * - F1
     - A surviving mutant of the tail inverts ``job_group[0]`` where a look phase clears its group's kept flag
       (r18), so each look phase clears the flag of the other group of its pair. Only the clutter-ready assertion
       sees it, shown once by hand, so an edit could bring the fault back with CI green.
     - No RTL change. The flags differ from the design's only between the look phases of groups 0 and 1, and of 2
       and 3, of one burst, and no clutter phase can start then: the next block's clutter pixels come at F+44 at the
       earliest, after the burst's last look phase has ended at F+37 (design plan, section Tail). So no word changes
       and nothing can hang. The mutant without assertions passed all 12 bench runs, with the flags never read while
       they differed.
     - ``tail-kept-bad`` and ``assert-workload`` in CI; the fault ``tail_kept_group`` in sign-off's ``faults``
   * - F2
     - The project's failing cases ran in CI only, so sign-off's ``faults`` check had nothing to judge.
     - The ECO's configuration lists ten failing cases that run in minutes as fault entries: the four-state reset, the
       tail's clutter schedule and the kept-flag mutant, the configuration window, the phase engine, the angle table,
       the gating share, the hand-off README generator, the pin order and an input's diode.
     - sign-off's ``faults`` in the record and release runs
   * - F3
     - ``pin-order`` and ``input-antenna`` compared the committed tables with the built ones by their own ``cmp``,
       which is the work of sign-off's ``rebuilt`` check.
     - Every committed view that the build writes again has a rebuilt entry (the code tables, the pin table, the
       input antenna table, the spare-cell table and the input hold table), ``make signoff`` builds them before
       sign-off runs, and the own checks no longer compare them.
     - sign-off's ``rebuilt``
   * - F4
     - ``.ci/run`` took 20.2 minutes from a fresh clone. Six bench builds of over two minutes each and the function
       checks ran one after another.
     - Bench builds compile at -O0, one build serves the bench list with and without the assertion checks, the
       function checks are three sign-off runs, and CI runs four targets at a time with every tool on two threads.
       Flow results at two threads equal those at eight. No check was dropped.
     - ``.ci/run`` from a fresh clone in 4 minutes 32 seconds
   * - F5
     - Whether sign-off's bench, coverage and gate-level runs evaluate the RTL's assertions was listed as not
       checked.
     - Bench and coverage do: the simulator enables assertions unless told otherwise, and sign-off's command line
       does not. Its gate-level runs cannot, since a netlist carries none, and its mutant run reads the RTL without
       them. With the kept-flag mutant planted, the bench failed 12 of 12 runs and coverage failed, while the mutant
       run passed.
     - the runs on the planted copy (Runs, section Weaknesses found so far)
   * - F6
     - The README and the records of r15, r16 and r18 gave 1.1's die as 2,193,124 um2, which is no product of its
       sides.
     - 2,193,145 um2 (2087.04 x 1050.84 um), sign-off's ``die_area_um2``, wherever 1.1's die is quoted.
     - the records

Findings on release 1.2
-----------------------

A clean-checkout release run of release 1.2 raised this one. It changes no design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 38 24

   * - id
     - failing case
     - fix or finding
     - covered by
   * - G1
     - The README gives 27.63 mW for the standard cells at full load in r24, with 27.4% at quarter load and 3.9% at
       idle built on it, while sign-off's report of the same run gives 33.00 mW (``power_mw - macro_power_mw``). The
       5.37 mW lies all in internal power, 5.18 mW of it in the ``sg13g2_sdfrbpq_1`` registers.
     - Both take the same pin activity, toggle for toggle. The difference is how the kit's state-dependent internal
       power tables are weighted: each input pin of ``sg13g2_sdfrbpq_1`` has tables with a ``when`` condition and a
       default table, which Liberty applies only to the states no condition covers. Sign-off's figure adds the
       default table in every state, so each clock edge counts about 1.5 times and each D edge up to 1.9 times. Worked
       by hand from the typical Liberty, one register gives exactly the project's figure under Liberty's rule and
       sign-off's at weight one. The power targets use the project's figure, which the specification's three loads
       need and which prices each state by the library's table for it. No script changed. Both shares pass under
       either weighting.
     - ``power`` and ``power-bad``; runs record r25, section Power figures of release 1.2

Review of the speed grade of release 2.0
----------------------------------------

A reader who had no part in it read the plan's section Speed grade of release 2.0 and the sections it changed, with
the specification and the interface, at commit 389288c. It found no fault in function. Each finding below changed
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The spare clusters come in before the logic, so with them the starting utilization is above the 53% that the
       plan quoted for the outline.
     - medium
     - The plan gives both: the netlist fills 53.2% of the core, which still rounds to 274 rows, and 53.7% with the
       57 spare clusters, which are not part of the netlist that sets the outline.
     - the floorplan log of the record run; sign-off's ``die_area_um2``
   * - Q2
     - The repair after routing aims at 0.03 ns, and rerouting cost up to 0.02 ns in release 1.2, so an input repaired
       to exactly 0.03 ns could end under the target in the views' setting.
     - medium
     - The repair times the inputs without driving cells and with their least delay 0.02 ns earlier, so each input is
       repaired to 0.05 ns in the views' setting.
     - ``input-hold`` on the final layout (r25: at least +0.1007 ns)
   * - Q3
     - The list of what a core reset clears did not name the tail's scaling cycles, so a reset in the middle of them
       could seem to leave a word to be pushed after it.
     - medium
     - The valid bits of the five scaling cycles are cleared with the engine's counters, as the RTL does, and the
       plan now says so.
     - bench ``resets``; the top level's word-delay assertion, whose counts start again at every core reset
   * - Q4
     - The reach of the spare clusters was shown on release 1.1's cell positions only, and a cluster moved 90 um off
       its grid point leaves cells near the look banks beyond 200 um.
     - medium
     - Clusters now go on the core before placement, at their grid points or 20 um clear of a macro edge, and the
       reach is measured on the 2.0 layout.
     - ``spare-check`` on the final layout
   * - Q5
     - The table of cells by unit was that of the 1.1 RTL, so ``check-unit-sizes`` fails on the 2.0 RTL and the tail's
       2.0 size was not given.
     - medium
     - The table is written again from the 2.0 RTL (commit f31b0db): the tail has 7,027 cells, under its 8,000.
     - ``check-unit-sizes`` in CI
   * - Q6
     - Growth and estimate figures were wrong: standard-cell area grew 0.6%, not 0.3%, and the design is 10% above the
       estimate, not 9%.
     - low
     - Corrected.
     - the plan
   * - Q7
     - The tile bank margins at 8.51 and 7.69 ns did not follow from one formula.
     - low
     - Both come from ``T - 0.255 - 1.05 x 6.7 - t_setup``: about 1.1 and 0.3 ns.
     - the plan; the budget table (r25)
   * - Q8
     - At a tile change the reader waits one cycle longer, so the burst table's ``F + 81`` and ``F + 44`` are one cycle
       early after block 7.
     - low
     - A note under the table gives the tile change.
     - bench ``workload``, whose word-delay assertion holds at every burst
   * - Q9
     - The count of spare grid points moved off the look banks did not match the banks' position.
     - low
     - The spare cell section gives the clusters as the flow places them, from the generated table.
     - ``spare-check``, the generated table Spare cells
   * - Q10
     - Text left from 1.x: the units table gave the engine three steps a cycle, the interface's port table 8.51 ns for
       ``clk``, and ``scan_en`` fanned out to about 5,600 flops.
     - low
     - Corrected.
     - the plan and the interface

Review of the release 2.1 ECO plan
----------------------------------

A reader who had no part in it read the plan's section Metal-only ECO of release 2.1 in its first form (commit
36a1b26), with the specification, the interface, the RTL patch, the spare table and the ECO script, and checked its
figures against the 2.0 netlist and the first trial layout of r29. It found the flag's logic and its hook-ups
correct, and raised the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21-1
     - The plan relied on a patched testbench and model that did not exist yet, and the renamed saturation run was
       unknown to the locked bench.
     - high
     - ``eco/model.patch`` and ``eco/bench.patch``: every run holds bit 55 to the model's flag once settled, and the
       run ``saturate,then=clipped`` sets the flag by velocity and by displacement, clears it, resets the core and
       the ring, and clears it while a saturated word waits in the FIFO.
     - bench on the patched RTL; its failure on the 2.0 RTL is a fault entry at gate level
   * - R21-2
     - The worst-path claim was wrong: in 2.0 the worst path was the phase engine's ``second_x[21]`` (+0.529 ns), and
       the tail's factor register, then at +0.771 ns, lost 276 ps to the ECO's load on ``_05818_`` and became the
       worst path.
     - high
     - The ``a21oi`` moved to cluster 22, 85 um from the net: the factor register is at +0.614 ns, and the block's
       worst path is again ``second_x[21]`` at +0.530 ns. The plan gives both trials.
     - run r29, second trial; sign-off ``slack``
   * - R21-3
     - Three rows of the timing table were mislabelled or did not reproduce (the mux row was the ``ring_shift``
       input's path, the compare row was off by 0.12 ns, and the clear row was the crossing).
     - medium
     - The table was measured again on the final trial, by start and end point, with hold at both corners and the
       ``ring_shift`` path on a row of its own.
     - run r29
   * - R21-4
     - The clear bit's crossing from the holding register into the flag was not declared.
     - high
     - The ECO's configuration adds the flag to the holding register's qualified crossing.
     - sign-off ``crossings``
   * - R21-5
     - The scan text understated the loss: the synchronizer's unknown output reaches ``ring_high[7]`` and the
       ``ring_high`` gate's enable in capture, and the plan's spare section said that a fix stitches its flop.
     - medium
     - The plan and the integration notes state the loss and require ``ring_shift`` high in the ring chain's capture
       cycles. The flops stay out of the chains, as the release keeps 2.0's chains; the spare section now says so.
     - ``scan-shift`` on the ECO netlist (chains unchanged); no fault simulation was run
   * - R21-6
     - ``clknet_leaf_7_clk`` is a branch net one level above the leaves, not a leaf, and the flag's 244 um of wire
       loads it.
     - medium
     - The plan names it so and gives the shift of the 23 sinks below it: 12 to 15 ps later at slow, 3 to 5 ps at
       fast. It also says that each touched net, the two clock nets included, is routed again whole.
     - run r29; sign-off ``clocks``
   * - R21-7
     - The interface did not say that the flag marks the rounding and not the delivery, for words waiting in the
       FIFO at a clear and for the rest of a strip on old scales.
     - medium
     - The interface says both and how a host learns whether new scales saturate.
     - the bench's FIFO step of ``saturate,then=clipped``
   * - R21-8
     - The spare rules of 2.0 fail on the ECO layout: four clusters are no longer full and their used cells leave the
       tie nets.
     - medium
     - ``spare-check`` reads the ECO's table, holds the used cells to driven nets and the rest to the old rules, and
       reports the reach (349.7 um to a cluster with every cell free, against the flow's 200 um rule).
     - ``spare-check`` and its case of the table on the 2.0 layout in ``spare-check-bad``
   * - R21-9
     - Results were cited before any run was recorded, and the register matching of ``equiv`` was not explained.
     - medium
     - Run r29 has a record; the plan says what it ran and that the release run repeats it, and names the output nets
       that carry the RTL's register names.
     - run r29 record
   * - R21-10
     - Only functional setup at slow and hold at fast were given, with no shift mode and no recovery or removal.
     - medium
     - The table gives setup and hold at both corners, recovery and removal of the new resets, and a line on the
       shift mode.
     - run r29
   * - R21-11
     - The masks were right, but the script ran in no make target and its result was not kept.
     - low
     - ``make eco-masks`` writes the generated table Masks changed by the ECO, a rebuilt view of the ECO's
       configuration.
     - sign-off ``rebuilt``
   * - R21-12
     - ``net6949`` was called a buffered copy of ``ring_shift``; it is inverted.
     - low
     - Corrected.
     - the plan
   * - R21-13
     - The synchronizer's placement needed its argument, and the flag's 359 um wire to the first stage was longer
       than the 170 um that swapping the stages' clusters would give.
     - low
     - The plan gives the resolution-time argument. The clusters stay as they are, since the crossing has over 6.7 ns
       of slack against its 7.69 ns bound and a swap would move the long wire into the ring domain.
     - run r29
   * - R21-14
     - The hand-off views, power reports, README and integration notes of 2.1 were missing.
     - low
     - They are written from the release run of the ECO.
     - ``make signoff``, the hand-off folder

Review of the square derivative of release 3.0
----------------------------------------------

A reader who had no part in it read the plan's section Square derivative of release 3.0 in its first form (commit
e139edf), with the specification, the interface and the job of release 3.0, and checked its figures against the flow
scripts and the banks' LEF and Liberty views, with a model of the spare grid but no layout run. It found the die
arithmetic, the macro places, the pin window, the grid settings and the scan counts correct, and raised the findings
below. The trials of r32 then ran each case on a layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30-1
     - The spare script moved the grid row on ``u_look0`` south into the look channel, so the cells in front of
       ``u_look0``'s pins lay up to about 204 um from any cluster, against the rule of 200 um.
     - high
     - A grid point on a macro now moves to the macro's pin edge first. The farthest standard cell lies 182.4 um from
       a full cluster in the trials of r32.
     - ``spare-check`` on every final layout, and its failing case in ``spare-check-bad``
   * - R30-2
     - The paths into ``u_look1``'s pins, about 390 um down a channel closed at one end, and into the upper tile row
       grow by up to 900 um, and the read enable comes from the pixel stream without a register; no slack was
       budgeted for them.
     - medium
     - Measured at global route (r32): the inputs of ``u_look1`` kept +1.98 ns, of ``u_aft0`` +1.16 ns and of
       ``u_fore0`` +3.70 ns, and every bank's capture at least +0.90 ns, so no registered request was needed. The
       router's antenna check found no violation on these nets.
     - r32; sign-off's ``slack`` and ``antenna`` in the record and release runs
   * - R30-3
     - Rows by tile were not weighed against rows by channel, which would keep every aft read, whose address the
       accumulator carry advances, on the near side of the lower row.
     - medium
     - The plan weighs both. The paths into the upper aft bank kept +1.16 ns against +1.33 ns into the lower one, and
       the carry loop is not among the worst paths, so the rows stay by tile.
     - r32 (global route of trial E)
   * - R30-4
     - A 50% cap over the channels lies barely below the placer's target, so unrelated logic could fill them.
     - medium
     - It did: the look channel took the tail's phase engine (-0.61 ns placed). The look channel is now soft-blocked,
       and the tile channel holds the upper row's wrappers by a fence during global placement, with 14 other cells
       in it at global route.
     - r32; the floorplan check holds the soft blockage and the wrappers' places, with a failing case in
       ``check-floorplan-bad``
   * - R30-5
     - The nets at the channels' mouths were counted low and evenly, and the corners of the macros where they turn
       were not assessed.
     - medium
     - The plan counts 84 nets per bank and about 120 at the tile channel's west mouth. The congestion map of the
       placed layout and the global route's overflow (5 gcell edges over the adjusted capacity, all with free tracks)
       were read at the mouths and corners.
     - r32, congestion maps of the first and the chosen placement
   * - R30-6
     - The plan did not say how the tree keeps each bank ahead of its capture flops inside the channels, nor how the
       banks' 0.34 to 0.36 ns of hold at the fast corner is met there.
     - low
     - With the fence kept, the upper row's capture flops were clocked 0.86 ns late (sign-off's skew 1.00 ns). The
       fence now ends after global placement; skew 0.24 ns, worst hold +0.063 ns.
     - r32 (trials F and G); sign-off's ``clocks`` and ``slack``
   * - R30-7
     - The clutter start was said to take three CORDIC steps, and the wire length was expected unchanged.
     - low
     - Corrected: two adder levels and the enable of the engine's clock gate; the wire length is expected about 7%
       longer, and the runs record sets the result beside 2.0's.
     - runs record of the release
   * - R30-8
     - Scan was said to cover the flag in capture, but the flag's crossing into its synchronizer is untimed, so a
       capture that pulses both clocks leaves the first stage unknown.
     - low
     - The plan, the integration notes and the runs index list the crossing among what scan leaves untested.
     - ``scan-shift`` (shift only); the weakness list
   * - R30-9
     - The TopMetal1 straps were called shorter; they are 42% longer, and the drop holds only with sources along them.
     - low
     - Corrected, with the source model named; the integration notes tell the chip to cross the stripes with its own
       straps.
     - sign-off's ``ir`` in every run
   * - R30-10
     - The plan scoped the specification's 2:1 outline away instead of listing it as unmet.
     - low
     - The plan and the README say that 3.0 does not meet the specification's 2:1 outline, by the job's intent.
     - README, table of targets
   * - R30-11
     - Synthesis figures and the macro placer's behaviour named no run, the die area was off by 2 um2, the pin window
       was said to end one halo short, and the 201 cells fewer than 2.0 had no reason.
     - low
     - Corrected, with r32 named; the plan's table of cells by unit is that of 3.0, with the reason of the
       difference.
     - ``check-unit-sizes`` and its failing case

Review of the one memory type of release 4.0
--------------------------------------------

A reader who had no part in it read the plan's section One memory type of release 4.0 in its first form (commit
e9df70c), with the specification and the interface, and recomputed its figures from the kit's LEF, Liberty and
Verilog views of both macros and the standard cells, without reading the RTL, scripts or runs. It worked a read right
after a write of the other half, a reset in mid-tile and reads of both halves back to back through the wrapper and
found the one-port rule and the schedules kept. It found the die, the macro places, the pin window, the west pins'
shift and the scan counts correct, and raised the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R40-1
     - The tile read budget took a mid-table read time (5.39 and 6.60 ns, where the tables reach 5.46 and 6.69 ns)
       and the plain flop's setup (0.15 ns, where ``sdfrbp_1`` needs about 0.33 ns), so it left 1.44 ns for the
       256 x 64 read instead of 1.18 ns, and 0.36 ns for the 512 x 32 instead of 0.08 ns.
     - medium
     - The budget is recomputed, with +0.7 to +1.0 ns expected once wire, skew and the clock's derate are paid, and
       the capture flops are kept within about 0.8 mm of their pins.
     - the slack of every tile read path in the runs record of the release
   * - R40-2
     - The upper tile row stands on the north core edge. Its grid points move to its pin edge, so the cells beside
       its outer top corners (for example at 225.8, 1067.9 um) would lie about 208 um from a cluster.
     - medium
     - A grid point on a macro that stands on a core edge now moves beside the macro's end first when that end faces
       free core within half a pitch; the grid's worst reach is 195.6 um.
     - ``spare-check`` on every final layout, with its failing case in ``spare-check-bad``
   * - R40-3
     - With the half taken from the address's lowest bit, all 64 mask pins of a bank toggle on every write, about
       10.7 pJ a write in the typical Liberty, and the plan's 44% growth of the tile banks' power left out the data
       and mask pins' energy (about 62% with them).
     - medium
     - The half is now the address's top bit, so the mask changes twice a tile; the expected growth is about 50%,
       the data pins included.
     - the macro power of the release run beside 3.0's; the wrapper's unit bench on the new layout
   * - R40-4
     - One memory type is meant to let built-in self-test and repair cover one macro, but the wrapper ties the BIST
       pins off and the block has no port for them, and the kit's macro has no repair.
     - medium
     - The plan and the integration notes say so: one type serves the memory list and characterization, and BIST
       access would need new ports, which this release does not add.
     - none (a scope statement)
   * - R40-5
     - The banks' data and mask pins need up to 0.48 ns of hold at the fast corner and up to 1.04 ns at the slow
       one, on twice as many pins, and the plan budgeted neither.
     - low
     - The plan counts about one hold buffer a net for some 180 nets, given by the repair after routing.
     - sign-off's hold at both corners; the input hold check of the views
   * - R40-6
     - The farthest clock sinks stand in the north-east corner, about 2,660 um from ``clk``, not the upper row's
       capture flops at 2,300 um, so the insertion delay should not fall below 2.0's.
     - low
     - The expected insertion delay is at or above 2.0's 1.750 ns.
     - the clock arrivals of the release run beside 2.0's and 3.0's
   * - R40-7
     - In the bands level with the upper row, whose slot is soft-blocked, a scan chain jumps about 1,640 um across
       the row, not 820 um, on a net that can be buffered only at its ends.
     - low
     - The plan gives the length; sign-off's slew and capacitance checks judge those nets.
     - sign-off's ``electrical`` check in the record and release runs
   * - R40-8
     - The die area was given as 2,305,270 um2 (2139.84 x 1077.30 is 2,305,250 um2), and a 64-bit capture as a
       third more clock power where it doubles the capture register.
     - low
     - Both figures are corrected.
     - none

Review of the memory test of release 5.0
----------------------------------------

A reader who had no part in it read the plan's section Memory test of release 5.0 in its first form (commit
2f817ab), with the specification and the interface, and recomputed its figures from the kit's datasheet, Liberty,
LEF and Verilog views of the macro and from the standard cells' Liberty, without reading the RTL, scripts or runs. It
found the operation counts (29 a word, 7,424 in all, 15 writes and 14 reads a word), the pipeline's arithmetic, the
mask table's expected values, the read energies, the pin spacings, the size estimate and the broadcast's longest
path (about 2.15 mm) correct, and raised the findings below. The plan was revised at 35b8af2 before the RTL and the
benches were finished.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R50-1
     - The macro's datasheet allows no access in the cycle before and after ``A_BIST_EN`` changes. The first write
       came at the edge after the select rose, scan would switch the select around every capture, the last read
       and a reset could fall beside the change, and the Liberty gives ``A_BIST_EN`` no check at all.
     - high
     - An idle cycle on each side of the change (7,430 cycles a run), ``test_mode`` holds ``A_BIST_EN`` instead of
       ``scan_en``, a start is the host's only while the function is idle, and ``A_BIST_EN``'s latest arrival is
       reported, since a ``set_max_delay`` would be an exception on a path of the test.
     - fault bench: every operation and every change of ``A_BIST_EN`` at each macro against the plan, in every
       test; ``+test=target +then=mbist_traffic``; ``bist-slack``
   * - R50-2
     - A masked write drove the shut half with the value it held, so a mask bit leaking into the other half changed
       nothing that a read could see; a macro whose odd mask bit also writes the even bit passed the whole run.
     - high
     - A masked write drives the shut half with the inverse of what it holds; the plan tables the data on both
       halves.
     - fault bench ``leak_odd`` and ``leak_even``; failing cases ``mbist-skip-read-bad``, ``mbist-mask-never-bad``
   * - R50-3
     - With the bank's clock gate on ``active`` alone the last read's compare never reached the sticky flop, and
       nothing cleared the sticky flops, so a second run could report an old fail.
     - medium
     - The gate also runs while a compare is in flight; the sticky flop clears as the port register's ``active``
       rises; every reset value is stated.
     - fault bench: a faulty run, the fault taken out, then a clean run without a reset
   * - R50-4
     - The start's edge detector had a reset value for one of its two flops only, so a start held high through a
       reset could start a run, or a start right after a reset could be lost for good.
     - medium
     - Both flops reset to 1, and the interface gives the earliest start after ``rst_n`` rises (third edge, first
       with ``test_mode`` high).
     - ``+test=idle +then=mbist`` (start held through a reset, earliest start after a reset, with and without
       ``test_mode``)
   * - R50-5
     - A start seen at the edge that raises ``mbist_done`` had no stated outcome.
     - low
     - A rise seen from E1 to E7430 is ignored; one sampled at E7430 is seen at E7431 and starts a run.
     - ``+test=idle +then=mbist`` (rises at E7430 and after it)
   * - R50-6
     - "Coupling between any two cells" is false for two bits of one word with the same parity, and on a column
       mux 2 macro the checkerboard is not physical.
     - medium
     - The plan states what the two backgrounds cover and what they do not.
     - none (a scope statement)
   * - R50-7
     - The function's side of every macro (address, data, mask and enables, their legs of the macro's mux and the
       wrappers' nets into them) is observed by neither the memory test nor ATPG; a tile bank's mask pin stuck at 0
       passes both.
     - medium
     - The plan and the integration notes name the gap; memory-aware patterns of the chip's ATPG can cover it.
     - none (a scope statement)
   * - R50-8
     - The compare's XOR and OR of eight take about 0.7 ns at the slow corner, not 0.44 ns, leaving about 0.6 ns for
       wire and skew, and the data and mask nets span 776 um of the macro's edge.
     - low
     - The budget is restated and the compare flag moved to the sticky stage.
     - ``bist-slack`` and sign-off's slack in the record and release runs
   * - R50-9
     - The power of a run left out the BIST data and mask pins, which toggle on most operations: about 48 mW for
       the macros, not 44 mW.
     - low
     - Restated, and measured with the function idle.
     - the record's power of a run
   * - R50-10
     - The broadcast fields add up to 15 bits, not 16, and the logic of each BIST pin was not given.
     - low
     - The plan tables the fields and the pin equations.
     - fault bench: the pins of every operation against the plan
   * - R50-11
     - The interface lacked the new pins and their rules; the test's flops cannot join the ring's chain, so the
       core chains grow to about 827 flops; and "release 4.0 bit for bit at its ports" does not hold for scan.
     - low
     - The interface has the pins and rules, the plan gives the chain lengths and limits the claim to the
       functional ports.
     - the floorplan check's chain lengths; the twelve bench runs with ``mbist_start`` low
