# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2 at 117.5 MHz. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft
channel onto the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and
sends one 64-bit word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the
tiles (ping-pong) and the previous strip's look statistics. The specification is the design plan
([ATI velocity engine: design plan](doc/plan.rst)) with the interface description ([ATI velocity engine: interface](doc/interface.rst)).

![routed layout of release 1.2](runs/images/r22_final.png)

**Status: release 1.2, signed off, an ECO on the layout of release 1.1.** The release commit is 3575007. `make signoff
SIGNOFF_FLAGS=--release RUN=r24` from a clean checkout of it gave SIGNOFF PASS with the release bars (33 checks, among
them `frozen`, `faults`, `rebuilt` and `record`), and the project's own checks passed in the same run: clock gating,
power at three loads, the four-state reset check on the RTL and the netlist, scan shift through all chains, the bench
list with the RTL's assertions on, the pin order, the abstract's antenna areas, a diode on every input, the hold of
every input in the timing views' setting, the spare cells and their map, and the hand-off constraints read in a plain
timing session (run r24). The figures that sign-off compares with its record come from the record run r22, which
gave SIGNOFF PASS and the same layout; the figures below are r24's, equal to r22's. A first release run (r23, at
570fc22) also passed, but its hand-off folder lacked the spare-cell and input hold tables. One aim stays open: full-load
standard-cell power is 27.63 mW, 0.38 mW above release 1.0's, and stands in [signoff/pending](signoff/pending) (see
Open items).

Release 1.2 keeps everything the chip integrates from 1.1: outline, pins and their order, supply pins, the clock tree
and its insertion delay (within 1 ps). `make` still builds the routed layout of 1.1, whose DEF in r22 equals r18's
byte for byte, and a stage of its own then changes it without moving or removing any of its cells. It adds 57
clusters of 14 spare cells for metal-only fixes, puts a delay cell in front of the 56 register inputs whose hold was
short in the setting of the timing views, and resizes 1,147 logic cells, most of them down where setup allowed. The plan is
in [ATI velocity engine: design plan, section ECO of release 1.2](doc/plan.rst), and a map of the spare clusters in
[runs/images/r22_spares.svg](runs/images/r22_spares.svg).

The hand-off set for chip integration is built by the same run in `build/handoff/`, with a generated README that
names each file, its corner and mode, and the run. [ATI velocity engine: integration notes](doc/integration.rst)
describe the block for the chip team, with a section on what changed in 1.2, the spare cells and the hold of each
stream input.

