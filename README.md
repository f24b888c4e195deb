# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2 at 117.5 MHz. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft
channel onto the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and
sends one 64-bit word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the
tiles (ping-pong) and the previous strip's look statistics. The specification is the design plan
([ATI velocity engine: design plan](doc/plan.rst)) with the interface description ([ATI velocity engine: interface](doc/interface.rst)).

![routed layout](runs/images/r18_final.png)

**Status: release 1.1, signed off.** The release commit is 1f1868d. `make signoff SIGNOFF_FLAGS=--release RUN=r18`
from a clean checkout of it gave SIGNOFF PASS with the release bars, and the project's own checks passed in the same
run: clock gating, power at three loads, the four-state reset check on the RTL and the netlist, scan shift through
all chains, the bench list with its checks inside the RTL and with the RTL's assertions on, the pin order, the
abstract's antenna areas, a diode and its margin on every input, and the hand-off constraints read in a plain timing
session (run r18). The figures that sign-off compares with its record come from the closure run r16 at 0a57af3,
which also gave SIGNOFF PASS and the same layout. The RTL of 1.1 is frozen at 9a20ccb. One aim of this release is
not met: full-load standard-cell power is 1.6% above release 1.0's, and it stands in
[signoff/pending](signoff/pending) (see Open items).

