Runs
====

One row per run that decided something. Setup and hold slack are at the slow and fast corners with 5% derate and the
specification's uncertainty; before the clock tree the clocks are ideal. Area is the standard-cell area without fill.
The number r04 was never given to a run. The record of r02 named it for the hold repair after the clock tree, which
is r03, and now says so.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 2d2a4ae
     - synthesis
     - -1.56 (before repair)
     - -310.7
     -
     -
     -
     - 1,233,538
     - r01_first_synthesis.rst
   * - r02
     - 217cd95
     - global placement
     - +0.749
     - 0
     - -0.558 (ideal clocks)
     - 0 (trial route)
     -
     - 1,231,329 (synthesis)
     - r02_placement.rst
   * - r03
     - 217cd95
     - clock tree
     - +0.887
     - 0
     - +0.100
     -
     -
     -
     - r03_clock_tree.rst
   * - r05
     - 73cb591
     - GDS
     - +0.765 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0 (router)
     - 895,699
     - r05_routed.rst
   * - r06
     - 73cb591
     - full sign-off
     - +0.765
     - 0
     - +0.063
     - 0
     - 0
     - 895,699
     - r06_full_signoff.rst
   * - r07
     - 4684f37
     - full sign-off, SIGNOFF PASS
     - +0.765
     - 0
     - +0.063
     - 0
     - 0
     - 895,699
     - r07_release_signoff.rst
   * - r08
     - 3b497e8
     - gate-level bench, netlist four-state check
     - (layout of r07)
     -
     -
     -
     -
     -
     - r08_gatesim_netlist_xcheck.rst
   * - r09
     - f9472e2
     - GDS, timing of sign-off
     - +0.765
     - 0
     - +0.116
     - 0
     - 0 (router)
     - 904,168
     - r09_flow_signoff_correlation.rst
   * - r10
     - e0d5f58
     - full sign-off, SIGNOFF FAIL (crossings)
     - +0.765
     - 0
     - +0.116
     - 0
     - 0
     - 904,168
     - r10_closure_signoff_fail.rst
   * - r11
     - 5809eb6
     - full sign-off, SIGNOFF PASS
     - +0.765
     - 0
     - +0.116
     - 0
     - 0
     - 904,168
     - r11_closure_signoff.rst
   * - r12
     - 2f018f2
     - sign-off refused its flags (SIGNOFF ERROR)
     -
     -
     -
     -
     -
     -
     - r12_release_flags_refused.rst
   * - r13
     - 9953c97
     - release 1.0, SIGNOFF PASS with ``--release``
     - +0.765
     - 0
     - +0.116
     - 0
     - 0
     - 904,168
     - r13_release_1_0.rst
   * - r14
     - c3b8d1a (RTL), 1024ea8 (flow)
     - GDS, sign-off's slack and antenna checks; release 1.0 netlist with input diodes and a hold margin of 0.03 ns
     - +0.811
     - 0
     - +0.074
     - 0
     - 0 (router)
     - 893,871
     - r14_hold_margin_basis.rst
   * - r15
     - 9a20ccb
     - GDS (first layouts of release 1.1; slack, IR, DRC and LVS of sign-off alone)
     - +0.297
     - 0
     - +0.129
     - 0
     - 0
     - 696,985
     - r15_layout_1_1.rst
   * - r16
     - 0a57af3
     - release 1.1 closure, SIGNOFF PASS with ``--record``
     - +0.360
     - 0
     - +0.035
     - 0
     - 0
     - 688,449
     - r16_closure_signoff_1_1.rst
   * - r17
     - 0a57af3 with a trial change
     - GDS and power (operand isolation at the phase engine, not taken)
     - +0.354
     - 0
     - +0.032
     - 0
     - 0
     -
     - r17_power_isolation_trial.rst
   * - r18
     - 1f1868d
     - release 1.1, SIGNOFF PASS with ``--release``
     - +0.360
     - 0
     - +0.035
     - 0
     - 0
     - 688,449
     - r18_release_1_1.rst
   * - r19
     - 0a57af3 with a trial setting
     - GDS and power (clock tree of buffers and inverters, not taken)
     - +0.365
     - 0
     - +0.075
     - 0
     - 0
     -
     - r19_clock_tree_family_trial.rst
   * - r20
     - 0a57af3 with both trial changes
     - GDS and power (r17 and r19 together, not taken)
     - +0.420
     - 0
     - +0.038
     - 0
     - 0
     -
     - r20_combined_power_trial.rst
   * - r21
     - 0606c50 to 753850b
     - ECO layouts of release 1.2 and power trials
     - +0.269 (flow, last)
     - 0
     - +0.048 (flow, last)
     - 0
     -
     -
     - r21_eco_trials.rst
   * - r22
     - 890b89c
     - record run of release 1.2, SIGNOFF PASS (own checks again at 885b9ef)
     - +0.269 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 696,506
     - r22_record_1_2.rst
   * - r23
     - 570fc22
     - first release run of 1.2, SIGNOFF PASS; superseded by r24 for the hand-off tables
     - +0.269 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 696,506
     - r23_release_1_2.rst
   * - r24
     - 3575007
     - release 1.2, SIGNOFF PASS with the release bars
     - +0.269 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 696,506
     - r24_release_1_2.rst
   * - r25
     - 389288c
     - trials of release 2.0 at 7.69 ns: GDS; timing, logic and layout sign-off
     - +0.556 (flow)
     - 0
     - +0.087 (flow)
     - 1 track after global route, 0 after detailed route
     - 0
     - 698,148
     - r25_speed_grade_trials.rst
   * - r26
     - b223467
     - first full pass of release 2.0: sign-off fails only lock and record
     - +0.529 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 710,412
     - r26_first_full_pass_2_0.rst
   * - r27
     - e8fe3eb
     - record run of release 2.0, SIGNOFF PASS
     - +0.529 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 710,412
     - r27_record_2_0.rst
   * - r28
     - 7454ccc
     - release 2.0, SIGNOFF PASS with the release bars
     - +0.529 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 710,412
     - r28_release_2_0.rst
   * - r29
     - d17621e
     - release 2.1 ECO trials on 2.0's final database, sign-off groups by ``--only``
     - +0.530 (flow, final trial)
     - 0
     - +0.078 (flow)
     - 0
     - \-
     - 710,412
     - r29_eco_trials_2_1.rst
   * - r30
     - d17621e
     - record run of release 2.1: sign-off fails only rebuilt (views not yet committed) and one fault entry
     - +0.530 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 710,412
     - r30_record_2_1.rst
   * - r31
     - 1c85be7
     - release 2.1, SIGNOFF PASS with the release bars
     - +0.530 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 710,412
     - r31_release_2_1.rst
   * - r32
     - e139edf to c0f77ad
     - square derivative of 3.0: seven trials, the last two to GDS
     - +0.410 (sign-off, trial 7)
     - 0
     - +0.063 (sign-off, trial 7)
     - 5 gcell edges over the adjusted capacity (global route)
     - 0 (router)
     - 717,450 (trial 6)
     - r32_square_trials.rst
   * - r33
     - 6c55840
     - record run of 3.0, SIGNOFF PASS, own checks passed
     - +0.410 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 712,025
     - r33_record_3_0.rst
   * - r34
     - d554df5
     - release 3.0, SIGNOFF PASS with the release bars, own checks passed
     - +0.410 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 712,025
     - r34_release_3_0.rst
   * - r35
     - 082ee54 to 8695a12
     - one memory type of 4.0: two trials at global route, three layouts to GDS, sign-off on the last
     - +0.493 (sign-off, trial40)
     - 0
     - +0.078 (sign-off, trial40)
     - 0 (trial A and the last layout); 54 tracks on 20 gcell edges without the mouth (trial B)
     - 14 (router, first layout), then 0
     - 723,310 (sign-off, trial40)
     - r35_memory_type_trials.rst
   * - r36
     - 64ed90c
     - record run of 4.0, SIGNOFF PASS (``lock`` not applicable in its folder), own checks passed
     - +0.493 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 723,309
     - r36_record_4_0.rst
   * - r37
     - 10cd87d
     - release 4.0, SIGNOFF PASS with the release bars, own checks passed
     - +0.493 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 723,309
     - r37_release_4_0.rst
   * - r38
     - a6bd465 to 37166c4
     - memory test of 5.0: three layouts to GDS, sign-off in part on the first and in full on the second
     - +0.309 (sign-off, trial50b)
     - 0
     - +0.047 (sign-off, trial50b)
     - 0
     - 0
     - 748,709 (third layout, r39)
     - r38_mbist_trials.rst
   * - r39
     - 615371a
     - record run of 5.0, SIGNOFF FAIL on ``faults`` alone (a configuration error), which passed 21 of 21 at a3372c1;
       own checks passed
     - +0.309 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0
     - 748,709
     - r39_record_5_0.rst
   * - r40
     - a3372c1
     - release 5.0, SIGNOFF PASS with the release bars, own checks passed; the kit's extra DRC rules, which the
       release leaves out, clean in a drc run of its own on the same build
     - +0.309 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0
     - 748,709
     - r40_release_5_0.rst
   * - r41
     - 79996ac
     - record run of 5.1 (reset crossings mended), SIGNOFF PASS, own checks passed; a trial at 2e683ce before it
       stopped on uncommitted views, a unit bench's file list and the abstract antenna check's sum
     - +0.390 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 743,902
     - r41_record_5_1.rst
   * - r42
     - b644ac7
     - release 5.1, SIGNOFF PASS with the release bars, own checks passed; the kit's extra DRC rules, which the
       release leaves out, clean in a drc run of their own on the same build
     - +0.390 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 743,902
     - r42_release_5_1.rst

