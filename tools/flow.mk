# Synthesis (gatesyn), layout through global placement (laypnr in OpenROAD-flow-scripts), equivalence (eqcheck)
# Each stage runs again only when the hash of its inputs, or of an earlier stage, changes.

DESIGN_JSON ?= design.json
FLOW_THREADS ?= 6
FLOW_TOP := ati_engine
FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_SLOW_LIBS := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FLOW_LEFS := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)
LAYPNR := $(shell command -v laypnr)
LAYOUT_VIEWER := $(shell command -v openroad)

SYNTH_DIR := $(CURDIR)/build/synth
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
EQCHECK_DIR := $(realpath $(CURDIR)/build)/flow/eqcheck

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(FLOW_TOP).v

flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

# content hashes, each stage also taking the hash of the one before
input_hash = $(shell (echo $(2); cat $(1)) | sha256sum | cut -c1-16)
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(RTL_FILES)
FLOORPLAN_INPUTS = flow/config.mk flow/outline.tcl flow/tracks.tcl flow/layers.tcl flow/scan_swap.tcl \
  flow/pins.tcl flow/dma_pin_order.txt flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/write_def.tcl \
  constraints/flow.sdc
PLACE_INPUTS = flow/scan_stitch.tcl flow/check_placed.tcl constraints/func.sdc constraints/shift.sdc
SYNTH_HASH := $(call input_hash,$(SYNTH_INPUTS),)
FLOORPLAN_HASH := $(call input_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_HASH := $(call input_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))

.PHONY: synth floorplan place placed-checks-bad placed-timing placed-image check-floorplan check-floorplan-bad eqcheck \
  flow-ci

synth: $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place.$(PLACE_HASH)
flow-ci: place check-floorplan eqcheck

# synthesis, from a copy of the sources that the equivalence check reads too
SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/sources/,$(RTL_FILES))
$(FLOW_STAMPS)/synth.$(SYNTH_HASH):
	rm -rf $(SYNTH_DIR) $(FLOW_STAMPS)/synth.* $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.*
	mkdir -p $(SYNTH_DIR)/sources $(FLOW_STAMPS)
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/sources/
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(SYNTH_SOURCES)" SYNTH_SDC=constraints/func.sdc \
	  SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) SRAM_DIR=$(FLOW_SRAM_DIR) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	touch $@

# floorplan: netlist into the database, outline, pins, scan flops, macros, rows and power grid
$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH): $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.*
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/$(FLOW_TOP).v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb DEF=$(FLOW_RESULTS)/2_floorplan.def $(LAYPNR) -exit flow/write_def.tcl
	touch $@

# placement through the first global placement, scan chains, global placement, then the CI checks
$(FLOW_STAMPS)/place.$(PLACE_HASH): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(FLOW_STAMPS)/place.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb DEF=$(FLOW_RESULTS)/3_3_place_gp.def $(LAYPNR) -exit flow/write_def.tcl
	for sdc in flow func shift; do \
	  ODB=$(FLOW_RESULTS)/3_3_place_gp.odb LIBS="$(FLOW_SLOW_LIBS)" SDC=constraints/$$sdc.sdc \
	    REPORT=$(FLOW_REPORTS)/3_3_checks_$$sdc.rpt $(LAYPNR) -exit flow/check_placed.tcl || exit 1; \
	done
	touch $@

# the same checks on a database and constraints that must fail them
placed-checks-bad: place
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_WORK)/placed_bad.odb $(LAYPNR) -exit tests/cases/placed_bad.tcl
	if ODB=$(FLOW_WORK)/placed_bad.odb LIBS="$(FLOW_SLOW_LIBS)" SDC=tests/cases/placed_bad.sdc \
	  REPORT=$(FLOW_WORK)/placed_bad_checks.rpt $(LAYPNR) -exit flow/check_placed.tcl; then \
	  echo "The placement checks passed a database that breaks them"; exit 1; fi

# placed timing, one run for each mode, and the congestion of a trial global route
placed-timing: place
	for mode in func shift; do \
	  ODB=$(FLOW_RESULTS)/3_3_place_gp.odb LIBS="$(FLOW_SLOW_LIBS)" MODE=$$mode \
	    DESIGN_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	    REPORT=$(FLOW_REPORTS)/3_3_timing_$$mode.rpt $(LAYPNR) -exit flow/report_timing.tcl || exit 1; \
	  grep -E "^(mode|wns|tns)" $(FLOW_REPORTS)/3_3_timing_$$mode.rpt; \
	done
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb DESIGN_ROOT=$(CURDIR) \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  REPORT=$(FLOW_REPORTS)/3_3_congestion.rpt $(LAYPNR) -exit flow/report_congestion.tcl | grep -E "GRT|Routability"

# picture of the placed layout
placed-image: place
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_RESULTS)/3_3_place_gp.def IMAGE=$(FLOW_REPORTS)/3_3_place_gp.png \
	  LEFS="$(FLOW_LEFS)" $(LAYOUT_VIEWER) -exit flow/save_image.tcl

# floorplan and scan targets on the placed design, and once on a layout that must fail them
check-floorplan: place
	DEF=$(FLOW_RESULTS)/3_3_place_gp.def FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CONFIG=flow/config.mk \
	  LEFS="$(FLOW_LEFS)" $(LAYPNR) -exit scripts/check_floorplan.tcl
check-floorplan-bad: place
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb DEF=$(FLOW_WORK)/floorplan_bad.def $(LAYPNR) -exit tests/cases/floorplan_bad.tcl
	if DEF=$(FLOW_WORK)/floorplan_bad.def FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CONFIG=flow/config.mk \
	  LEFS="$(FLOW_LEFS)" $(LAYPNR) -exit scripts/check_floorplan.tcl; then \
	  echo "The floorplan check passed a layout that breaks its targets"; exit 1; fi

# the placed netlist against the RTL, with scan held off and the scan outputs left out
eqcheck: place
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$(EQCHECK_DIR)/in/placed.v DROP_PORTS="scan_out*" \
	  $(LAYPNR) -exit flow/write_netlist.tcl
	gatesyn ref --top $(FLOW_TOP) $(foreach lib,$(FLOW_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES)
	cp $(FLOW_SLOW_LIBS) $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