Release 1.1 replaces the tail's two unrolled CORDICs by one iterative phase engine, shortens the output FIFO to the
depth its rule needs, narrows the resampler's outer taps, puts a diode on every input, repairs hold to a measured
margin, and lays the block out again on the smaller outline that 53% gives. The figures below are from r18 (the same
as r16's); release 1.0's are beside them.

The hand-off set for chip integration is built by the same run in `build/handoff/`, with a generated README that
names each file, its corner and mode, and the run. [ATI velocity engine: integration notes](doc/integration.rst)
describe the block for the chip team: outline, pins, supply, clocks and insertion delay, resets, streams, ring, scan,
power, the views and their caveats.

| target | specification or job | release 1.1 (r18) | release 1.0 (r13) |
|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 8.51 ns, 255 ps uncertainty | +0.360 ns | +0.765 ns |
| hold, slow and fast, both modes | 50 ps uncertainty | +0.035 ns (fast) | +0.116 ns |
| `scan_en` into every SE and SCE pin, shift mode | 16 ns budget, derived in the plan | setup +20.31 ns, hold +0.181 ns (flow report, timed as sign-off times it) | +19.95 ns, +0.226 ns |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps, both modes, slow and fast | equal to 0.1 ps |
| stream input and output delay | 3.4 ns (40% of the period) | met (sign-off's slack and clocks checks) | met |
| ring ports | 20 ns | met | met |
| throughput at zero drift | 998 pairs per 1000 cycles | 998 | 998 |
| latency, last pixel read to output word | at most 34 cycles | 28 | 29 |
| cells at synthesis, `TAPS` = 4 | design at most 38,000, tail at most 8,000 (this release) | 33,833 (sign-off's `synth_cells`), tail 7,383 | 46,082, tail 17,421 |
| die area | at most 2,572,300 um2; against 1.0 | 2,193,145 um2 (2087.04 x 1050.84 um) | 2,572,293 um2 |
| outline | 2:1, long edge south, 53% at start | core 2071.68 x 1035.72 um, 52.9% at floorplan | 2245.44 x 1122.66 um |
| flops behind clock gates | at least 92% | 98.13% | 98.51% |
| standard-cell power, full load | against 1.0's 27.25 mW (this release) | 27.69 mW, 1.6% above: in signoff/pending, see Open items | 27.25 mW |
| standard-cell power, idle / quarter load | at most 15% / 40% of full load | 3.9% / 27.4% | 4.0% / 27.4% |
| static IR drop | 3% per rail | 0.082% | 0.081% |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | TopMetal2 left free | nothing on TopMetal2 | same |
| DRC and LVS | clean, no waiver | clean | clean |
| antenna margin of the inputs | a diode on every input (this release) | 85 of 85 inputs with a diode | 3 inputs at 182 to 196 of 200 |

The power, gating, scan, four-state, pin-order, antenna-table and hand-off figures come from the project's own scripts
on the same final layout, not from the sign-off command, which does not measure them.

## Releases

| version | commit | run | what changed |
|---|---|---|---|
| 1.1 | 1f1868d | r18 (release), r16 (record) | one phase engine in the tail, a 12-word output FIFO, narrower resampler taps, a smaller outline, a diode on every input, a hold margin with a measured basis |
| 1.0 | 9953c97 | r13 (release), r11 (record) | first release |

Release 1.0 stays buildable from its commit: `git checkout 9953c97 && make signoff SIGNOFF_FLAGS=--release RUN=name`
rebuilds it from its own files. The testbench and the reference model of 1.1 are those of 1.0, unchanged, so that
commit still passes the lock; its own record, in its own `runs/signoff.csv`, is r11's.

## Using it

The test command is `make ci` (what CI runs through `.ci/run`, with the simulator builds on eight threads): the sign-off command's lock, design, bench and mutant
checks, the project's own script checks, synthesis and the layout flow through global placement with its checks, the
floorplan and scan check, the proof of the placed netlist against the RTL, the early constraint check on the placed
layout, the table of cells by unit, the placed pin order, the bench list with the checks inside the RTL and with the RTL's assertions
on, and the phase engine's unit testbench, each own check also on an input that must fail it. `make signoff RUN=name` rebuilds everything from a clean checkout to
GDS, including the repair stage after routing, runs the whole sign-off, then the project's own checks, and fills
`build/handoff/` with the hand-off set and its README. It took 42 minutes on 15 cores in r16 and 35 in r18.

The hand-off set holds the GDS, the abstract LEF with antenna areas on every pin, Liberty views at the slow and fast
corners, the final netlist, SPEF at three corners, an SDC for each mode and corner that reads without any script of
the sign-off installation, the pin-order table (also committed as [Pins](doc/pins.rst)), and power reports for full,
quarter and idle load.

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts with the
`ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the
team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ati_pkg` holds `TAPS`; `ati_tables_pkg` is generated by `scripts/gen_tables.py` |
| `model/`, `tb/` | the reference model, the top-level testbench, and harnesses for the four-state and scan checks |
| `constraints/` | one SDC per mode (`func`, `shift`) and the flow's SDC |
| `flow/` | layout settings and Tcl hooks: outline, pins and the DMA pin order, macros, grid, scan |
| `tools/` | everything that names the team's tools: synthesis script, make includes, equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the locked limits, and the open items in `signoff/pending` |
| `doc/` | the plan, the interface, the design review, the integration notes and the generated pin table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail on |

## Open items

[signoff/pending](signoff/pending) holds one row. Full-load standard-cell power is 27.69 mW in r18, 0.44 mW (1.6%)
above release 1.0's, against the aim of this release, although the design has 27% fewer cells. Three trials on
scratch layouts followed. Keeping the phase engine's inputs still outside its start cycles lowered idle power but not
full load (27.72 mW, r17). Letting the clock tree builder mix inverters with buffers, as it did in release 1.0,
brought the clock network below release 1.0's and full load to 27.27 mW, 0.015 mW above it (r19), and both changes
together gave 27.28 mW (r20). None has been through sign-off. What remains is in the combinational logic, where the
phase engine's shared adders and step selects switch 40 cycles in 64. Weaknesses found so far are listed in [Runs, section Weaknesses found so far](runs/index.rst), among
them checks that rest on estimates: the slow and fast parasitics are the nominal extraction scaled by 1.12 and 0.88
(as sign-off's are, for want of corner rules in the kit), power comes from zero-delay activity, and scan is
simulated in shift only, without capture. The RTL's own assertions run in the project's simulator runs, and
sign-off's mutant run does not stop on them.
