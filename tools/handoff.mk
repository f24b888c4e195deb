# Hand-off folder: constraints resolved on the final layout, their reading in a plain timing session, power reports,
# and the README. Needs the layout's variables from tools/flow.mk and the power run of tools/checks.mk.

HANDOFF_WORK := $(CURDIR)/build/handoff_checks
HANDOFF_KIT := $(FLOW_PLATFORM_DIR) $(PDK_ROOT)/ihp-sg13g2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_VIEW_CORNERS := slow fast

# the plain timing session: OpenSTA, else OpenROAD
HANDOFF_STA := $(or $(shell command -v sta),$(shell command -v openroad))
HANDOFF_STA_RUN := $(if $(findstring /sta,$(HANDOFF_STA)),$(HANDOFF_STA) -no_init -no_splash -exit,\
  LEFS="$(FLOW_LEFS)" $(HANDOFF_STA) -no_init -exit)

# Liberty of the corner in $$corner, for a recipe's shell
handoff_libs = case $$corner in slow) libs="$(FLOW_SLOW_LIBS)";; typ) libs="$(FLOW_TYP_LIBS)";; \
  fast) libs="$(FLOW_FAST_LIBS)";; esac

.PHONY: handoff handoff-sdc-read handoff-sdc-read-bad handoff-power handoff-readme-bad

# Each hand-off constraint file read in OpenSTA with the hand-off netlist and parasitics and the kit's Liberty alone.
# On the final layout, timed in OpenROAD as sign-off times it, it must set exactly the constraints of the committed
# file, as write_sdc lists them. Its worst slacks in both sessions are compared with those of the committed file
# there. The views' constraints are compared with the committed functional ones less their drivers.
HANDOFF_READ = ALLOWED="$(HANDOFF) $(HANDOFF_KIT) $(1)" LIBS="$$libs" NETLIST=$(HANDOFF)/$(FLOW_TOP).v \
  SPEF=$(HANDOFF)/$(FLOW_TOP)_$$corner.spef SDC=$(2) FIGURES=$(3)

handoff-sdc-read: views
	@rm -rf $(HANDOFF_WORK)/read && mkdir -p $(HANDOFF_WORK)/read
	@sed '/^set_driving_cell/d' constraints/func.sdc > $(HANDOFF_WORK)/read/views.sdc
	@for item in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner))) \
	  $(foreach corner,$(HANDOFF_VIEW_CORNERS),views:$(corner)); do \
	  mode=$${item%:*}; corner=$${item#*:}; $(handoff_libs); \
	  committed=constraints/$$mode.sdc; [ $$mode = views ] && committed=$(HANDOFF_WORK)/read/views.sdc; \
	  sdc=$(HANDOFF)/$(FLOW_TOP)_$${mode}_$$corner.sdc; out=$(HANDOFF_WORK)/read/$${mode}_$$corner; \
	  $(call HANDOFF_READ,,$$sdc,$$out.plain) $(HANDOFF_STA_RUN) scripts/handoff_sdc_read.tcl > $$out.plain.log 2>&1; \
	  status=$$?; grep -E "^SDC READ" $$out.plain.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^SDC READ PASS" $$out.plain.log; then \
	    echo "handoff-sdc-read: FAIL on $$sdc, see $$out.plain.log"; exit 1; fi; \
	  for kind in layout committed; do \
	    [ $$kind = layout ] && input=$$sdc || input=$$committed; \
	    LIBS="$$libs" LEFS="$(FLOW_LEFS)" DEF=$(FINAL_DEF) SPEF=$(FINAL_RESULTS)/6_final_$$corner.spef \
	      SDC=$$input FIGURES=$$out.$$kind CONSTRAINTS=$$out.$$kind.sdc $(SIGNOFF_TIMER) \
	      -exit scripts/handoff_sdc_read.tcl > $$out.$$kind.log 2>&1 \
	      || { echo "handoff-sdc-read: no slacks of $$input on the final database, see $$out.$$kind.log"; exit 1; }; \
	  done; \
	  cmp -s $$out.layout.sdc $$out.committed.sdc || { diff $$out.layout.sdc $$out.committed.sdc | head -20; \
	    echo "handoff-sdc-read: $$sdc and $$committed set different constraints on the final database"; exit 1; }; \
	done
	@python3 scripts/handoff_sdc_compare.py $(HANDOFF_WORK)/read \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner))) \
	  $(foreach corner,$(HANDOFF_VIEW_CORNERS),views_$(corner)) \
	  | tee $(HANDOFF_WORK)/read/compare.txt; exit $${PIPESTATUS[0]}

