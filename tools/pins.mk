# Pin order along the edges and the antenna areas of the abstract's pins, each also run on an input that must fail
# Needs the layout's variables from tools/flow.mk.

PINS_DIR := $(CURDIR)/build/pins
PINS_ORDER := flow/dma_pin_order.txt
PINS_PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def
PINS_TABLE := $(PINS_DIR)/$(FLOW_TOP)_pins.rst

.PHONY: pin-order pin-order-placed pin-order-bad pins-doc lef-antenna lef-antenna-bad input-antenna input-antenna-doc \
  input-antenna-bad-db input-antenna-bad

# pin table of the final DEF and the order check
# Sign-off's rebuilt check holds doc/pins.rst to the table, and the hand-off takes a copy.
pin-order: final
	@mkdir -p $(PINS_DIR)
	python3 scripts/check_pin_order.py $(FINAL_DEF) $(PINS_ORDER) $(FINAL_RESULTS)/6_final.v $(PINS_TABLE)

pins-doc: final
	python3 scripts/check_pin_order.py $(FINAL_DEF) $(PINS_ORDER) $(FINAL_RESULTS)/6_final.v doc/pins.rst

# The same on the placed DEF, whose pins are those of the floorplan. Its table differs from the committed copy in
# the first line only, which names the DEF.
pin-order-placed: place
	@mkdir -p $(PINS_DIR)
	python3 scripts/check_pin_order.py $(PINS_PLACED_DEF) $(PINS_ORDER) $(FLOW_RESULTS)/1_2_yosys.v \
	  $(PINS_DIR)/pins_placed.rst
	@cmp -s <(tail -n +2 $(PINS_DIR)/pins_placed.rst) <(tail -n +2 doc/pins.rst) || { \
	  diff <(tail -n +2 $(PINS_DIR)/pins_placed.rst) <(tail -n +2 doc/pins.rst) | head -20; \
	  echo "pin-order-placed: the pins of the placed DEF differ from doc/pins.rst"; exit 1; }
	@echo "pin-order-placed: doc/pins.rst equals the placed table below its first line"

# a placed DEF with s_axis_tlast and s_axis_tvalid exchanged, which both the check and the copy must catch
pin-order-bad: place
	@mkdir -p $(PINS_DIR)
	@python3 tests/cases/pin_order_bad.py $(PINS_PLACED_DEF) $(PINS_DIR)/pin_order_bad.def
	@python3 scripts/check_pin_order.py $(PINS_DIR)/pin_order_bad.def $(PINS_ORDER) $(FLOW_RESULTS)/1_2_yosys.v \
	  $(PINS_DIR)/pin_order_bad.rst > $(PINS_DIR)/pin_order_bad.log; status=$$?; cat $(PINS_DIR)/pin_order_bad.log; \
	  if [ $$status -eq 0 ]; then echo "pin-order-bad: the check passed two exchanged stream pins"; exit 1; fi; \
	  grep -q "first disagreement: south edge pin 66 from the west is s_axis_tvalid .* has s_axis_tlast$$" \
	    $(PINS_DIR)/pin_order_bad.log || { echo "pin-order-bad: the check failed for another reason"; exit 1; }
	@if cmp -s <(tail -n +2 $(PINS_DIR)/pin_order_bad.rst) <(tail -n +2 doc/pins.rst); then \
	  echo "pin-order-bad: the table of the exchanged pins equals doc/pins.rst"; exit 1; fi
	@echo "pin-order-bad: failed as it must"

# Antenna areas on the pins of an abstract written here from the final database, the written one kept in build/pins.
# The result replaces the views stage's abstract in the hand-off; the check fails on any warning of the LEF reader.
lef-antenna: views
	@mkdir -p $(PINS_DIR)
	ODB=$(FINAL_RESULTS)/6_final.odb LEF=$(PINS_DIR)/$(FLOW_TOP)_abstract.lef $(LAYPNR) -exit flow/write_lef.tcl \
	  > $(PINS_DIR)/write_lef.log 2>&1 || { cat $(PINS_DIR)/write_lef.log; exit 1; }
	ODB=$(FINAL_RESULTS)/6_final.odb LEF=$(PINS_DIR)/$(FLOW_TOP)_abstract.lef OUT=$(HANDOFF)/$(FLOW_TOP).lef \
	  REPORT=$(PINS_DIR)/antenna.rpt $(LAYPNR) -exit flow/lef_antenna.tcl > $(PINS_DIR)/lef_antenna.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ]; then cat $(PINS_DIR)/lef_antenna.log; exit $$status; fi; \
	  grep -E "^(Antenna|Macro)" $(PINS_DIR)/lef_antenna.log; \
	  if grep -E "^\[(WARNING|ERROR)" $(PINS_DIR)/lef_antenna.log; then exit 1; fi

