# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft channel onto
the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and sends one 64-bit
word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the tiles (ping-pong)
and the previous strip's look statistics, and a memory test inside the block checks all six at speed. It runs at
130 MHz (7.69 ns), the block's speed grade against the specification's 117.5 MHz. The specification is the design plan
([ATI velocity engine: design plan](doc/plan.rst)) with the interface description ([ATI velocity engine:
interface](doc/interface.rst)), and the chip team's view is in [ATI velocity engine: integration
notes](doc/integration.rst).

![routed layout of release 5.1, run r41](runs/images/r41_final.png)

## Status

**Release 5.1 is signed off.** It is release 5.0 with the crossings of its two resets mended: neither reset reaches
a register of the other clock domain beyond a synchronizer's first stage, so a reset asserted at any moment against
the other clock can no longer leave a staged configuration that mixes two loads ([design plan, section Reset
crossings of release 5.1](doc/plan.rst)). It is laid out afresh from 5.0's floorplan in the same 2:1 outline,
2162.40 x 1088.64 um, with every pin where 5.0 has it. The release commit is b644ac7. `make signoff
SIGNOFF_FLAGS=--release RUN=r42` from a clean checkout of it gave SIGNOFF PASS on
[signoff/ati_engine_130_reset.toml](signoff/ati_engine_130_reset.toml) with the release bars (32 checks, among them
`lock`, `crossings`, `rebuilt`, `faults` 23 of 23 and `record` 29 of 29 against r41), and
the project's own checks and the hand-off folder passed in the same run ([r42](runs/r42_release_5_1.rst)). The record
run r41 at 79996ac built the same layout byte for byte, and the 5.1 figures below come from it
([r41](runs/r41_record_5_1.rst)). The crossing check with the narrowed reset entry fails on 5.0's netlist and passes
on 5.1's. One item is open in [signoff/pending](signoff/pending), with a `tool:` reason, tried again in r42: at
`--release` sign-off leaves out the kit's extra DRC rules for a design of this size whatever the configuration says,
so sign-off's `drc` without `--release` stands in, and it ran them clean (862 rules) on r42's release build and in
r41. Release 5.0 stays signed off at a3372c1 (r40), 4.0 at 10cd87d (r37), and 3.0, 2.1 and 2.0 at
d554df5 (r34), 1c85be7 (r31) and 7454ccc (r28).