# The same reading of the committed functional constraints, which must fail on their source line, and of
# constraints that name a port the block does not have. Then the comparison on the final database of a hand-off file
# that has lost a port delay.
handoff-sdc-read-bad: views
	@rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	@cp constraints/func.sdc tests/cases/handoff_unknown_port.sdc $(HANDOFF_WORK)/bad/
	@corner=slow; $(handoff_libs); for case in func handoff_unknown_port; do \
	  out=$(HANDOFF_WORK)/bad/$$case; \
	  if $(call HANDOFF_READ,$(HANDOFF_WORK)/bad,$$out.sdc,$$out.figures) $(HANDOFF_STA_RUN) \
	    scripts/handoff_sdc_read.tcl > $$out.log 2>&1; then \
	    echo "handoff-sdc-read-bad: $$case.sdc passed the reading check"; exit 1; fi; \
	  grep "^SDC READ FAIL" $$out.log; \
	done
	@grep -q "^SDC READ FAIL: line [0-9]* names /opt/signoff/sdc.tcl, outside" $(HANDOFF_WORK)/bad/func.log \
	  && grep -q "^SDC READ FAIL: read_sdc stopped: .*refused source /opt/signoff/sdc.tcl" $(HANDOFF_WORK)/bad/func.log \
	  && grep -qi "^SDC READ FAIL: read_sdc: .*warning.*port 's_axis_tkeep' not found" \
	    $(HANDOFF_WORK)/bad/handoff_unknown_port.log \
	  || { echo "handoff-sdc-read-bad: a case failed for another reason, see $(HANDOFF_WORK)/bad"; exit 1; }
	@sed -f tests/cases/handoff_drop_delay.sed $(HANDOFF)/$(FLOW_TOP)_func_slow.sdc > $(HANDOFF_WORK)/bad/drop_delay.sdc
	@corner=slow; $(handoff_libs); for input in $(HANDOFF_WORK)/bad/drop_delay.sdc constraints/func.sdc; do \
	  out=$(HANDOFF_WORK)/bad/$$(basename $$input .sdc).database; \
	  LIBS="$$libs" LEFS="$(FLOW_LEFS)" DEF=$(FINAL_DEF) SPEF=$(FINAL_RESULTS)/6_final_slow.spef \
	    SDC=$$input FIGURES=$$out.figures CONSTRAINTS=$$out.sdc $(SIGNOFF_TIMER) -exit scripts/handoff_sdc_read.tcl \
	    > $$out.log 2>&1 \
	    || { echo "handoff-sdc-read-bad: no slacks of $$input, see $$out.log"; exit 1; }; \
	done
	@if cmp -s $(HANDOFF_WORK)/bad/drop_delay.database.sdc $(HANDOFF_WORK)/bad/func.database.sdc; then \
	  echo "handoff-sdc-read-bad: a file without a port delay set the committed constraints"; exit 1; fi
	@pattern="^set_output_delay .* -min .*\[get_ports {s_axis_tready}\]$$"; \
	  grep -q "$$pattern" $(HANDOFF_WORK)/bad/func.database.sdc \
	  && ! grep -q "$$pattern" $(HANDOFF_WORK)/bad/drop_delay.database.sdc \
	  || { echo "handoff-sdc-read-bad: the constraints differ for another reason"; exit 1; }
	@echo "SDC READ FAIL: drop_delay.sdc sets other constraints than constraints/func.sdc (no hold budget on s_axis_tready)"
	@echo "handoff-sdc-read-bad: failed as it must"