Weaknesses found so far
-----------------------

* Release 5.1 synthesizes to 35,316 standard cells (sign-off's ``synth_cells``, r41), 5.0 to 35,300 (r39), 4.0 to
  34,314 (r36), 3.0 to 33,804 and 2.0 to 34,005, 14%, 14%, 11%, 9% and 10% above the planned 31,000. Releases 1.1 and
  1.2 had 33,833 and release 1.0 46,082 (r01, r13); the table of cells by unit in ATI velocity engine: design plan,
  section Synthesized size, is that of 5.1.
* Release 3.0 does not meet the specification's 2:1 outline with its long edge south, because its job asked for a
  square; its routed wire was 14% longer than 2.0's (r33, r28). Release 4.0 is again 2:1, with 2.19 m of wire
  (r36).
* In 5.0, as in 3.0 and 4.0, the upper tile row's wrappers stand in the tile channel only because a fence held them
  there through global placement (r32, r35, r38); nothing but the legalizer's small moves keeps them there afterwards.
  The fence finds the wrappers' gates by their nets, since synthesis names only registers after their module, and a
  gate that it misses is placed freely: in r38's first layout a half select stood 240 um away and cost 0.77 ns. The
  look banks' test logic is not fenced; the worst path of 5.0 was a look bank's compare at +0.309 ns (r39), and in
  5.1 that compare keeps +0.617 ns (r41).
* The memory test of 5.0 covers what March C- on a solid and a checkerboard background and the mask pass find. Two
  bits of the same parity in one word are always written alike, so a coupling between them is not found, and the
  checkerboard is logical, not physical (design review, R50-6). The function's side of every macro, its address,
  data, mask and enable pins and the wrappers' nets into them, is observed by neither the memory test nor scan
  (R50-7). The kit's macro has no repair.
* ``A_BIST_EN`` has no timing check in the kit's Liberty, so the path into it is not judged by any timer; the idle
  cycles around each change give it two periods, and its latest arrival, 2.985 ns at the slow corner in 5.1 (r41,
  2.537 ns in r39), is reported by ``make bist-slack``. The datasheet's rule of no access beside a change of ``A_BIST_EN`` is checked at every
  macro in the project's fault bench only, and a core reset during a run breaks it by design (the interface says so).
* Sign-off's bench sees only the kit's clean macros, so its coverage and mutant runs never see a fail bit set. The
  fault classes are judged in the project's fault bench, one fault at a time, in one place for each class, in one
  bank each, with an own macro model; sign-off's score does not read it. One mutant of r39's draw survived in the
  test and is proved equivalent under the controller's broadcast rule (``mutant-proofs``), which the controller asserts
  in every bench run (r38).
* The fault bench checks shift mode in RTL, where no chains exist: ``scan_en`` high with the function and controller
  running. The capture cycle, and what the macros do with the contents of shifted flops, are covered only by the
  capture proof, which compares outputs and macro pins and not the macros' contents.
* A run started during traffic ends on time, but its ``mbist_fail`` is not defined, and the block does not refuse it:
  the host must start runs only with the block idle.
* The timer that gives sign-off's and the project's macro power weights the macros' ``when`` states as if ``A_MEN``,
  ``A_WEN`` and ``A_REN`` were independent, so it gives a quarter of a tile bank's clock edges to a write with a read,
  which the wrapper never does. With the wrapper's real states the same energies and activity give 32.1 mW for 4.0's
  four tile banks against the listed 26.75 mW (r38, ``scripts/macro_power_trace.py``). So 4.0's and 5.0's macro
  power, and the drop that follows from it, are about 5 mW low. The 10 points of 4.0's rise that r36 left untraced
  are traced in r38: about 8 to the data inputs, which toggle in every cycle since both banks of a channel share the
  loader's write data, and the rest to that weighting and to the mask and output pins.
* The flow's own drop report, with default activity, reads 3.84% on ``VDD`` for 5.0 against 1.77% for 4.0 (r38); the
  limit's figure is sign-off's on the workload, 0.126% (r39). The rise of the default-activity figure was not traced.
* In 3.0, 4.0 and 5.0 the flag's register and its synchronizer are on the scan chains, but the flag's path into the
  first stage crosses from ``clk`` to ``ring_clk`` untimed. A capture that pulses both clocks leaves the first stage
  unknown, so the pattern generator must mask it (the chain description lists 60 such flops in 5.1, with the first
  stage of ``ring_up``), and scan tests that crossing in shift only. In 5.1 the chains run in columns and the longest
  straight hop between two flops is 326 um (r41); through the repair's buffers one hop of chain 3 runs 1,812 um, and
  the port nets reach 2,542 um, since a chain covers a slab of columns and the ports sit on the west edge.
* No simulation of the project has delays, so no bench puts a reset inside a setup window. The ring reset run
  (``test=resets,then=ring_reset``) checks the documented outcome at 33 points around the take, and passes on 5.0's
  RTL as on 5.1's with the same boundary; that 5.1 takes a set whole whatever the reset's phase rests on the crossing
  check's structure, which fails on 5.0's netlist and passes on 5.1's (r41), and on the margins that the plan derives
  from the register counts (section Reset crossings of release 5.1). The run's load edge always falls 1/8 to 3/8 of a
  clock after a ``clk`` rise, so only the fall's phase is swept.
* With a ring clock slower than 92 ns a load accepted after ``rst_n`` falls but before the ring shows ``core_reset``
  can be taken once the core is ready, whole, and its acknowledge can then clear ``busy`` of the next load early. The
  plan derives that the holding register still stands still during every take, since two accepts are at least two
  ring periods apart; no bench runs a ring clock other than 40 ns.
* 5.1's clock tree came out 0.35 ns longer at the slow corner than 5.0's (2.035 against 1.689 ns, r41), from the same
  settings and floorplan with four more flops; the cause was not traced. The block's checks count from the mean
  arrival and pass, but the chip's tree must be balanced to it, and the least input hold fell from +0.0892 to
  +0.0623 ns.
* The project's check of the abstract's antenna areas summed a pin's per-layer gate areas, which the abstract gives
  cumulatively, and failed a correct abstract on 5.1's ``scan_in[1]`` (trial before r41). It now compares the largest
  entry; its failing case removes a pin's areas and does not plant a wrong sum.
* The slow and fast SPEFs are the nominal extraction with its capacitance scaled by 1.12 and 0.88, as sign-off's are,
  because the kit has no corner rules for the extractor. The corner figures of the flow, of sign-off and of the
  hand-off views rest on that scaling. The flow now extracts and times the final layout as sign-off does, and its
  figures equal sign-off's (r09).
* Power is taken from zero-delay simulation, so glitch power is not counted, and data flops without reset that are
  never written stay unknown and count no toggles (most of the idle window).
* The scan check shifts only. Capture is proved on the final netlist with ``test_mode`` high and ``scan_en`` low
  (``scan-capture``), at the outputs and the macros' pins, with registers free; a capture fault seen only through
  scan-out is not caught there, and patterns and fault coverage are the chip's ATPG's.
* The GDS has no metal fill, and the kit's density rules were not run on the block (integration notes, section
  Hand-off views).