| target | specification or job | release 1.2 (r24) | release 1.1 (r18) | release 1.0 (r13) |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 8.51 ns, 255 ps uncertainty; ECO floor 0.25 ns | +0.269 ns | +0.360 ns | +0.765 ns |
| hold, slow and fast, both modes | 50 ps uncertainty; repair margin 0.03 ns | +0.048 ns (fast) | +0.035 ns | +0.116 ns |
| hold of every input, fast, no driving cell (timing views' setting) | at least 0.03 ns (this release) | +0.048 ns (`input-hold`) | +0.0016 ns | not measured |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps, both modes, slow and fast | equal to 0.1 ps | equal to 0.1 ps |
| stream input and output delay; ring ports | 3.4 ns; 20 ns | met | met | met |
| throughput at zero drift | 998 pairs per 1000 cycles | 998 | 998 | 998 |
| latency, last pixel read to output word | at most 34 cycles | 28 | 28 | 29 |
| cells at synthesis (`synth_cells`) | design at most 38,000 | 33,833 | 33,833 | 46,082 |
| ECO: cells added, resized, removed, moved; nets routed again | sign-off's `frozen` (this release) | 797 (and 57 spare flops), 1,147, 0, 0; 2,758 | | |
| spare cells | every cell within 200 um of a full cluster (this release) | 57 clusters of 14, farthest cell 185.2 um (`spare-check`) | none | none |
| die area | 2087.04 x 1050.84 um, as 1.1 | 2,193,145 um2 | 2,193,145 um2 | 2,572,293 um2 |
| clock insertion delay, `clk` mean arrival, slow / fast | as 1.1 | 1.834 / 0.794 ns | 1.835 / 0.794 ns | |
| flops behind clock gates | at least 92% | 97.14% (the spare flops count as ungated) | 98.13% | 98.51% |
| standard-cell power, full load | at most 27.25 mW, release 1.0's (this release) | 27.63 mW, missed: in signoff/pending | 27.69 mW | 27.25 mW |
| standard-cell power, quarter load / idle | at most 40% / 15% of full load | 27.4% / 3.9% (7.57 / 1.08 mW) | 27.4% / 3.9% | 27.4% / 4.0% |
| static IR drop | 3% per rail | 0.083% | 0.082% | 0.081% |
| DRC and LVS | clean, no waiver | clean | clean | clean |
| scan | eight chains | 778 x 6, 777, 130; 0 mismatches | same | same |
| antenna margin of the inputs | a diode on every input | 85 of 85 inputs with a diode | same | 3 inputs at 182 to 196 of 200 |

The power, gating, scan, four-state, pin-order, antenna, input-hold, spare-cell and hand-off figures come from the
project's own scripts on the same final layout, not from the sign-off command, which does not measure them.

## Releases

| version | commit | run | what changed |
|---|---|---|---|
| 1.2 | 3575007 | r24 (release), r22 (record) | ECO on the layout of 1.1: spare clusters, delay cells on short input paths, power recovery by sizing |
| 1.1 | 1f1868d | r18 (release), r16 (record) | one phase engine in the tail, a 12-word output FIFO, narrower resampler taps, a smaller outline, a diode on every input, a hold margin with a measured basis |
| 1.0 | 9953c97 | r13 (release), r11 (record) | first release |

Releases 1.1 and 1.0 stay buildable from their commits: `git checkout 1f1868d && make signoff SIGNOFF_FLAGS=--release
RUN=name` rebuilds 1.1, and the same with 9953c97 rebuilds 1.0, each from its own files with its own record in its own
`runs/signoff.csv`. The ECO of 1.2 starts from the routed layout of 1.1 that `make` builds from the 1.1 flow, which
the commits of 1.2 leave unchanged. The testbench and the reference model of 1.1 are those of 1.0, unchanged, so that
commit still passes the lock; its own record, in its own `runs/signoff.csv`, is r11's.

## Using it

The test command is `make ci`, which CI runs through `.ci/run` as `make -j4 ci` with every tool on two threads, eight
in all (5.3 minutes from a fresh clone at 570fc22). It holds the sign-off command's lock, design, bench, coverage and mutant
checks, the project's own script checks, synthesis and the layout flow through global placement with its checks, the
floorplan and scan check, the proof of the placed netlist against the RTL, the early constraint check on the placed
layout, the table of cells by unit, the placed pin order, the bench list with the checks inside the RTL and with the
RTL's assertions on, the kept-flag mutant of the tail that only an assertion catches, and the phase engine's unit
testbench, each own check also on an input that must fail it.

`make signoff RUN=name` rebuilds everything from a clean checkout: the layout of 1.1 to GDS, including the repair
stage after routing, then the ECO of 1.2 on it and its GDS, the committed views that sign-off compares, the whole
sign-off on the ECO's configuration ([signoff/ati_engine_eco.toml](signoff/ati_engine_eco.toml)), then the
project's own checks on the ECO's layout, and it fills `build/handoff/` with the hand-off set and its README. It took
36 minutes on 15 cores in r24, own checks and hand-off included.

The hand-off set holds the GDS, the abstract LEF with antenna areas on every pin, Liberty views at the slow and fast
corners, the final netlist, SPEF at three corners, an SDC for each mode and corner that reads without any script of
the sign-off installation, the pin-order table (also committed as [Pins](doc/pins.rst)), and power reports for full,
quarter and idle load. The spare cells are listed in [Spare cells](doc/spare_cells.rst) and the hold of the stream
inputs in [Hold of the stream inputs](doc/input_hold.rst), both generated from the final layout.

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts with the
`ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the
team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ati_pkg` holds `TAPS`; `ati_tables_pkg` is generated by `scripts/gen_tables.py` |
| `model/`, `tb/` | the reference model, the top-level testbench, and harnesses for the four-state and scan checks |
| `constraints/` | one SDC per mode (`func`, `shift`) and the flow's SDC |
| `flow/` | layout settings and Tcl hooks: outline, pins and the DMA pin order, macros, grid, scan, and the ECO of release 1.2 |
| `tools/` | everything that names the team's tools: synthesis script, make includes, equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the locked limits, and the open items in `signoff/pending` |
| `doc/` | the plan, the interface, the design review, the integration notes and the generated pin table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/`, `tests/faults/` | inputs that the project's own checks must fail on, and the deliberate bugs of sign-off's fault entries |

## Open items

[signoff/pending](signoff/pending) holds one row. Full-load standard-cell power is 27.63 mW in r22, 0.38 mW (1.4%)
above release 1.0's 27.25 mW. Release 1.1 missed the same aim at 27.69 mW. In 1.1 three trials changed the tail and
the clock tree (r17, r19, r20); the best, a clock tree of inverters and buffers, came to 0.015 mW above 1.0, but the
tree is now frozen for the chip. In 1.2 only sizing was left, and three attempts with it are recorded in r21: the
router's own recovery saved at most 0.19 mW in its estimates and took itself back at the floor, the ECO's own steps at
the floor of 0.25 ns saved 0.064 mW, and giving all setup slack to power saved 0.09 mW. What limits it is the frozen
clock network (6.23 mW) and the registers, already at their smallest size, which together are two thirds of the
standard-cell power.

Weaknesses found so far are listed in [Runs, section Weaknesses found so far](runs/index.rst), among them checks that
rest on estimates: the slow and fast parasitics are the nominal extraction scaled by 1.12 and 0.88 (as sign-off's
are, for want of corner rules in the kit), power comes from zero-delay activity, and scan is simulated in shift only,
without capture. The RTL's own assertions run in the project's simulator runs and in sign-off's bench and coverage
runs, but not in its gate-level and mutant runs. The spare cells have not been used in a trial fix, and the
least setup slack of 0.27 ns covers a fix with a spare about 60 um from its path.