# power reports of the three loads for the hand-off, from the activity of the power run, with its window and logs
handoff-power: views power
	@mkdir -p $(HANDOFF_WORK)/power
	@for load in $(POWER_LOADS); do \
	  name=$$load; [ $$load = workload ] && name=full; \
	  start=$$(sed -n 's/^FIGURE window_start_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/$$load.log); \
	  end=$$(sed -n 's/^FIGURE window_end_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/$$load.log); \
	  LEFS="$(FLOW_LEFS)" LIBS="$(FLOW_TYP_LIBS)" DEF=$(CHECK_DEF:$(CURDIR)/%=%) \
	    $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF:$(CURDIR)/%=%)) SDC=constraints/func.sdc SCOPE=$(POWER_SCOPE) \
	    SAIF=$(POWER_DIR)/$$load.pins.saif WINDOW="$$start $$end" NETLIST=$(CHECK_NETLIST:$(CURDIR)/%=%) \
	    RUN_LOG="$(POWER_DIR)/$$load.log $(POWER_DIR)/$$load.window.log" \
	    REPORT=$(HANDOFF)/$(FLOW_TOP)_power_$$name.rpt $(LAYPNR) -exit scripts/report_power.tcl \
	    > $(HANDOFF_WORK)/power/$$name.log 2>&1 \
	    || { echo "handoff-power: no report for $$load, see $(HANDOFF_WORK)/power/$$name.log"; exit 1; }; \
	  sed -n '/^Split/,$$p' $(HANDOFF)/$(FLOW_TOP)_power_$$name.rpt \
	    | grep -E "^(clock network|registers|comb|macros|all)" | sed "s/^/$$name: /"; \
	done

# the hand-off folder and its README, for a run name and commit (make handoff RUN=r09)
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs/signoff.csv' 2>/dev/null || echo -modified)
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make handoff needs a run name, as in make handoff RUN=r09)
endif
endif

handoff: views handoff-sdc-read handoff-power power pin-order lef-antenna spare-check input-hold scan-chains
	cp $(FINAL_GDS) $(HANDOFF)/$(FLOW_TOP).gds
	cp $(SCAN_CHAINS_FILE) $(HANDOFF)/$(FLOW_TOP)_scan_chains.txt
	cp $(PINS_TABLE) $(HANDOFF)/$(FLOW_TOP)_pins.rst
	cp $(SPARE_DIR)/spare_cells.rst $(HANDOFF)/$(FLOW_TOP)_spare_cells.rst
	cp $(INPUT_HOLD_TABLE) $(HANDOFF)/$(FLOW_TOP)_input_hold.rst
	python3 scripts/handoff_readme.py --run="$(RUN)" --commit="$(HANDOFF_COMMIT)" $(HANDOFF)

# the README generator on a folder with an empty power report and a stray constraint file
handoff-readme-bad:
	@rm -rf $(HANDOFF_WORK)/readme_bad
	@python3 tests/cases/handoff_readme_bad.py $(HANDOFF_WORK)/readme_bad
	@if python3 scripts/handoff_readme.py --run bad --commit bad $(HANDOFF_WORK)/readme_bad \
	  > $(HANDOFF_WORK)/readme_bad.log 2>&1; then \
	  echo "handoff-readme-bad: the README generator passed an incomplete folder"; exit 1; fi
	@cat $(HANDOFF_WORK)/readme_bad.log
	@grep -q "ati_engine_power_idle.rpt is empty" $(HANDOFF_WORK)/readme_bad.log \
	  && grep -q "func.sdc is not a hand-off file" $(HANDOFF_WORK)/readme_bad.log \
	  || { echo "handoff-readme-bad: the generator failed for another reason"; exit 1; }
	@echo "handoff-readme-bad: failed as it must"

