# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft channel onto
the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and sends one 64-bit
word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the tiles (ping-pong)
and the previous strip's look statistics. It runs at 130 MHz (7.69 ns), the block's speed grade against the
specification's 117.5 MHz. The specification is the design plan ([ATI velocity engine: design plan](doc/plan.rst)) with
the interface description ([ATI velocity engine: interface](doc/interface.rst)), and the chip team's view is in [ATI
velocity engine: integration notes](doc/integration.rst).

![routed layout of release 4.0, run r37](runs/images/r37_final.png)

## Status

**Release 4.0 is signed off.** It has the function of releases 2.1 and 3.0 with all six banks of one SRAM type,
`RM_IHPSG13_1P_256x64_c2_bm_bist`, in the specification's 2:1 outline, 2139.84 x 1077.30 um ([design plan, section
One memory type of release 4.0](doc/plan.rst)). The release commit is 10cd87d. `make signoff SIGNOFF_FLAGS=--release
RUN=r37` from a clean checkout of it gave SIGNOFF PASS on
[signoff/ati_engine_130_256x64.toml](signoff/ati_engine_130_256x64.toml) with the release bars (32 checks, among them
`lock`, `rebuilt`, `faults` 18 of 18 and `record` against the record run r36), and the project's own checks and the
hand-off folder passed in the same 35.5-minute run ([r37](runs/r37_release_4_0.rst)). The record run r36 at 64ed90c
built the same layout byte for byte, and the 4.0 figures below come from both ([r36](runs/r36_record_4_0.rst)).
Nothing is open in [signoff/pending](signoff/pending). Releases 3.0, 2.1 and 2.0 stay signed off at d554df5 (r34),
1c85be7 (r31) and 7454ccc (r28).

| target | specification or job | release 4.0 (r37, r36) | release 3.0 (r34, r33) |
|---|---|---|---|
| core clock | at most 8.51 ns; 7.69 ns for the speed grade | 7.69 ns | 7.69 ns |
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 255 ps uncertainty | +0.493 ns | +0.410 ns |
| hold, slow and fast, both modes | 50 ps uncertainty; repair margin 0.03 ns | +0.078 ns (fast) | +0.063 ns (fast) |
| hold of every input, views' setting | at least 0.03 ns | +0.0975 ns | +0.0950 ns |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps | equal to 0.1 ps |
| throughput, latency | 998 pairs per 1000 cycles; at most 34 cycles | 998, 27 | 998, 27 |
| outline | 2:1, long edge south (3.0: a square by its job) | 2:1, width over height 1.9863 | square, 1.0003 |
| die area | at most 2,572,300 um2 at 53% | 2,305,250 um2 | 2,196,324 um2 |
| memory types | one (4.0's job) | one, six `256x64` | two |
| tile bank read slack, slow | reported | +1.73 to +1.88 ns | +0.86 to +0.88 ns |
| clock insertion, `clk`, slow / fast | reported | 1.873 / 0.803 ns | 1.847 / 0.783 ns |
| routed wire length | reported | 2.19 m | 2.26 m |
| standard-cell power, full load | reported | 32.98 mW | 32.89 mW |
| standard-cell power, quarter / idle | at most 40% / 15% of full load | 28.0% / 4.5% | 27.3% / 4.0% |
| macro power, full load (sign-off) | reported | 27.08 mW | 17.26 mW |
| flops behind clock gates | at least 92% | 96.93% | 97.10% |
| static IR drop | 3% per rail | 0.102% | 0.115% |
| DRC, LVS, four-state check | clean, clean, pass | clean, clean, pass | clean, clean, pass |
| scan | eight chains, 0 mismatches | 795/794 x 7, 132; 0 | 794/795 x 7, 132; 0 |
| spare cells | every cell within 200 um of a cluster | 66 clusters, 195.5 um | 60 clusters, 182.4 um |
| CI from a fresh clone | under 20 minutes | 7.9 minutes at 4346adf | 7.9 minutes |

Power, gating, scan, four-state, pin-order, antenna, input-hold and spare figures come from the project's own scripts
on the same final layout; sign-off does not measure them. Each release's record sets its figures beside the ones
before it with their reasons, and quotes what sign-off left out or estimated.

## Releases

| version | commit | run | what changed |
|---|---|---|---|
| 4.0 | 10cd87d | r37 (release), r36 (record) | one SRAM type: each tile bank one 256 x 64 macro, two pixels to a word through the bit mask; the 2:1 outline again, with the tile banks two to a row |
| 3.0 | d554df5 | r34 (release), r33 (record) | the function of 2.1 laid out afresh in a square outline for a second processor |
| 2.1 | 1c85be7 | r31 (release), r30 (record) | metal-only ECO on the layout of 2.0: status bit 55, `clipped`, from ten spare cells |
| 2.0 | 7454ccc | r28 (release), r27 (record) | the 130 MHz speed grade: a two-stage phase engine, a new layout at 7.69 ns |
| 1.2 | 3575007 | r24 (release), r22 (record) | ECO on the layout of 1.1: spare clusters, input delay cells, power recovery |
| 1.1 | 1f1868d | r18 (release), r16 (record) | one phase engine in the tail, a smaller outline, a diode on every input |
| 1.0 | 9953c97 | r13 (release), r11 (record) | first release |

`make` on main builds release 4.0: it applies the patches of `eco/` to a copy of the frozen RTL, model and bench
(release 2.1's function and 4.0's tile bank wrapper), synthesizes that copy and lays it out, and `make signoff` signs
it off on [signoff/ati_engine_130_256x64.toml](signoff/ati_engine_130_256x64.toml). An earlier release is rebuilt
from its own commit, with its own configuration and record: `git checkout d554df5 && make signoff
SIGNOFF_FLAGS=--release RUN=name` rebuilds 3.0, and the same with the other commits of the table rebuilds their
releases. Layouts of 3.0 and 2.0 built again from d554df5 and 7454ccc gave the setup of r33 and r28 (+0.410 and
+0.529 ns, r36).

## Using it

The test command is `make ci`, which CI runs through `.ci/run` as `make -j4 ci` with every tool on two threads. It
holds sign-off's lock, design, bench, coverage and mutant checks on the patched copy and the locked bench on the frozen
RTL, the layout flow through global placement with its checks, the floorplan and scan check, the proof of the placed
netlist against the patched RTL, sign-off's early check, and the unit testbenches with their failing cases.
`make signoff RUN=name` rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own
checks, and fills `build/handoff/` with the hand-off set (GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin
order and power reports) and its README.

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts with the
`ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, OpenSTA, KLayout, SymbiYosys with
its solvers, and the team's synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). Weaknesses found so far are listed in [Runs](runs/index.rst), section
Weaknesses found so far.
