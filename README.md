# ATI velocity engine (`ati_engine`)

The along-track interferometry velocity engine of a dual-channel spaceborne maritime SAR processor, as a hard macro on
IHP SG13G2 at 117.5 MHz. It takes fore and aft SLC tiles from the tile DMA on a 64-bit AXI4-Stream, resamples the aft
channel onto the fore grid, forms the interferogram, masks pixels brighter than the clutter, sums 4 x 4 looks and
sends one 64-bit word per look cell with the radial velocity and the azimuth displacement. Six SRAM macros hold the
tiles (ping-pong) and the previous strip's look statistics. The specification is the design plan
([ATI velocity engine: design plan](doc/plan.rst)) with the interface description ([ATI velocity engine: interface](doc/interface.rst)).

![routed layout](runs/images/r13_final.png)

**Status: release 1.0, signed off.** The release commit is 9953c97. `make signoff SIGNOFF_FLAGS=--release RUN=r13`
from a clean checkout of it gave SIGNOFF PASS with the release bars, and the project's own checks passed in the same
run: clock gating, power at three loads, the four-state reset check on the RTL and the netlist, scan shift through all
chains, the bench list with its checks inside the RTL, the pin order, the abstract's antenna areas and the hand-off
constraints read in a plain timing session (run r13). The figures that sign-off compares with its record come from the
closure run r11 at 5809eb6, which also gave SIGNOFF PASS and the same layout. The RTL is frozen at 217cd95.

The hand-off set for chip integration is built by the same run in `build/handoff/`, with a generated README that
names each file, its corner and mode, and the run. [ATI velocity engine: integration notes](doc/integration.rst)
describe the block for the chip team: outline, pins, supply, clocks and insertion delay, resets, streams, ring, scan,
power, the views and their caveats.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, both modes | 8.51 ns, 255 ps uncertainty | worst slack +0.765 ns | r13 |
| hold, slow and fast, both modes | 50 ps uncertainty | worst slack +0.116 ns (fast) | r13 |
| `scan_en` into every SE and SCE pin, shift mode | 16 ns budget, derived in the plan | setup +19.95 ns, hold +0.226 ns (flow report, timed as sign-off times it) | r13 |
| flow's last timing against sign-off's | within about 10 ps | equal to 0.1 ps, both modes, slow and fast | r09, r11, r13 |
| stream input and output delay | 3.4 ns (40% of the period) | met, port skew 0.090 ns, insertion 1.633 ns (slow) | r13 |
| ring ports | 20 ns | met | r13 |
| throughput at zero drift | 998 pairs per 1000 cycles | 998 | r13, bench `workload` |
| latency, last pixel read to output word | at most 34 cycles | 29 | r13, bench `workload` |
| die area | at most 2,572,300 um2 | 2,572,293 um2 (2260.8 x 1137.78 um) | r13 |
| outline | 2:1, long edge south, 53% at start | core 2245.44 x 1122.66 um, 52.8% at floorplan, 55.9% final | r02, r13 |
| cells | about 31,000 (ceiling 62,000) | 46,082 at synthesis, `TAPS` = 4; by unit in the plan's Size section | r13 |
| flops behind clock gates | at least 92% | 98.51% of the final netlist | r13 |
| standard-cell power, idle / quarter load | at most 15% / 40% of full load | 4.0% / 27.4% (full load 27.25 mW) | r13 |
| static IR drop | 3% per rail | 0.081% (VDD), 0.078% (VSS) | r13 |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | TopMetal2 left free | signals on Metal2 to Metal5, nothing on TopMetal2 | r13 |
| DRC and LVS | clean, no waiver | clean | r13 |

The design is 49% larger than the planned 31,000 cells (r01), mostly in the tail's CORDICs and the resampler. The
power, gating, scan, four-state, pin-order and hand-off figures come from the project's own scripts on the same final
layout, not from the sign-off command, which does not measure them.

## Using it

The test command is `make ci` (what CI runs through `.ci/run`): the sign-off command's lock, design, bench and mutant
checks, the project's own script checks, synthesis and the layout flow through global placement with its checks, the
floorplan and scan check, the proof of the placed netlist against the RTL, the early constraint check on the placed
layout, the table of cells by unit, the placed pin order, and the bench list with the checks inside the RTL, each
own check also on an input that must fail it. `make signoff RUN=name` rebuilds everything from a clean checkout to
GDS, including the repair stage after routing, runs the whole sign-off, then the project's own checks, and fills
`build/handoff/` with the hand-off set and its README. It took 36 minutes on 15 cores in r13 and 50 in r11, most of the sign-off part in DRC.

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

Nothing stands in [signoff/pending](signoff/pending). Weaknesses found so far are listed in [Runs, section Weaknesses
found so far](runs/index.rst), among them checks that rest on estimates: the slow and fast parasitics are the nominal
extraction scaled by 1.12 and 0.88 (as sign-off's are, for want of corner rules in the kit), power comes from
zero-delay activity, and scan is simulated in shift only, without capture. Since release 1.0 the flow puts an
antenna diode in front of every input pin and repairs hold to a measured margin of 0.03 ns (run r14); no layout with
both has been through the whole sign-off yet.