# Hold of every input port at the fast corner, timed in openroad on a layout with the views' constraints, and the
# table of the stream inputs with the fast view's figures. The margin is the hold repair's, which the repair after
# routing aims at with 0.02 ns more for the rerouted wires (design review, Q2).
INPUT_HOLD_MARGIN := 0.03
INPUT_HOLD_DIR := $(HANDOFF_WORK)/input_hold
INPUT_HOLD_TABLE := $(INPUT_HOLD_DIR)/input_hold.rst
input_hold = rm -f $(INPUT_HOLD_DIR)/$(1).* && mkdir -p $(INPUT_HOLD_DIR) && \
  sed -e '/^set_driving_cell/d' $(5) constraints/func.sdc > $(INPUT_HOLD_DIR)/$(1).sdc && \
  { [ -n "$(SIGNOFF_TIMER)" ] || { echo "Input hold: ERROR, no openroad on the path"; exit 1; }; } && \
  LIBS="$(FLOW_FAST_LIBS)" LEFS="$(FLOW_LEFS)" DEF=$(2) SPEF=$(3) SDC=$(INPUT_HOLD_DIR)/$(1).sdc \
    FIGURES=$(INPUT_HOLD_DIR)/$(1).txt $(SIGNOFF_TIMER) -exit scripts/input_hold_slacks.tcl \
    > $(INPUT_HOLD_DIR)/$(1).log 2>&1 \
  || { tail -5 $(INPUT_HOLD_DIR)/$(1).log; \
    echo "Input hold: ERROR, no slacks of $(2), see $(INPUT_HOLD_DIR)/$(1).log"; exit 1; }; \
  python3 scripts/input_hold_table.py --figures $(INPUT_HOLD_DIR)/$(1).txt --sdc $(INPUT_HOLD_DIR)/$(1).sdc \
    --margin $(INPUT_HOLD_MARGIN) --spef $(3) --table $(INPUT_HOLD_DIR)/$(1).rst $(4)

# the final layout with the fast view's figures, and the same layout without them for inputs that change 0.2 ns early
INPUT_HOLD_SPEF := $(FINAL_RESULTS:$(CURDIR)/%=%)/6_final_fast.spef
INPUT_HOLD_VIEW := --lib $(HANDOFF:$(CURDIR)/%=%)/$(FLOW_TOP)_fast.lib \
  --handoff-sdc $(HANDOFF:$(CURDIR)/%=%)/$(FLOW_TOP)_views_fast.sdc
INPUT_HOLD_FINAL = $(call input_hold,input_hold,$(FINAL_DEF:$(CURDIR)/%=%),$(INPUT_HOLD_SPEF),$(INPUT_HOLD_VIEW))
INPUT_HOLD_EARLY := -e '/^set_input_delay/s/-min 0.0 /-min -0.2 /'
INPUT_HOLD_BASE = $(call input_hold,input_hold_bad,$(FINAL_DEF:$(CURDIR)/%=%),$(INPUT_HOLD_SPEF),,$(INPUT_HOLD_EARLY))

.PHONY: input-hold input-hold-doc input-hold-bad

input-hold: views
	@$(INPUT_HOLD_FINAL)

input-hold-doc: views
	@$(INPUT_HOLD_FINAL)
	cp $(INPUT_HOLD_TABLE) doc/input_hold.rst

# The check on the final layout with every input's least delay 0.2 ns earlier, so that inputs with less than
# 0.23 ns of hold fall under the margin, and one of them must be named first with its register. The table of this
# case has no view figures.
input-hold-bad: final
	@mkdir -p $(INPUT_HOLD_DIR)
	@( $(INPUT_HOLD_BASE) ) > $(INPUT_HOLD_DIR)/bad.log 2>&1; status=$$?; \
	  cat $(INPUT_HOLD_DIR)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "input-hold-bad: the check passed inputs that change 0.2 ns early"; exit 1; fi; \
	  grep -q "^Input hold: FAIL, [0-9]* of [0-9]* timed inputs under [0-9.]* ns, 0 other problems$$" \
	    $(INPUT_HOLD_DIR)/bad.log \
	  && sed -n 2p $(INPUT_HOLD_DIR)/bad.log \
	    | grep -q "^  [a-z_]*\(\[[0-9]*\]\)\? [-+]0\.[0-9]* ns at [^ ]*, under 0\.030 ns$$" \
	  || { echo "input-hold-bad: the check failed for another reason"; exit 1; }
	@echo "input-hold-bad: failed as it must"