* The four-state reset check runs on the RTL and on the netlists (r08); in the RTL an unknown condition takes the
  else branch, so the netlist run is the stricter one.
* The bench cannot place reader holds exactly at interior look-cell group boundaries from the ports (R1); it reaches
  group-boundary gaps through input pauses and double advances instead.
* The configuration window test (r09) starts strips at every clk edge around a load and holds them to the documented
  bound. The RTL takes the new set from the third clk edge after the load edge, eight cycles inside the bound, so a
  design that is up to eight cycles slower passes, as the interface allows; the bad case is nine cycles late. Both sets of the sweep have the same strip length, so a strip that mixes
  lengths would not be caught.
* The resampler queue's read indices are checked to stay below 7 with ``scan_en`` low in every entry of the bench list
  (r09). The check looks inside the design, which sign-off's bench refuses, so it runs in the project's own
  simulator runs of the bench list (``RTL_PROBES``) and not inside the sign-off command's bench, coverage, mutant or
  gate-level runs. The bench never raises ``scan_en``.
* Every input has an antenna diode in front of its pin (r14). It protects a chip wire that ends on the pin only
  where the chip's antenna check reads the diffusion area of the block's pins. With the diodes in place the router
  lets in-block ratios pass 200, up to 890 on ``s_axis_tdata[22]`` in r14 and 1,814 on ``scan_in[4]`` in the
  release 1.1 layout, which a check that ignores the diodes would flag. The table Antenna ratios of the inputs is generated from each layout and must be written again with it.