# the check on a copy of the hand-off abstract without the areas of one input, then the same copy filled again
lef-antenna-bad: lef-antenna
	@python3 tests/cases/lef_antenna_bad.py $(HANDOFF)/$(FLOW_TOP).lef $(PINS_DIR)/lef_antenna_bad.lef \
	  > $(PINS_DIR)/lef_antenna_bad.pin || exit 1; pin=$$(cat $(PINS_DIR)/lef_antenna_bad.pin); \
	  echo "lef-antenna-bad: areas of $$pin taken out"; \
	  ODB=$(FINAL_RESULTS)/6_final.odb LEF=$(PINS_DIR)/lef_antenna_bad.lef REPORT=$(PINS_DIR)/lef_antenna_bad.rpt \
	  $(LAYPNR) -exit flow/lef_antenna.tcl > $(PINS_DIR)/lef_antenna_bad.log 2>&1; status=$$?; \
	  grep -E "^(Antenna|  )" $(PINS_DIR)/lef_antenna_bad.log; \
	  if [ $$status -eq 0 ]; then echo "lef-antenna-bad: the check passed a pin without antenna areas"; exit 1; fi; \
	  grep -qF "first: pin $$pin has neither ANTENNAGATEAREA nor ANTENNADIFFAREA" \
	    $(PINS_DIR)/lef_antenna_bad.log || { echo "lef-antenna-bad: the check failed for another reason"; exit 1; }
	@ODB=$(FINAL_RESULTS)/6_final.odb LEF=$(PINS_DIR)/lef_antenna_bad.lef OUT=$(PINS_DIR)/lef_antenna_filled.lef \
	  REPORT=$(PINS_DIR)/lef_antenna_filled.rpt $(LAYPNR) -exit flow/lef_antenna.tcl \
	  > $(PINS_DIR)/lef_antenna_filled.log 2>&1 || { cat $(PINS_DIR)/lef_antenna_filled.log; exit 1; }
	@cmp -s <(tail -n +2 $(PINS_DIR)/lef_antenna_filled.lef) <(tail -n +2 $(HANDOFF)/$(FLOW_TOP).lef) || { \
	  echo "lef-antenna-bad: the areas filled in for $$(cat $(PINS_DIR)/lef_antenna_bad.pin) differ from the hand-off abstract"; exit 1; }
	@echo "lef-antenna-bad: failed as it must, and the filled copy equals the hand-off abstract"

# In-block antenna ratio of every input with its diode and margin, from the router's check of the final database.
# The check fails on an input without a diode or a report that it can't read. Sign-off's rebuilt check holds
# doc/input_antenna.rst to the table.
INPUT_ANTENNA_TABLE := $(PINS_DIR)/input_antenna.rst
input_antenna = rm -rf $(PINS_DIR)/$(1) && mkdir -p $(PINS_DIR)/$(1) && \
  ODB=$(2) WORK=$(PINS_DIR)/$(1) TABLE=$(PINS_DIR)/$(1).rst $(LAYPNR) -exit flow/input_antenna.tcl \
  > $(PINS_DIR)/$(1).log 2>&1

input-antenna: final
	@mkdir -p $(PINS_DIR)
	@$(call input_antenna,input_antenna,$(FINAL_RESULTS)/6_final.odb); status=$$?; \
	  grep -E "^(Input antenna|Error)" $(PINS_DIR)/input_antenna.log || tail -5 $(PINS_DIR)/input_antenna.log; \
	  exit $$status

input-antenna-doc: final
	@mkdir -p $(PINS_DIR)
	@$(call input_antenna,input_antenna,$(FINAL_RESULTS)/6_final.odb); status=$$?; \
	  grep -E "^(Input antenna|Error)" $(PINS_DIR)/input_antenna.log || tail -5 $(PINS_DIR)/input_antenna.log; \
	  exit $$status
	cp $(INPUT_ANTENNA_TABLE) doc/input_antenna.rst

# a copy of the final database without the diode of ring_load, and the check on it
input-antenna-bad-db: final
	@mkdir -p $(PINS_DIR)
	@ODB=$(FINAL_RESULTS)/6_final.odb BAD_ODB=$(PINS_DIR)/input_antenna_bad.odb $(LAYPNR) -exit \
	  tests/cases/input_antenna_bad.tcl > $(PINS_DIR)/input_antenna_bad_db.log 2>&1 || { \
	  tail -5 $(PINS_DIR)/input_antenna_bad_db.log; exit 1; }

input-antenna-bad: input-antenna-bad-db
	@$(call input_antenna,input_antenna_bad,$(PINS_DIR)/input_antenna_bad.odb); status=$$?; \
	  grep -E "^(Input antenna|Error)" $(PINS_DIR)/input_antenna_bad.log; \
	  if [ $$status -eq 0 ]; then echo "input-antenna-bad: the check passed an input without a diode"; exit 1; fi; \
	  grep -q "^Input antenna check: FAIL, 1 of [0-9]* inputs without a diode, first: ring_load;" \
	    $(PINS_DIR)/input_antenna_bad.log || { echo "input-antenna-bad: the check failed for another reason"; exit 1; }
	@echo "input-antenna-bad: failed as it must"
