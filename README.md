# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft channel onto
the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and sends one 64-bit
word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the tiles (ping-pong)
and the previous strip's look statistics. Release 2.0 is the block's 130 MHz speed grade (7.69 ns, against the
specification's 117.5 MHz), release 2.1 adds, by a metal-only ECO on its layout, a status bit that tells the host
when a velocity or a displacement was saturated, and release 3.0 is the same function laid out afresh in a square
outline for a second processor. The specification is the design plan ([ATI velocity engine: design plan](doc/plan.rst))
with the interface description ([ATI velocity engine: interface](doc/interface.rst)).

![routed layout of release 3.0, run r34](runs/images/r34_final.png)

**Status: release 3.0, signed off.** The release commit is d554df5. `make signoff SIGNOFF_FLAGS=--release RUN=r34`
from a clean checkout of it gave SIGNOFF PASS on `signoff/ati_engine_130_square.toml` with the release bars (32
checks, among them `lock`, `rebuilt`, `faults` 16 of 16 and `record` against the record run r33), and the project's
own checks and the hand-off folder passed in the same 33.5-minute run (run r34). The record run r33 at 6c55840 built
the same layout, byte for byte, and the figures below come from both. Nothing is open in
[signoff/pending](signoff/pending). Releases 2.1 and 2.0 stay signed off at 1c85be7 (r31) and 7454ccc (r28).

Release 3.0 ([ATI velocity engine: design plan, section Square derivative of release 3.0](doc/plan.rst)) takes the
function of release 2.1, the patched copy that `make eco-sources` builds from the frozen RTL, model and bench with the
patches in `eco/`, and synthesizes and lays it out afresh at 7.69 ns in a square outline, 1482.24 x 1481.76 um. The
four tile banks stand in two rows on the north edge, the upper row's pins in an 80 um channel, and the two look banks
in a stack at the south-east corner with a 100 um channel. The stream pins keep their places on the south edge and
the DMA's order; the west pins, the grid's stripes, the clock tree, the spare clusters and the scan chains are new,
and the clipped flag's three flops are now on the chains. A reader who had no part in it reviewed the plan's section
before the layouts (rows R30-1 to R30-11 of the [Design review](doc/design_review.rst)), and the seven layout trials of
r32 settled each finding ([r32](runs/r32_square_trials.rst)).

The square is the job's outline, so 3.0 does not meet the specification's 2:1 rectangle with its long edge south,
by intent. Every other target of release 2.1 holds with the same bars.

| target | specification or job | release 3.0 (r34, r33) | release 2.1 (r31) | release 2.0 (r28) |
|---|---|---|---|---|
| core clock | at most 8.51 ns; 7.69 ns for 2.0, 2.1 and 3.0 | 7.69 ns | 7.69 ns | 7.69 ns |
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 255 ps uncertainty | +0.410 ns | +0.530 ns | +0.529 ns |
| hold, slow and fast, both modes | 50 ps uncertainty; repair margin 0.03 ns | +0.063 ns (fast) | +0.078 ns (fast) | +0.078 ns (fast) |
| hold of every input, fast, no driving cell (timing views' setting) | at least 0.03 ns | +0.0950 ns (`input-hold`) | +0.0877 ns | +0.0953 ns |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps, both modes, slow and fast | equal to 0.1 ps | equal to 0.1 ps |
| stream input and output delay; ring ports | 3.4 ns (44% of 7.69 ns); 20 ns | met | met | met |
| throughput at zero drift | 998 pairs per 1000 cycles | 998 | 998 | 998 |
| latency, last pixel read to output word | at most 34 cycles | 27 | 27 | 27 |
| cells at synthesis (`synth_cells`) | design at most 38,000 | 33,804 | 34,005 in the layout | 34,005 |
| outline | 2:1, long edge south (specification); square within 1% (job of 3.0) | square, 1482.24 x 1481.76 um, width over height 1.0003; the 2:1 outline not met, by intent | 2:1 | 2:1 |
| die area | at most 2,572,300 um2; 53% starting utilization | 2,196,324 um2 (52.9%) | 2,193,145 um2 | 2,193,145 um2 |
| pins | edges and DMA order of 2.0 | stream pins at 2.0's places; west pins centred on the new edge | those of 2.0 | those of 1.2 |
| clock insertion delay, `clk` mean arrival, slow / fast | reported | 1.847 / 0.783 ns | 1.750 / 0.739 ns | 1.750 / 0.739 ns |
| routed wire length | reported beside 2.0's | 2.262 m | 1.989 m | 1.987 m |
| flops behind clock gates | at least 92% | 97.10% (spare flops count as ungated) | 97.20% | 97.20% |
| standard-cell power, full load | reported beside 2.1's | 32.89 mW | 31.07 mW | 31.06 mW |
| standard-cell power, quarter load / idle | at most 40% / 15% of full load | 27.3% / 4.0% (8.99 / 1.30 mW) | 27.1% / 3.5% | 27.1% / 3.5% |
| static IR drop | 3% per rail | 0.115% | 0.103% | 0.103% |
| DRC and LVS | clean, no waiver | clean | clean | clean |
| scan | eight chains | 794 x 6, 795 and 132; 0 mismatches; the flag's 3 flops on the chains | 794 x 7 and 130; the ECO's 3 flops on no chain | 794 x 7, 130 |
| four-state check | no control output unknown after reset | pass, RTL and final netlist | pass | pass |
| antenna margin of the inputs | a diode on every input | 85 of 85 inputs with a diode | same | same |
| spare cells | every cell within 200 um of a full cluster (the flow's rule) | 60 clusters, 182.4 um | 349.7 um after the ECO | 57 clusters, 180.5 um |
| CI from a fresh clone | under 20 minutes | 7.9 minutes at f90e8d0 | 6.5 minutes | 4.9 minutes |

The power, gating, scan, four-state, pin-order, antenna, input-hold, spare-cell and hand-off figures come from the
project's own scripts on the same final layout, not from the sign-off command, which does not measure them.
Sign-off's own power figure is higher (38.90 mW for the standard cells in r33, 37.08 mW in r31), because it weights
the Liberty's default internal power tables otherwise ([Design review](doc/design_review.rst), G1); the targets use
the project's. The record of r33 sets each 3.0 figure beside 2.0's with its reason, and quotes each note in which
sign-off says what it left out or estimated, with what covers it ([r33](runs/r33_record_3_0.rst)).

The hand-off set for chip integration is built by the same run in `build/handoff/`, with a generated README that
names each file, its corner and mode, and the run. [ATI velocity engine: integration notes](doc/integration.rst)
describe the block for the chip team, with sections on what changed in 3.0, 2.1 and 2.0.

## Releases

| version | commit | run | what changed |
|---|---|---|---|
| 3.0 | d554df5 | r34 (release), r33 (record) | the function of 2.1 laid out afresh in a square outline for a second processor: the banks in two rows each with channels, the flag's flops on the scan chains, new west pins, grid stripes, clock tree and spare clusters |
| 2.1 | 1c85be7 | r31 (release), r30 (record) | metal-only ECO on the layout of 2.0: status bit 55, `clipped`, from ten spare cells |
| 2.0 | 7454ccc | r28 (release), r27 (record) | the 130 MHz speed grade: a two-stage phase engine and operand registers in the tail, a new layout at 7.69 ns with the spare clusters placed by the flow and the inputs' hold in the views' setting repaired after routing |
| 1.2 | 3575007 | r24 (release), r22 (record) | ECO on the layout of 1.1: spare clusters, delay cells on short input paths, power recovery by sizing |
| 1.1 | 1f1868d | r18 (release), r16 (record) | one phase engine in the tail, a 12-word output FIFO, narrower resampler taps, a smaller outline, a diode on every input, a hold margin with a measured basis |
| 1.0 | 9953c97 | r13 (release), r11 (record) | first release |

`make` on main builds release 3.0: it applies the patches of `eco/` to a copy of the frozen RTL, model and bench,
synthesizes that copy and lays it out in the square outline, and `make signoff` signs it off on
`signoff/ati_engine_130_square.toml`. Main no longer carries the configurations of 2.1 and 2.0. Each earlier release
is rebuilt from its own commit, with its own files, sign-off configuration and record in its own `runs/signoff.csv`:
`git checkout 1c85be7 && make signoff SIGNOFF_FLAGS=--release RUN=name` rebuilds 2.1 (the layout of 2.0 byte for
byte, then the metal-only ECO on it), and the same with 7454ccc rebuilds 2.0, with 3575007 1.2 (the layout of 1.1,
then the ECO on it), with 1f1868d 1.1 and with 9953c97 1.0. The layout of 2.0 was built again from 7454ccc to its final timing in r32
and gave r28's setup and hold. The testbench and the reference model are the locked ones in every release, and the lock passes
at each commit; 2.1 and 3.0 change them only through the patches in `eco/`.

## Using it

The test command is `make ci`, which CI runs through `.ci/run` as `make -j4 ci` with every tool on two threads, eight
in all (7.9 minutes from a fresh clone at f90e8d0). It holds the sign-off command's lock, design, bench, coverage and
mutant checks on the patched copy, and the locked bench once more on the frozen RTL; the project's own script checks;
synthesis of the patched copy and the square's layout flow through global placement with its checks; the floorplan
and scan check against the square's outline, macros, channels and pins; the proof of the placed netlist against the
patched RTL; sign-off's early check of the constraints on the placed layout; the table of cells by unit; the placed
pin order; the bench list with the checks inside the RTL and with the RTL's assertions on; the failing cases that
only an assertion catches; and the unit testbenches of the phase engine, the tail, the loader, the output FIFO and
the clipped flag's order against a clear, and the formal miters' failing case, each own check also on an input that
must fail it. `make mutant-proofs` runs the miters of 2.0's mutant survivors outside CI (3.5 minutes), and fails while
two of them stay unproved.

`make signoff RUN=name` rebuilds everything from a clean checkout: the patched copy and its synthesis, the layout at
7.69 ns to GDS with the spare clusters and the repair after routing, the committed views that sign-off compares, the
whole sign-off on [signoff/ati_engine_130_square.toml](signoff/ati_engine_130_square.toml), then the project's own
checks on the final layout, and it fills `build/handoff/` with the hand-off set and its README. It took 41.5 minutes
on 15 cores in r33 and 33.5 in r34, own checks and hand-off included. `make congestion-image` draws the placed layout's congestion map.

The hand-off set holds the GDS, the abstract LEF with antenna areas on every pin, Liberty views at the slow and fast
corners, the final netlist, SPEF at three corners, an SDC for each mode and corner that reads without any script of
the sign-off installation, the pin-order table (also committed as [Pins](doc/pins.rst)), and power reports for full,
quarter and idle load. The spare cells are listed in [Spare cells](doc/spare_cells.rst) and the hold of the stream
inputs in [Hold of the stream inputs](doc/input_hold.rst), both generated from the final layout.

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts with the
`ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the
team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), and
SymbiYosys with its solvers for the formal miters.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ati_pkg` holds `TAPS`; `ati_tables_pkg` is generated by `scripts/gen_tables.py` |
| `model/`, `tb/` | the reference model, the top-level testbench, and harnesses for the four-state and scan checks |
| `constraints/` | one SDC per mode (`func`, `shift`) and the flow's SDC |
| `eco/` | the patches of release 2.1's function (RTL, reference model, testbench, design description), which make applies to a copy |
| `flow/` | layout settings and Tcl hooks: outline, pins and the DMA pin order, macros and keep-outs, grid, spare clusters, scan, clock tree, repair after routing |
| `tools/` | everything that names the team's tools: synthesis script, make includes, equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the locked limits, and the open items in `signoff/pending` |
| `doc/` | the plan, the interface, the design review, the integration notes and the generated pin table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/`, `tests/faults/` | inputs that the project's own checks must fail on, and the deliberate bugs of sign-off's fault entries |

## Open items

[signoff/pending](signoff/pending) holds no row. Release 3.0 does not meet the specification's 2:1 outline, because
its job asks for a square; that is no sign-off check, and the table above says so. The full-load aim of releases 1.1
and 1.2, release 1.0's 27.25 mW at 8.51 ns, is no target of the 130 MHz releases; 3.0's full-load figure stands
beside 2.1's in the table.

Weaknesses found so far are listed in [Runs, section Weaknesses found so far](runs/index.rst), among them checks that
rest on estimates: the slow and fast parasitics are the nominal extraction scaled by 1.12 and 0.88 (as sign-off's
are, for want of corner rules in the kit), power comes from zero-delay activity, and scan is simulated in shift only,
without capture. In 3.0 the clipped flag's path into its synchronizer crosses clocks untimed, so a capture that pulses
both clocks leaves the first stage unknown and the pattern generator must mask it. The routed wire of 3.0 is 14%
longer than 2.0's. The RTL's own assertions run in the project's simulator runs and in sign-off's bench and coverage
runs, but not in its gate-level and mutant runs. Sign-off's mutant run on 3.0 left no survivor; one mutant that its
rule sets aside rests on a written argument ([Runs, section Sign-off's mutant run on release 3.0](runs/index.rst)).
Of the six survivors of 2.0's review draws that stood on written arguments, formal miters from reset (`make
mutant-proofs`) prove four equivalent. The other two differ at their own units' ports and stay argued at the engine's,
and the argument of one of them, the multilook's `strip_start`, now covers strips that end short ([Runs, section Mutant
survivors of release 2.0](runs/index.rst)).