* The hold margin of the repairs, 0.03 ns, covers a fast corner with 0.80 to 1.00 of the nominal capacitance and
  the 2 ps between the repair's own timing and sign-off's (r14). It rests on the scaled corner like every corner
  figure. The repair after routing goes well past its margin when it repairs at all (+0.074 ns at 0.03 ns in r14).
* The RTL's own assertions (the tail's schedule, the output FIFO's overflow, the word window) run in the project's
  simulator builds and in sign-off's bench and coverage runs, because the simulator enables assertions unless told
  otherwise and sign-off's command line does not say. Nothing pins that default, so a simulator that turned them off
  would let those runs skip them. Sign-off's gate-level runs cannot evaluate them, and its mutant run reads the RTL
  without them, so a mutant that only an assertion catches survives there (design review, F5).
* In release 1.1, two mutants of the tail survived sign-off's mutant run (r15, r16, r18). One, a group index inverted where a look
  phase clears its group's kept flag, changes no word and cannot hang (design review, F1), and is caught only by the
  clutter-ready assertion; it is kept as ``tail-kept-bad`` in CI and as a fault entry of sign-off. The other, the look
  request dropped from the clutter job's start condition, is equivalent, because the look job takes every select
  first.
* Release 2.0's draw of sign-off's mutants left none alive (r26). Three review draws with other seeds left three in
  the tail and the engine: a bit of the engine's zero test and the tail's word count without reset, which the
  project's own tests now catch (``phase-zero-bit-bad``, ``xcheck-words-bad``) but sign-off's score, which counts only
  the locked bench, does not; and ``clutter_done`` taking every finished job, which changes no word but blinds the
  clutter-ready assertion. The ten survivors of the review draws in units that 2.0 did not change are analysed in
  section Mutant survivors of release 2.0: four are caught by the unit benches of the loader and the output FIFO,
  which sign-off's score does not read, and six are equivalent by a written argument. Four of the six are now proved
  by formal runs (``mutant-proofs``). The tile reader's ``aft_pair`` and the multilook's strip start differ from the
  design at their units' ports and stay argued only, at the scope of the engine. The runs also showed two written
  arguments short: the FIFO entry 9 mutant is equivalent only while the FIFO never overflows, and the multilook's
  totals do change after the first pixel of a strip that follows one ended short.
