# Sign-off of ati_engine, release 5.1: release 5.0 with each reset kept out of the other domain's logic, laid out afresh
include = ["signoff/ati_engine.limits.toml", "signoff/power_$load.toml"]
design = "build/eco/src/design.json"
patience = 3

# the activity for power: the sustained workload, or with -D load=mbist a run of the memory test
[vars]
load = "workload"

[files]
synth = "build/synth/ati_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"


[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en and test_mode low"

# drivers and loads of the ports; the stream and ring budgets come from the limits
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

# memory test pins: registers of the chip's test controller or host on clk at each end, so the streams' budget
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# the kit's extra DRC rules, which a release of this size leaves out unless asked
[decks]
extra_rules = true


# resets in the shift mode, where test_mode bypasses both reset synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "with test_mode high each reset pin reaches the registers of both clocks directly, past its synchronizer; the test program holds both resets steady while it shifts and captures, as the integration notes require"

# crossings between clk and ring_clk, all inside the configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.acknowledge", "u_config_ring.cfg_loaded", "u_config_ring.core_ready", "u_config_ring.sticky"]
reason = "the acknowledge toggle and levels (core ready, configuration loaded, sticky errors) that cross bit by bit through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request"]
stages = 4
reason = "the request toggle crosses through four stages, two more than the ring's reset level, so that a toggle made by the ring's reset reaches the core only after it ignores the toggle"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_ring_reset.stage[1]"]
to = ["u_config_ring.u_ring_up_sync.meta"]
reason = "the ring's internal reset, a level, crosses into the core through a two-flop synchronizer (ring_up), which blocks the core's take on clk edges only"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.clipped"]
reason = "the sticky clipped flag, a level, crosses through its own two-flop synchronizer like the other sticky flags"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.holding"]
to = ["u_config_ring.staged_cfg", "u_config_ring.sticky", "u_config_ring.clipped"]
reason = "the holding register stands still from the load until the acknowledge; the core copies it, and takes its clear bit into the sticky flags and the clipped flag, a fixed number of cycles after the synchronized request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset pin, asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
reason = "the ring reset pin, asserted asynchronously and released through the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage[1]"]
to = ["u_config_ring.u_core_ready_sync.meta", "u_config_ring.u_acknowledge_sync.meta", "u_config_ring.u_status_sync.meta", "u_config_ring.u_clipped_sync.meta"]
reason = "the core reset clears only the first stage of the ring's synchronizers of core signals, so its assertion reaches the ring's logic through their second stage on ring_clk, and at its release their inputs hold their reset value"

# targets of release 5.1, those of release 5.0
[[goal]]
figure = "period_clk_ns"
max = 7.69                          # the 130 MHz speed grade

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.03                          # hold margin of the repairs