| target | specification or job | release 5.1 (r42, r41) | release 5.0 (r40, r39) |
|---|---|---|---|
| core clock | at most 8.51 ns; 7.69 ns for the speed grade | 7.69 ns | 7.69 ns |
| reset crossings | each reset reaches the other domain only through a flop on that domain's clock (5.1's job) | crossing check passes with the reset entry narrowed to four first stages; a load cut by a ring reset is taken or lost whole at all 33 points of the bench's sweep | crossing check with that entry fails (10 crossings) |
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 255 ps uncertainty, no exception on the test's paths | +0.390 ns | +0.309 ns |
| hold, slow and fast, both modes | 50 ps uncertainty; repair margin 0.03 ns | +0.062 ns (fast) | +0.047 ns (fast) |
| hold of every input, views' setting | at least 0.03 ns | +0.0623 ns | +0.0892 ns |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps | equal to 0.1 ps |
| throughput, latency | 998 pairs per 1000 cycles; at most 34 cycles | 998, 27 | 998, 27 |
| outline | 2:1, long edge south | width over height 1.9863 | 1.9863 |
| die area | at most 2,572,300 um2 at 53% | 2,354,075 um2 | 2,354,075 um2 |
| memory test | March C- on two backgrounds and a mask pass, all six banks (5.0's job) | 7,430 cycles (57.14 us), clean; each fault class flags its bank | same |
| memory test run, power and drop | reported | 47.08 mW, 0.100% | 47.30 mW, 0.077% |
| test's worst path, slow | reported | +0.617 ns (a look bank's compare) | +0.309 ns |
| tile bank read slack, slow | reported | +1.17 to +1.55 ns | +1.33 to +1.63 ns |
| clock insertion, `clk`, slow / fast | reported | 2.035 / 0.841 ns | 1.689 / 0.735 ns |
| routed wire length | reported | 2.31 m | 2.34 m |
| standard-cell power, full load | reported | 31.88 mW | 32.64 mW |
| standard-cell power, quarter / idle | at most 40% / 15% of full load | 27.6% / 4.3% | 27.8% / 4.4% |
| macro power, full load (sign-off) | reported | 27.15 mW | 27.14 mW |
| flops behind clock gates | at least 92% | 96.68% | 96.71% |
| static IR drop | 3% per rail | 0.128% | 0.126% |
| DRC (with the kit's extra rules), LVS, four-state check | clean, clean, pass | clean, clean, pass | clean, clean, pass |
| scan | eight chains with the test's flops, 0 mismatches | 825/824 x 7, 132; 0; capture proved | 824/825 x 7, 132; 0; capture proved |
| longest scan hop between flops | reported | 326 um | 416 um |
| spare cells | every cell within 200 um of a cluster, 10 um of margin | 84 clusters, 166.8 um | 84 clusters, 167.1 um |
| CI from a fresh clone | under 20 minutes | 10.8 minutes at d12602a | 7.9 minutes |

Power, gating, scan, capture, four-state, pin-order, antenna, input-hold, spare and BIST-path figures come from the
project's own scripts on the same final layout; sign-off does not measure them. The power and drop of a memory test
run are sign-off's `power` and `ir` on the bench's run of the test (`-D load=mbist`). Each release's record sets its
figures beside the ones before it with their reasons ([r41](runs/r41_record_5_1.rst)), and quotes what sign-off left
out or estimated. The GDS carries no metal fill, so the kit's density rules were not run; the integration notes say
what the chip's fill must do over the block. No simulation of the project has delays, so that a set is taken whole
whatever the reset's phase rests on the crossing check's structure and on the margins derived in the plan; the
bench checks the documented outcome.

## Releases

| version | commit | run | what changed |
|---|---|---|---|
| 5.1 | b644ac7 | r42 (release), r41 (record) | each reset kept out of the other clock domain's logic: `ring_up` and a four-stage request on `clk`, the ring's synchronizers of core signals cleared in their first stage only; a new layout of 5.0's floorplan |
| 5.0 | a3372c1 | r40 (release), r39 (record) | a memory built-in self-test of the six banks through their BIST ports, pins `mbist_start`, `mbist_done`, `mbist_fail[5:0]`; a new layout of 4.0's floorplan |
| 4.0 | 10cd87d | r37 (release), r36 (record) | one SRAM type: each tile bank one 256 x 64 macro, two pixels to a word through the bit mask; the 2:1 outline again, with the tile banks two to a row |
| 3.0 | d554df5 | r34 (release), r33 (record) | the function of 2.1 laid out afresh in a square outline for a second processor |
| 2.1 | 1c85be7 | r31 (release), r30 (record) | metal-only ECO on the layout of 2.0: status bit 55, `clipped`, from ten spare cells |
| 2.0 | 7454ccc | r28 (release), r27 (record) | the 130 MHz speed grade: a two-stage phase engine, a new layout at 7.69 ns |
| 1.2 | 3575007 | r24 (release), r22 (record) | ECO on the layout of 1.1: spare clusters, input delay cells, power recovery |
| 1.1 | 1f1868d | r18 (release), r16 (record) | one phase engine in the tail, a smaller outline, a diode on every input |
| 1.0 | 9953c97 | r13 (release), r11 (record) | first release |

`make` on main builds release 5.1: it applies the patches of `eco/` to a copy of the frozen RTL, model and benches
(release 2.1's function, 4.0's tile bank wrapper, 5.0's memory test and 5.1's reset crossings, whose units
`rtl/mbist.sv`, `rtl/mbist_bank.sv` and `rtl/sync_cleared.sv` only the copy uses), synthesizes that copy and lays it
out, and `make signoff` signs it off on [signoff/ati_engine_130_reset.toml](signoff/ati_engine_130_reset.toml). An
earlier release is rebuilt from its own commit, with its own configuration and record: `git checkout a3372c1 && make
signoff SIGNOFF_FLAGS=--release RUN=name` rebuilds 5.0, and the same with the other commits of the table rebuilds
their releases.

## Using it

The test command is `make ci`, which CI runs through `.ci/run` as `make -j4 ci` with every tool on two threads. It
holds sign-off's lock, design, bench, coverage and mutant checks on the patched copy and the locked bench on the frozen
RTL, the layout flow through global placement with its checks, the floorplan and scan check, the proof of the placed
netlist against the patched RTL, sign-off's early check, and the unit testbenches with their failing cases, the
memory test's fault bench among them. `make signoff RUN=name` rebuilds everything from a clean checkout to GDS, runs
the whole sign-off and the project's own checks, and fills `build/handoff/` with the hand-off set (GDS, LEF, Liberty
at slow and fast, netlist, SPEF, SDC, pin order, power reports, scan chain description) and its README.

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts with the
`ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, OpenSTA, KLayout, SymbiYosys with
its solvers, and the team's synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). Weaknesses found so far are listed in [Runs](runs/index.rst), section
Weaknesses found so far.