* In every run of the top-level bench each clutter phase starts at a group's first pixel in the block's second
  column, never later. The fallback into the third column and the first-stage-busy term of the clutter start are
  exercised only by the tail's own unit bench (``tail-unit``, 2,842 words, 405 clutter phases started in the third
  column), which sign-off's mutant run does not read. ``clutter_ready`` is read only by an assertion, so synthesis
  removes it.
* The least setup slack of 2.0 is +0.53 ns at the slow corner (r26), in the phase engine's second stage. Release
  1.2's plan estimated up to 0.4 ns for a metal fix with a spare cluster 200 um away, from the wire and one gate.
  The ECO of release 2.1 measured such costs on existing paths: 212 um of new wire on a select net cost the path
  behind it 276 ps, and 85 um cost it 157 ps (r29).
* The power check's figure rests on the router's timer applying Liberty's rule to the internal power tables without
  a ``when`` condition. Sign-off's timer weights them otherwise and gives 19% more for release 1.2 (design review,
  G1). No check fails if a timer changes its weighting.
* Full-load standard-cell power missed release 1.0's 27.253 mW in release 1.1 (27.692 mW, r16) and in release 1.2
  (27.628 mW, r22). That aim belonged to 1.1 and 1.2; at 7.69 ns release 2.0 takes 31.06 mW (r26).
* The hand-off Liberty views are written from constraints without driving cells. Release 1.1 kept only +0.0016 ns of
  hold at the fast corner in that setting (r16); release 1.2 put delay cells on the 56 short input paths, and
  release 2.0's repair after routing aims every input at 0.05 ns in that setting; ``input-hold`` holds every input
  to 0.03 ns. The fast view's largest hold figure for a pin lies at the table's
  slowest clock transition (2.4 ns), about 0.26 ns above its figure at the ports' zero transition, so a reader of the
  view must take the row for the chip's clock transition (the generated table Hold of the stream inputs).
* Release 2.1 (not 3.0) uses ten spare cells of clusters 22, 23, 33 and 34 for its clipped flag (r29). Its three spare flops
  stay out of the scan chains, so that the chains of 2.0 stay as they are: scan can neither set nor read the flag,
  its five gates or its synchronizer, no fault simulation of them was run, and the test program must hold
  ``ring_shift`` high in the ring chain's capture cycles, or the synchronizer's unknown output reaches the
  ``ring_high`` captures. After the ECO the farthest standard cell lies 349.7 um from a cluster with every cell free,
  beyond the flow's reach rule of 200 um, which the spare check now reports instead of judging on the ECO layout.
  The 54 untouched spare flops sit behind no clock gate and never switch; the flag's flop and its synchronizer run
  on free clocks.
* In release 2.1 the flag's clock comes from a net one level above the leaves of the ``clk`` tree, 244 um away, because no leaf
  with room lies near its cluster. It is clocked about 0.2 ns earlier than the other sticky flags, and the 23 sinks
  below that net arrive 12 to 15 ps later at the slow corner than in 2.0 (r29).
* The patched top-level bench never takes a clear while a saturated word is in flight through the tail, nor a
  saturation in the cycle of a clear. Both orders are run only by the unit bench of the tail and the configuration
  ring (``clip-order``), with the ring clock at three ``clk`` periods and one fixed phase, so the crossing always
  takes the same three cycles. Sign-off's mutant score counts the locked bench alone, which has neither order, so a
  clear that drops a saturation of its own cycle would pass it; that follows from the bench's cases and was not run.
  The fault entry ``clip_clear_wins`` of 3.0's configuration plants that change and sees ``clip-order`` fail on it
  (r33). No unit bench holds the tail's ``saturated`` at the exact limits of 16 bits (``tail-unit`` runs the tail
  of 2.0); there it is compared with the model only on the top-level bench's workload.
* In release 1.2 the ECO's detailed route moved short pieces of 12 clock leaf nets beside new cells. Holding them as special nets
  in a session of their own was not tried. The mean clock arrival moved by 1 ps at the slow corner and none at the
  fast corner.

Mutant survivors of release 2.0
-------------------------------

Sign-off's review draws left ten mutants alive in units that release 2.0 did not change. Each was applied as a patch
to a copy of the RTL and run on the locked bench, with the RTL's assertions off as in sign-off's mutant run and again
with them on. All ten passed every run with assertions off. With them on, only the tile reader's extra read of bank
``aft0`` failed, on the tile bank's collision assertion, in all 12 runs.

