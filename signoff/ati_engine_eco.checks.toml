# faults and rebuilt views of the ECO configuration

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

# configuration window, in the bench's own run of it
[[fault]]
patch = "tests/cases/cfg_window_late.patch"
fails = "bench:run/test=updates,then=cfg_window"

# phase engine unit test
[[fault]]
patch = "tests/cases/phase_zero_vector.patch"
command = "make phase-unit PHASE_UNIT_THREADS=1"
says = "phase mismatch at x = 0, y = 0"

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
build = "python3 tests/cases/pin_order_bad.py build/flow/release_eco/final.def build/flow/release_eco/final.def"
command = "make pin-order"
says = "first disagreement: south edge pin 66 from the west is s_axis_tvalid"
needs = ["build/flow/release_eco/final.def", "build/flow/results/ihp-sg13g2/ati_engine/release_eco/6_final.v"]

[[fault]]
name = "input_diode_removed"
build = "make input-antenna-bad-db && cp build/pins/input_antenna_bad.odb build/flow/results/ihp-sg13g2/ati_engine/release_eco/6_final.odb"
command = "make input-antenna"
says = "Input antenna check: FAIL, 1 of 85 inputs without a diode, first: ring_load"
needs = ["build/flow/results/ihp-sg13g2/ati_engine/release_eco/6_final.odb"]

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
