# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft channel onto
the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and sends one 64-bit
word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the tiles (ping-pong)
and the previous strip's look statistics. Release 2.0 is the block's 130 MHz speed grade (7.69 ns, against the
specification's 117.5 MHz), and release 2.1 adds, by a metal-only ECO on its layout, a status bit that tells the host
when a velocity or a displacement was saturated. The specification is the design plan ([ATI velocity engine: design plan](doc/plan.rst))
with the interface description ([ATI velocity engine: interface](doc/interface.rst)).

![routed layout of release 2.1](runs/images/r31_final.png)

**Status: release 2.1, signed off, a metal-only ECO on the layout of release 2.0.** The release commit is 1c85be7.
`make signoff SIGNOFF_FLAGS=--release RUN=r31` from a clean checkout of it rebuilt the routed database of 2.0 byte
for byte, ran the ECO on it and gave SIGNOFF PASS on `signoff/ati_engine_130_eco.toml` with the release bars (among
the checks `frozen`, `equiv`, `rtl`, `faults`, `rebuilt` and `record`), and the project's own checks and the hand-off
folder passed in the same run (run r31). The figures that sign-off compares with its record come from the record
run r30 at d17621e, which built the same layout. Nothing is open in [signoff/pending](signoff/pending). Release 2.0
stays signed off at 7454ccc (run r28).

Release 2.1 adds status bit 55, `clipped`, a sticky flag that is set when the tail saturates a velocity or a
displacement to 16 bits and clears with the packet errors ([ATI velocity engine: interface](doc/interface.rst)). It
is made in metal alone ([ATI velocity engine: design plan, section Metal-only ECO of release 2.1](doc/plan.rst)):
the frozen RTL, constraints and flow of 2.0 are unchanged, the RTL, model and bench changes are patches in `eco/`
that make applies to a copy, and `flow/metal_eco.tcl` rewires ten spare cells from the table `eco/spares.txt` on
2.0's final database. No cell is added, removed, moved or resized, 28 nets are routed again, and the masks Metal1 to
Metal5 and Via1 to Via4 change ([Masks changed by the ECO](doc/eco_masks.rst)); the base layers, TopVia1 and
TopMetal1, the outline, the pins and the scan chains are those of 2.0. The flag's three flops are outside the scan
chains, so scan does not test the flag's logic.

![the ECO's nets in their corner of the die](runs/images/r29_eco_nets.png)

Release 2.0 has the function, the testbench, the reference model and the pin order of release 1.2, in a new layout
at 7.69 ns. Its RTL changes only in the tail: the phase engine became a pipeline of two stages of two CORDIC steps a
cycle, so no look cell waits for it, and the tail's multiplier reads operand registers. Every other unit met 7.69 ns
once synthesized for it, as the budget in [ATI velocity engine: design plan, section Speed grade of release
2.0](doc/plan.rst) shows from the trials of r25. The outline, the pins, their order and their places are those of
1.2. The flow now places 1.2's spare clusters itself before placement, and its repair after routing gives every
input its hold in the setting of the timing views, which 1.2 did with delay cells in an ECO. The RTL is frozen at
f31b0db.

The hand-off set for chip integration is built by the same run in `build/handoff/`, with a generated README that
names each file, its corner and mode, and the run. [ATI velocity engine: integration notes](doc/integration.rst)
describe the block for the chip team, with sections on what changed in 2.1 and in 2.0. For 2.1 the hand-off set
comes from r31; its LEF equals 2.0's byte for byte.

| target | specification or job | release 2.1 (r31) | release 2.0 (r28) | release 1.2 (r24) |
|---|---|---|---|---|
| core clock | at most 8.51 ns; 7.69 ns for 2.0 and 2.1 | 7.69 ns | 7.69 ns | 8.51 ns |
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 255 ps uncertainty | +0.530 ns | +0.529 ns | +0.269 ns |
| hold, slow and fast, both modes | 50 ps uncertainty; repair margin 0.03 ns | +0.078 ns (fast) | +0.078 ns (fast) | +0.048 ns |
| hold of every input, fast, no driving cell (timing views' setting) | at least 0.03 ns | +0.0877 ns (`input-hold`) | +0.0953 ns | +0.048 ns |
| ECO of 2.1, metal only | no cell added, removed, moved or resized; grid layers kept | 0, 0, 0, 0; 28 nets rerouted on Metal1 to Metal5 | | |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps, both modes, slow and fast | equal to 0.1 ps | equal to 0.1 ps |
| stream input and output delay; ring ports | 3.4 ns (44% of 7.69 ns); 20 ns | met | met | met |
| throughput at zero drift | 998 pairs per 1000 cycles | 998 | 998 | 998 |
| latency, last pixel read to output word | at most 34 cycles | 27 | 27 | 28 |
| cells at synthesis (`synth_cells`) | design at most 38,000 | 34,005 in the layout; 33,804 for the patched RTL synthesized afresh | 34,005 | 33,833 |
| die area | at most 2,572,300 um2; 2:1, 53% starting utilization | 2,193,145 um2 (2087.04 x 1050.84 um, 53.2%) | 2,193,145 um2 | 2,193,145 um2 |
| pins | edges, order and places of 1.2 | those of 2.0 (`frozen`: ports, pins, pin order) | the same as 1.2 | |
| clock insertion delay, `clk` mean arrival, slow / fast | reported | 1.750 / 0.739 ns | 1.750 / 0.739 ns | 1.834 / 0.794 ns |
| flops behind clock gates | at least 92% | 97.20% (spare flops count as ungated) | 97.20% | 97.14% |
| standard-cell power, full load | reported beside 2.0's | 31.07 mW | 31.06 mW | 27.63 mW |
| standard-cell power, quarter load / idle | at most 40% / 15% of full load | 27.1% / 3.5% (8.42 / 1.09 mW) | 27.1% / 3.5% | 27.4% / 3.9% |
| static IR drop | 3% per rail | 0.103% | 0.103% | 0.083% |
| DRC and LVS | clean, no waiver | clean | clean | clean |
| scan | eight chains | those of 2.0, 794 x 7 and 130; 0 mismatches; the ECO's 3 flops on no chain | 794 x 7, 130; 0 mismatches | 778 x 6, 777, 130 |
| four-state check | no control output unknown after reset | pass, RTL and ECO netlist | pass | pass |
| antenna margin of the inputs | a diode on every input | 85 of 85 inputs with a diode | same | same |
| spare cells | every cell within 200 um of a full cluster (the flow's rule) | 10 cells of clusters 22, 23, 33, 34 taken; farthest cell 349.7 um from a full cluster | 57 clusters, 180.5 um | 57 clusters, 185.2 um |
| CI from a fresh clone | under 20 minutes | 6.5 minutes | 4.9 minutes | 5.5 minutes |

The power, gating, scan, four-state, pin-order, antenna, input-hold, spare-cell and hand-off figures come from the
project's own scripts on the same final layout, not from the sign-off command, which does not measure them.
Sign-off's own power figure is higher (37.08 mW for the standard cells in r31, 37.07 mW in r28), because it weights the Liberty's
default internal power tables otherwise ([Design review](doc/design_review.rst), G1); the targets use the project's.

## Releases

| version | commit | run | what changed |
|---|---|---|---|
| 2.1 | 1c85be7 | r31 (release), r30 (record) | metal-only ECO on the layout of 2.0: status bit 55, `clipped`, from ten spare cells |
| 2.0 | 7454ccc | r28 (release), r27 (record) | the 130 MHz speed grade: a two-stage phase engine and operand registers in the tail, a new layout at 7.69 ns with the spare clusters placed by the flow and the inputs' hold in the views' setting repaired after routing |
| 1.2 | 3575007 | r24 (release), r22 (record) | ECO on the layout of 1.1: spare clusters, delay cells on short input paths, power recovery by sizing |
| 1.1 | 1f1868d | r18 (release), r16 (record) | one phase engine in the tail, a 12-word output FIFO, narrower resampler taps, a smaller outline, a diode on every input, a hold margin with a measured basis |
| 1.0 | 9953c97 | r13 (release), r11 (record) | first release |

`make` on main builds the routed database of release 2.0 exactly, then the ECO of 2.1 on it (`make metal-eco`), and
`make signoff` signs off 2.1 on `signoff/ati_engine_130_eco.toml`; release 2.0 stays reproducible from 7454ccc with
`make signoff SIGNOFF_FLAGS=--release RUN=name`, and its configuration stays on main. The earlier releases stay buildable from their own commits, each with its own
files, its own sign-off configuration and its own record in its own `runs/signoff.csv`: `git checkout 3575007 &&
make signoff SIGNOFF_FLAGS=--release RUN=name` rebuilds 1.2 (the layout of 1.1, then the ECO on it), and the same
with 1f1868d rebuilds 1.1 and with 9953c97 rebuilds 1.0. The testbench and the reference model are the same in all
four, so each commit passes the lock.

## Using it

The test command is `make ci`, which CI runs through `.ci/run` as `make -j4 ci` with every tool on two threads, eight
in all (6.5 minutes from a fresh clone at 1c85be7). It holds the sign-off command's lock, design, bench, coverage and mutant
checks on the ECO's patched copy and the locked bench once more on the frozen RTL, the project's own script checks, synthesis and the layout flow through global placement with its checks, the
floorplan and scan check, the proof of the placed netlist against the RTL, the early constraint check on the placed
layout, the table of cells by unit, the placed pin order, the bench list with the checks inside the RTL and with the
RTL's assertions on, the tail's and the phase engine's failing cases that only an assertion catches, and the phase
engine's unit testbench, each own check also on an input that must fail it.

`make signoff RUN=name` rebuilds everything from a clean checkout: the layout at 7.69 ns to GDS, with the spare
clusters and the repair after routing, the committed views that sign-off compares, the ECO of 2.1 on the routed
database, the patched copy and its synthesis, the whole sign-off on
[signoff/ati_engine_130_eco.toml](signoff/ati_engine_130_eco.toml), then the project's own checks on the final layout, and it
fills `build/handoff/` with the hand-off set and its README. It took 61 minutes on 15 cores in r30, own checks and
hand-off included.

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
| `flow/` | layout settings and Tcl hooks: outline, pins and the DMA pin order, macros, grid, spare clusters, scan, clock tree, repair after routing |
| `tools/` | everything that names the team's tools: synthesis script, make includes, equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the locked limits, and the open items in `signoff/pending` |
| `doc/` | the plan, the interface, the design review, the integration notes and the generated pin table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/`, `tests/faults/` | inputs that the project's own checks must fail on, and the deliberate bugs of sign-off's fault entries |

## Open items

[signoff/pending](signoff/pending) holds no row for release 2.1 or 2.0. The full-load aim of releases 1.1 and 1.2, release
1.0's 27.25 mW at 8.51 ns, is no target of the speed grade; 2.0's full-load figure stands beside 1.2's in the table.

Weaknesses found so far are listed in [Runs, section Weaknesses found so far](runs/index.rst), among them checks that
rest on estimates: the slow and fast parasitics are the nominal extraction scaled by 1.12 and 0.88 (as sign-off's
are, for want of corner rules in the kit), power comes from zero-delay activity, and scan is simulated in shift only,
without capture. The RTL's own assertions run in the project's simulator runs and in sign-off's bench and coverage
runs, but not in its gate-level and mutant runs. The tail's fallback of a clutter phase into the block's third
column is reached only by the tail's own unit bench, not by the top-level bench. Release 2.1's three new flops are
outside the scan chains, so scan does not test the flag's logic, and the test program must hold `ring_shift` high in
the ring chain's capture cycles. After its ECO four spare clusters are no longer full, and the farthest standard cell
lies 349.7 um from a full one. The ten mutant survivors of 2.0's review draws each have a new test with a failing
case or a written argument ([Runs, section Mutant survivors of release 2.0](runs/index.rst)).