Four are now caught by own unit benches: ``stream-in-unit`` (the loader with the real reader and the four tile banks,
its strip rules checked against the interface's table, every bank read checked against the tile handed off) and
``stream-out-unit`` (the output FIFO under long holds and core resets). Each mutant is kept as a failing case in
``tests/cases`` and runs in CI. The six targets take 8 to 23 s each on two threads, 102 s in all, nearly all of
it in Verilator's build. The other six change no output word, status flag or handshake. For each of them the
locked bench was built once more with a hash of every output port in every cycle and a probe beside the mutated
register (``scripts/mutant_trace.sh``, patches and probes in ``tests/mutants``). In all 12 runs the hash equalled the
design's, and no probe saw the mutated register read while it differed from the original. The three lost resets
were also run by hand in the four-state check (``xcheck`` on a patched copy with the probe appended to the mutated
file), which passed. These runs show the verdicts on the bench's stimuli only.

Each of the six was then checked formally (``mutant-proofs``, below). Four are proved for every input sequence that
the assumptions of the table further down allow. The tile reader's ``aft_pair`` is apart at the reader's ports, as
its argument allows. The multilook's strip start is apart at the multilook's ports after a strip that ended short,
which its argument missed. At the engine's ports both rest on written arguments alone.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 10 44

   * - unit
     - place
     - mutation
     - verdict
     - test that kills it, or the argument
   * - stream_in
     - stream_in.sv:229
     - ``last_tiles_m1`` takes ``strip_tiles_m1`` in every cycle but a strip cut and a strip's last hand-off
     - killed
     - ``stream-in-unit``, failing case ``stream-in-size-bad``: after a complete strip of one length and a cut first
       tile of another, the next strip of that other length takes a reference
   * - stream_in
     - stream_in.sv:184
     - ``bank_write`` without ``tile_keep``
     - killed
     - ``stream-in-unit``, failing case ``stream-in-drop-bad``: a dropped tile's beats, taken without waiting for
       the pair, are written into a pair the reader still holds
   * - tile_reader
     - tile_reader.sv:346
     - ``aft_read[0]`` raised by every aft read
     - killed
     - ``stream-in-unit``, failing case ``tile-read-bad``: both aft banks are read in one cycle, and ``aft0`` is read
       while the loader writes it. The tile bank's assertion in ``sim-assert`` also fails on it. The kit's model
       writes through on such a collision, so no word changes in simulation
   * - stream_out
     - stream_out.sv:117
     - ``m_axis_tdata`` without reset
     - killed
     - ``stream-out-unit``, failing case ``stream-out-reset-bad``: the register takes the tail's word bus while its
       gate is open during a reset, so ``m_axis_tdata`` is not zero while ``m_axis_tvalid`` is low after the reset
   * - interferogram
     - interferogram.sv:70
     - ``product_valid`` without reset
     - proved
     - Proved by PDR in 16 s on the interferogram alone. It needs ``scan_en`` low, ``px_valid`` low in a reset and
       two edges in every reset. The flop takes ``px_valid``, so it is 0 from the first edge of a reset on. Before
       that edge it reaches only the reset ``rounded_valid`` and the gates of data registers that are written again
       before any use
   * - interferogram
     - interferogram.sv:72
     - ``ifg_valid`` without reset
     - proved
     - Proved by PDR in 34 s on the interferogram and the CFAR mask together, under the same three assumptions.
       ``ifg_valid`` is an output and differs from a reset's assertion to its first edge, so the interferogram alone
       is apart at its port. The mask's product stage then loads in the mutant only, and the proof's claims hold it
       equal whenever the mask's own valid bit is set
   * - tile_reader
     - tile_reader.sv:184
     - ``seq_bubble`` never reset
     - proved
     - Proved by k-induction in 2 s on the reader alone, with no assumption beyond the first two below. The claim
       is that the bit is equal while ``seq_active`` is set: it is read only through ``bubble_now``, and the issue
       that sets ``seq_active`` clears it
   * - tile_reader
     - tile_reader.sv:333
     - ``aft_pair`` takes ``read_pair`` in every cycle, not only with an aft read
     - argued only
     - Counterexample at the reader's ports (PDR, 10 s), with the loader's handshake assumed. While the aft side
       is idle the mutant's pair toggles, so ``aft_read_address`` differs without a read. Compared only with a read,
       the mutant leaves out the aft read of pair 0 in the cycle it becomes full after a reset and makes it one
       cycle later. The written argument allows for both: the late read stays within the window and queue
       deadlines, and ``tile_done`` is late only where the loader cannot be waiting. No miter of the loader, tile
       banks, reader and resampler was tried
   * - stream_out
     - stream_out.sv:82
     - the gate of FIFO entry 9 opens whenever ``tail`` is 9
     - proved
     - Proved by k-induction in 5 s on the output FIFO alone, assuming that no word is pushed while the FIFO
       holds 11 words and ``m_axis`` is held. The claims are the pointer ring and that entry 9 is equal while it holds
       a live word. The written argument's "no assumption about the FIFO's use" is wrong: after an overflow the
       mutant's extra load on a pop can be read later, as the probe ``tests/mutants/entry9_overflow_tb.sv`` shows
   * - multilook
     - multilook.sv:111
     - ``strip_start`` without ``px_valid``
     - argued only
     - Counterexample at the multilook's ports (PDR, 198 s): the strip totals (``total_sum``, ``total_count``)
       differ after a strip that ended short. Its last tile has no ``strip_last``, so the finish of look cell
       (31, 15) still changes the strip totals just after the new strip's first pixel, and the mutant loads them
       in the gap that follows. The written argument holds for complete strips only. At the engine's ports the
       totals of a strip that follows a cut are not used, because it has no reference (ATI velocity engine:
       interface, section Strips and packet errors). That rests on the argument, and the proof for complete strips
       alone did not finish in 600 s

Formal runs
~~~~~~~~~~~

``make mutant-proofs`` builds, for each survivor, a miter of the unit in ``rtl`` and its patched copy (Yosys with
``read_slang``) and runs SymbiYosys on it. Both copies start in reset with every flop and latch at the same
arbitrary value. Every output is compared in every step for every input sequence the assumptions allow. The clock
gates run as their cell's latch (open while the clock is low), so a clock cycle takes two steps. No unit in these
scopes holds an SRAM macro: the look banks and tile banks lie outside them, and the multilook's read data are free
inputs.

Where a proof states claims on the state, each claim is asserted and proved with the outputs. The gate copy then
reads the gold copy's value of every flop claimed equal (speculative reduction), so that both copies share the logic
behind it. Without that, neither engine finished the interferogram with the mask in 600 s.

=============================  ============================  ======  ===================  ======
proof                          verdict                       engine  scope                time
=============================  ============================  ======  ===================  ======
``product_valid`` (ifg)        proved                        PDR     interferogram        16 s
``ifg_valid``                  proved                        PDR     interferogram, mask  34 s
``seq_bubble``                 proved                        k-ind.  tile reader          2 s
``aft_pair``                   counterexample at the unit    PDR     tile reader          10 s
``aft_pair``, reads only       counterexample at the unit    PDR     tile reader          6 s
FIFO entry 9                   proved                        k-ind.  output FIFO          5 s
``strip_start``                counterexample at the unit    PDR     multilook            198 s
``strip_start``, complete      not finished                  PDR     multilook            600 s
=============================  ============================  ======  ===================  ======

The six of ``mutant-proofs`` and the reads-only run took 3 min 27 s on four threads, most of it in the multilook's
run, whose PDR took 130 s in an earlier run of the same miter. The complete-strips run is not part of the target.
The target fails while any of the six is not proved, so it is left out of ``make ci``.
``mutant-proof-bad`` runs a reader that reads bank ``aft1`` with every aft read (``tests/cases``), once by PDR and
once by k-induction with the bubble bit's claims, and fails unless both find ``aft_read`` apart (5 s in all). It
runs in CI. Sign-off's mutant that reads ``aft0`` too often differs only once a tile's pair 1 is read, and PDR did
not reach that in 600 s, so a proof that does not finish says nothing about equivalence. Each set of assumptions
was also run by hand with a patch that must differ (``ifg_strip_last`` inverted for both interferogram scopes, bit 0
of the output register inverted for the FIFO), and each gave a counterexample in 1 to 3 s.

The entry 9 probe (``tests/mutants/entry9_overflow_tb.sv``) was built by hand with Verilator beside a renamed copy
of the mutant. After 13 pushes with ``m_axis`` held, 8 pushes with pops and then pops alone, the design put out word
11 from entry 9 where the mutant put out the word bus of its pop without a push.

The assumptions, and what keeps them in the engine:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - assumption
     - proofs
     - kept by
   * - inputs change only after a rising edge of ``clk``
     - all
     - flops on ``clk`` drive every input
   * - the core reset is released in the clock's low phase
     - all
     - the core reset synchronizer
   * - every core reset lasts two edges after its assertion
     - both interferogram scopes, ``strip_start``
     - the synchronizer with ``test_mode`` low
   * - ``scan_en`` low
     - both interferogram scopes, ``aft_pair``, ``strip_start``
     - functional use (ATI velocity engine: interface, section Scan)
   * - ``px_valid`` low during a reset
     - both interferogram scopes, ``strip_start``
     - the resampler's valid bits, on the same reset
   * - no push into a full FIFO while ``m_axis`` is held
     - FIFO entry 9
     - the reader's ``out_room`` rule, and the FIFO's overflow assertion
   * - after a reset pair 0 is filled first and then the pairs in turn, a pair is taken back only after its
       ``tile_done``, and a full pair's fields stay
     - ``aft_pair``
     - the loader
   * - the pixels follow the reader's walk and their tags change only with a valid pixel. The first pixel after a
       reset may lie anywhere in the walk
     - ``strip_start``
     - the reader and the resampler, modelled
   * - each pixel's tags reach the mask side five cycles later, its data and mask decision free
     - ``strip_start``
     - the interferogram and the mask, modelled
   * - a strip's first pixel follows a tile with ``strip_last``
     - ``strip_start``, complete strips
     - nothing: a strip that ends short breaks it

Sign-off's mutant run on release 3.0
------------------------------------

The record run r33 drew its mutants from the patched RTL that 3.0 lays out, with the seeds of the configuration.
Every mutant that the score counts was caught, 30 of 30 in the whole design and 20 of 20 in the control logic, so
there is no survivor to kill or argue. Three mutants lie outside the score:

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 10 40

   * - number
     - place
     - mutation
     - verdict
     - what covers it
   * - 25
     - stream_out.sv:68
     - ``m_axis_tvalid`` stuck at 1 in the FIFO's pop branch
     - equivalent, proved by sign-off
     - sign-off's own proof
   * - 102
     - tile_reader.sv:184
     - ``seq_bubble`` without reset
     - equivalent, proved by sign-off
     - sign-off's own proof; the same change is one of the six survivors of 2.0 above
   * - 12
     - tile_bank.sv:50
     - ``u_aft0.read_pending`` stuck at 1
     - set aside by sign-off's rule, without proof
     - The capture gate of ``u_aft0`` then opens in every cycle, and ``read_data`` takes the macro's output in every
       cycle instead of only after a read. The reader takes ``read_data`` only in the cycle after its read, when
       both designs hold the word just read, so only the capture flops' power changes. No test of the project
       fails on it, and no proof was run; it rests on this argument

Sign-off's mutant run on release 4.0
------------------------------------

The record run r36 drew its mutants from the patched RTL that 4.0 lays out, the tile bank patch included, with the
seeds of the configuration. Every mutant that the score counts was caught, 30 of 30 in the whole design and 20 of 20
in the control logic. Mutant 25 (``m_axis_tvalid`` stuck at 1 in the FIFO's pop branch) and mutant 102
(``seq_bubble`` without reset) were proved equivalent by sign-off, as in 3.0, and no mutant was set aside. One
mutant of the draw lies in the new wrapper, ``u_fore1.read_pixel[7]`` stuck at 0 after the half select, and the
workload run caught it. The wrapper's unit bench (``tile-bank-unit``) carries two more as failing cases, a mask that
writes both halves and a half select taken from the capture cycle, which the top-level bench cannot see when the
loader writes a tile in order. Three more were tried by hand on the bench while it was written and are not kept: the
capture gate enabled by the read itself and a flipped data bit on one half were caught in its first case, and
``read_pending`` without reset was caught only by the odd-half reads after a reset (11 errors).

Sign-off's mutant run on release 5.0
------------------------------------

The record run r39 drew its mutants from the patched RTL that 5.0 lays out, the memory test included, with the seeds
of the configuration. 29 of 30 were caught in the whole design and 19 of 20 in the control logic. Seven mutants lie
in the memory test: four were caught (by ``workload`` and ``target,then=mbist_traffic``), one (the reset term of the
controller's gate, stuck at 1) was proved equivalent by sign-off, one was set aside (below), and one survived,
``mbist_bank``'s clock gate held open by ``port_active`` stuck at 1. With the gate open the compare registers load
every cycle, which changes no output as long as an idle broadcast is all zeros. The project's formal flow proves that
in 1 s under that rule and finds a difference on ``bist_address`` without it (``mutant-proofs``,
``mbist_bank_gate_open``), and the controller now asserts the rule (``idle_broadcast_zero``). The control draw's
survivor is ``seq_bubble`` without reset, proved equivalent in 3.0 and 4.0 and argued since 2.0 (section Mutant
survivors of release 2.0). ``m_axis_tvalid`` stuck at 1 in the FIFO's pop branch was proved equivalent, as before, and
a scan enable stuck at 0 in ``A_BIST_MEN``'s logic was set aside by sign-off's rule, since it changes only scan mode.

Sign-off's mutant run on release 5.1
------------------------------------

The record run r41 drew its mutants from the patched RTL that 5.1 lays out, with the seeds of the configuration. 29
of 30 were caught in the whole design and 20 of 20 in the control logic. Three mutants lie in the mended logic, a
sticky flag of ``config_ring``, ``u_core_ready_sync.q`` and ``u_ring_up_sync.meta``, each inverted, and the workload
run caught all three. The survivor is again ``mbist_bank``'s clock gate held open by ``port_active`` stuck at 1,
which ``mutant-proofs`` proves equivalent under the controller's broadcast rule (section Sign-off's mutant run on
release 5.0). ``m_axis_tvalid`` stuck at 1 in the FIFO's pop branch, the reset term of the controller's gate and
``seq_bubble`` without reset were proved equivalent by sign-off, and a scan enable stuck at 0 in ``A_BIST_MEN``'s
logic was set aside, as in 5.0.