[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02                          # the specification's 2:1 outline, long edge south

[[goal]]
figure = "die_width_um"

[[goal]]
figure = "die_height_um"

[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"

[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"

# own checks on their failing cases, and views written again by make built-views
# Each own check on its failing case. The commands run one thread each, because sign-off runs several copies at once.

# four-state reset on the RTL
[[fault]]
patch = "tests/cases/xcheck_tvalid_no_reset.patch"
command = "make xcheck CHECK_THREADS=1"
says = "cycles had an unknown control output"

# tail schedule, seen by the clutter-ready assertion alone
[[fault]]
patch = "tests/cases/tail_clutter_late.patch"
command = "make assert-workload SIM_THREADS=1"
says = "tail: look phase done before the clutter phase of its group"

[[fault]]
patch = "tests/cases/tail_kept_group.patch"
command = "make assert-workload SIM_THREADS=1"
says = "tail: look phase done before the clutter phase of its group"

# the pipelined engine's schedule, seen by the tail's assertions
[[fault]]
patch = "tests/cases/tail_clutter_last_column.patch"
command = "make assert-workload SIM_THREADS=1"
says = "tail: look cell arrives while the engine's first stage is busy"

[[fault]]
patch = "tests/cases/phase_done_twice.patch"
command = "make assert-workload SIM_THREADS=1"
says = "tail: look phases less than four cycles apart"

# configuration window, in the bench's own run of it; the bench reads the patched copy, made again from the
# patched RTL
[[fault]]
patch = "tests/cases/cfg_window_late.patch"
build = "make eco-sources"
fails = "bench:run/test=updates,then=cfg_window"

# order of the clipped flag against a clear, in its unit bench on the patched copy: a clear that drops a saturation
# taken in its own cycle
[[fault]]
name = "clip_clear_wins"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/clip_clear_wins.patch"
command = "make clip-order CLIP_ORDER_THREADS=1"
says = "expected 1 after a saturation in the cycle of a clear"

# tile bank wrapper in its unit bench on the patched copy: a mask that writes both halves, and a half select taken
# from the read address of the capture cycle
[[fault]]
name = "tile_bank_mask_both"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/tile_bank_mask_both.patch"
command = "make tile-bank-unit TILE_BANK_UNIT_THREADS=1"
says = "case 1 (halves of one word, half 0 written first, reads apart)"

[[fault]]
name = "tile_bank_half_late"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/tile_bank_half_late.patch"
command = "make tile-bank-unit TILE_BANK_UNIT_THREADS=1"
says = "case 1 (halves of one word, half 0 written first, reads back to back)"

# memory test in its fault bench on the patched copy: reads after masked writes skipped, so a leaking mask bit
# passes, and a mask phase that never writes the even half
[[fault]]
name = "mbist_skip_read"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/mbist_skip_read.patch"
command = "make mbist-unit MBIST_TESTS=leak_odd MBIST_THREADS=1"
says = "leak: run 1: mbist_fail 000000 when mbist_done rose, expected 010000"

[[fault]]
name = "mbist_mask_never"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/mbist_mask_never.patch"
command = "make mbist-unit MBIST_TESTS=clean MBIST_THREADS=1"
says = "clean: run 1: mbist_fail 111111 when mbist_done rose, expected 000000"

# the same mask phase in the sign-off bench's own run of the memory test
[[fault]]
name = "mbist_mask_never_bench"
patch = "tests/cases/mbist_mask_never.patch"
build = "make eco-sources"
fails = "bench:run/test=idle,then=mbist"

# phase engine unit test
[[fault]]
name = "ring_reset_partial"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/ring_reset_partial.patch"
fails = "bench:run/test=resets,then=ring_reset"

[[fault]]
name = "ring_reset_status"
build = "make eco-sources && patch -s -p1 -d build/eco/src < tests/cases/ring_reset_status.patch"
fails = "bench:run/test=resets,then=ring_reset"

[[fault]]
patch = "tests/cases/phase_zero_vector.patch"
command = "make phase-unit PHASE_UNIT_THREADS=1"
says = "phase mismatch at x = 0, y = 0"

[[fault]]
patch = "tests/cases/phase_y_zero_bit.patch"
command = "make phase-unit PHASE_UNIT_THREADS=1"
says = "phase mismatch at x = 0, y = 262144"

[[fault]]
patch = "tests/cases/phase_second_stall.patch"
command = "make phase-unit PHASE_UNIT_THREADS=1"
says = "phase_engine: hand-over while the second stage is busy"

[[fault]]
patch = "tests/cases/phase_unit_interval_short.patch"
command = "make phase-unit PHASE_UNIT_THREADS=1"
says = "phase_engine: start while the first stage is busy"

# table generator
[[fault]]
patch = "tests/faults/tables_angle_truncated.patch"
command = "make check-tables"
says = "rtl/ati_tables_pkg.sv differ"

# gating share
[[fault]]
patch = "tests/faults/gating_flop_ungated.patch"
command = "make check-scripts"
says = "75.00% of flops are gated, below 92.0%"

# hand-off README generator
[[fault]]
patch = "tests/faults/readme_empty_accepted.patch"
command = "make handoff-readme-bad"
says = "handoff-readme-bad: the generator failed for another reason"

# The pin and diode faults are in the final layout, not in a source file: a patch to the pin order or to the diode
# script would only take effect through a new layout, so these entries damage the built DEF or database instead.
[[fault]]
name = "pin_order_exchanged"
build = "python3 tests/cases/pin_order_bad.py build/flow/final.def build/flow/final.def"
command = "make pin-order"
says = "first disagreement: south edge pin 66 from the west is s_axis_tvalid"
needs = ["build/flow/final.def", "build/flow/results/ihp-sg13g2/ati_engine/base/6_final.v"]

[[fault]]
name = "input_diode_removed"
build = "make input-antenna-bad-db && cp build/pins/input_antenna_bad.odb build/flow/results/ihp-sg13g2/ati_engine/base/6_final.odb"
command = "make input-antenna"
says = "Input antenna check: FAIL, 1 of 86 inputs without a diode, first: ring_load"
needs = ["build/flow/results/ihp-sg13g2/ati_engine/base/6_final.odb"]

# views written again by make built-views
[[rebuilt]]
committed = "rtl/ati_tables_pkg.sv"
built = "build/tables_pkg.sv"

[[rebuilt]]
committed = "doc/tables.rst"
built = "build/tables.rst"

[[rebuilt]]
committed = "doc/pins.rst"
built = "build/pins/ati_engine_pins.rst"

[[rebuilt]]
committed = "doc/input_antenna.rst"
built = "build/pins/input_antenna.rst"

[[rebuilt]]
committed = "doc/spare_cells.rst"
built = "build/spares/spare_cells.rst"

[[rebuilt]]
committed = "doc/input_hold.rst"
built = "build/handoff_checks/input_hold/input_hold.rst"
