# Synthesis (gatesyn), layout (laypnr in OpenROAD-flow-scripts), equivalence (eqcheck), hand-off views
# Each stage runs again only when the hash of its inputs, or of an earlier stage, changes.

DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8
FLOW_TOP := ati_engine
FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_SLOW_LIBS := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FLOW_FAST_LIBS := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
FLOW_TYP_LIBS := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FLOW_LEFS := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)
LAYPNR := $(shell command -v laypnr)
LAYOUT_VIEWER := $(shell command -v openroad)
# OpenROAD extracts and times the final layout from its DEF: laypnr's extraction gave about 12% more capacitance
# than sign-off's, and its port budgets took other reference registers (run r09).
SIGNOFF_TIMER := $(shell command -v openroad)

SYNTH_DIR := $(CURDIR)/build/synth
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
HANDOFF := $(CURDIR)/build/handoff

FINAL_RESULTS := $(FLOW_RESULTS)
FINAL_REPORTS := $(FLOW_REPORTS)
FINAL_LOGS := $(FLOW_LOGS)
FINAL_DEF := $(FLOW_WORK)/final.def
FINAL_GDS := $(FLOW_WORK)/final.gds
EQCHECK_DIR := $(realpath $(CURDIR)/build)/flow/eqcheck

# The stages named in one call follow one another, so the flow's make runs them one at a time under make -j too.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(FLOW_TOP).v

flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
stage_setting = $(shell sed -n 's/^export $(1) = //p' flow/clock_tree.mk flow/routing.mk)

# cells that the platform keeps out of repair
FLOW_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# stamps of the stages after global placement, which every earlier stage clears
FINAL_STAMPS = $(FLOW_STAMPS)/final.* $(FLOW_STAMPS)/views.*
ROUTE_STAMPS = $(FLOW_STAMPS)/global-route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FINAL_STAMPS)
LATER_STAMPS = $(FLOW_STAMPS)/detail-place.* $(FLOW_STAMPS)/cts.* $(ROUTE_STAMPS)

# content hashes, each stage also taking the hash of the one before; synthesis takes that of the patched sources
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(RTL_FILES)
FLOORPLAN_INPUTS = flow/config.mk flow/outline.tcl flow/tracks.tcl flow/layers.tcl flow/scan_swap.tcl \
  flow/pins.tcl flow/dma_pin_order.txt flow/macros.tcl flow/keepouts.tcl flow/rows.tcl flow/pdn.tcl flow/spares.tcl flow/spare_mix.txt \
  flow/write_def.tcl constraints/flow.sdc
PLACE_INPUTS = flow/scan_stitch.tcl flow/scan_order.tcl flow/scan_reorder.tcl flow/unfence.tcl flow/check_placed.tcl constraints/func.sdc constraints/shift.sdc
DETAIL_PLACE_INPUTS = flow/write_def.tcl
CTS_INPUTS = flow/clock_tree.mk flow/cts_pre.tcl flow/cts_post.tcl flow/input_diodes.tcl constraints/flow.sdc
GLOBAL_ROUTE_INPUTS = flow/routing.mk flow/layers.tcl
ROUTE_INPUTS = flow/routing.mk
ECO_INPUTS = flow/eco.tcl flow/write_spef.tcl flow/clock_tree.mk constraints/flow.sdc
FINAL_INPUTS = flow/write_spef.tcl flow/report_ir.tcl flow/report_corner.tcl constraints/func.sdc constraints/shift.sdc
VIEWS_INPUTS = flow/write_views.tcl flow/write_lef.tcl flow/write_handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc
SYNTH_HASH := $(call input_hash,$(SYNTH_INPUTS),$(ECO_SRC_HASH))
FLOORPLAN_HASH := $(call input_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_HASH := $(call input_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))
DETAIL_PLACE_HASH := $(call input_hash,$(DETAIL_PLACE_INPUTS),$(PLACE_HASH))
CTS_HASH := $(call input_hash,$(CTS_INPUTS),$(DETAIL_PLACE_HASH))
GLOBAL_ROUTE_HASH := $(call input_hash,$(GLOBAL_ROUTE_INPUTS),$(CTS_HASH))
ROUTE_HASH := $(call input_hash,$(ROUTE_INPUTS),$(GLOBAL_ROUTE_HASH))
ECO_HASH := $(call input_hash,$(ECO_INPUTS),$(ROUTE_HASH))
FINAL_HASH := $(call input_hash,$(FINAL_INPUTS),$(ECO_HASH))
VIEWS_HASH := $(call input_hash,$(VIEWS_INPUTS),$(FINAL_HASH))

.PHONY: synth floorplan place placed-checks-bad placed-timing placed-image congestion-image check-floorplan check-floorplan-bad eqcheck \
  flow-ci detail-place cts global-route route eco final views layout-image hold-scaling

synth: $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place.$(PLACE_HASH)
detail-place: $(FLOW_STAMPS)/detail-place.$(DETAIL_PLACE_HASH)
cts: $(FLOW_STAMPS)/cts.$(CTS_HASH)
global-route: $(FLOW_STAMPS)/global-route.$(GLOBAL_ROUTE_HASH)
route: $(FLOW_STAMPS)/route.$(ROUTE_HASH)
eco: $(FLOW_STAMPS)/eco.$(ECO_HASH)
final: $(FLOW_STAMPS)/final.$(FINAL_HASH)
views: $(FLOW_STAMPS)/views.$(VIEWS_HASH)
flow-ci: place check-floorplan eqcheck

# synthesis of release 2.1's patched RTL, from a copy of the sources that the equivalence check reads too
SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/sources/,$(ECO_RTL_FILES))
$(FLOW_STAMPS)/synth.$(SYNTH_HASH): $(ECO_SRC)/stamp.$(ECO_SRC_HASH)
	rm -rf $(SYNTH_DIR) $(FLOW_STAMPS)/synth.* $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
	mkdir -p $(SYNTH_DIR)/sources $(FLOW_STAMPS)
	cd $(ECO_SRC) && cp --parents $(ECO_RTL_FILES) $(SYNTH_DIR)/sources/
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(SYNTH_SOURCES)" SYNTH_SDC=constraints/func.sdc \
	  SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) SRAM_DIR=$(FLOW_SRAM_DIR) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	touch $@

# floorplan: netlist into the database, outline, pins, scan flops, macros, rows and power grid
$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH): $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/$(FLOW_TOP).v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb DEF=$(FLOW_RESULTS)/2_floorplan.def $(LAYPNR) -exit flow/write_def.tcl
	touch $@

# placement through the first global placement, scan chains, global placement, then the CI checks
$(FLOW_STAMPS)/place.$(PLACE_HASH): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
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
	grep -q "^check_setup: spare_[0-9]*_[0-9]*/CLK$$" $(FLOW_WORK)/placed_bad_checks.rpt \
	  || { echo "The placement checks passed a spare flop clocked from another cluster's tie net"; exit 1; }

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

# congestion map of the placed layout, from a global route in the layout viewer
congestion-image: place
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_RESULTS)/3_3_place_gp.def IMAGE=$(FLOW_REPORTS)/3_3_congestion.png \
	  IMAGE_WIDTH=1000 DESIGN_ROOT=$(CURDIR) MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) LEFS="$(FLOW_LEFS)" \
	  $(LAYOUT_VIEWER) -gui -exit flow/save_congestion.tcl > $(FLOW_LOGS)/3_3_congestion_image.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/3_3_congestion_image.log; exit 1; }
	test -s $(FLOW_REPORTS)/3_3_congestion.png

# floorplan and scan targets on the placed design, and once on a layout that must fail them
check-floorplan: place
	DEF=$(FLOW_RESULTS)/3_3_place_gp.def FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CONFIG=flow/config.mk \
	  PDN_LOG=$(FLOW_LOGS)/2_4_floorplan_pdn.log \
	  LEFS="$(FLOW_LEFS)" $(LAYPNR) -exit scripts/check_floorplan.tcl
check-floorplan-bad: place
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb DEF=$(FLOW_WORK)/floorplan_bad.def $(LAYPNR) -exit tests/cases/floorplan_bad.tcl
	if DEF=$(FLOW_WORK)/floorplan_bad.def FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CONFIG=flow/config.mk \
	  PDN_LOG=$(FLOW_LOGS)/2_4_floorplan_pdn.log \
	  LEFS="$(FLOW_LEFS)" $(LAYPNR) -exit scripts/check_floorplan.tcl; then \
	  echo "The floorplan check passed a layout that breaks its targets"; exit 1; fi

# the placed netlist against the RTL, with scan held off and the scan outputs left out
EQUIVALENCE_THREADS ?= 6
eqcheck: place
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$(EQCHECK_DIR)/in/placed.v DROP_PORTS="scan_out*" \
	  $(LAYPNR) -exit flow/write_netlist.tcl
	gatesyn ref --top $(FLOW_TOP) $(foreach lib,$(FLOW_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES)
	cp $(FLOW_SLOW_LIBS) $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed 's/^threads: .*/threads: $(EQUIVALENCE_THREADS)/' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# detailed placement: slew, load and fanout repaired, then the cells legalized in their rows
$(FLOW_STAMPS)/detail-place.$(DETAIL_PLACE_HASH): $(FLOW_STAMPS)/place.$(PLACE_HASH)
	rm -f $(LATER_STAMPS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB=$(FLOW_RESULTS)/3_place.odb DEF=$(FLOW_RESULTS)/3_place.def $(LAYPNR) -exit flow/write_def.tcl
	touch $@

# clock trees, then timing repair at both corners against the constraints read again
$(FLOW_STAMPS)/cts.$(CTS_HASH): $(FLOW_STAMPS)/detail-place.$(DETAIL_PLACE_HASH)
	rm -f $(FLOW_STAMPS)/cts.* $(ROUTE_STAMPS)
	$(ORFS) do-4_1_cts do-4_cts
	ODB=$(FLOW_RESULTS)/4_cts.odb DEF=$(FLOW_RESULTS)/4_cts.def $(LAYPNR) -exit flow/write_def.tcl
	grep -E "^(Clock tree|Input diodes):" $(FLOW_LOGS)/4_1_cts.log
	touch $@

# global route with its repair and antenna repair; it stops on overflow
$(FLOW_STAMPS)/global-route.$(GLOBAL_ROUTE_HASH): $(FLOW_STAMPS)/cts.$(CTS_HASH)
	rm -f $(ROUTE_STAMPS)
	$(ORFS) do-5_1_grt
	ODB=$(FLOW_RESULTS)/5_1_grt.odb DEF=$(FLOW_RESULTS)/5_1_grt.def $(LAYPNR) -exit flow/write_def.tcl
	touch $@

# detailed route and fill cells
$(FLOW_STAMPS)/route.$(ROUTE_HASH): $(FLOW_STAMPS)/global-route.$(GLOBAL_ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FINAL_STAMPS)
	$(ORFS) do-5_2_route do-5_3_fillcell
	ODB=$(FLOW_RESULTS)/5_3_fillcell.odb DEF=$(FLOW_RESULTS)/5_3_fillcell.def $(LAYPNR) -exit flow/write_def.tcl
	touch $@

# post-route repair against extracted parasitics at both corners; a database that needs none passes unchanged
ECO_DIR := $(FLOW_WORK)/eco
$(FLOW_STAMPS)/eco.$(ECO_HASH): $(FLOW_STAMPS)/route.$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/eco.* $(FINAL_STAMPS)
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/5_3_fillcell.def RULES=$(FLOW_PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF=$(ECO_DIR)/route $(SIGNOFF_TIMER) -exit flow/write_spef.tcl > $(ECO_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/extract.log; exit 1; }
	sed -e '/^set_driving_cell/d' \
	  -e '/^set_input_delay.*test_inputs/!s/^\(set_input_delay .*\)-min 0.0 /\1-min -$(call stage_setting,INPUT_HOLD_EXTRA) /' \
	  constraints/flow.sdc > $(ECO_DIR)/repair.sdc
	grep -q -- '-min -$(call stage_setting,INPUT_HOLD_EXTRA) ' $(ECO_DIR)/repair.sdc
	SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" ODB=$(FLOW_RESULTS)/5_3_fillcell.odb \
	  SPEF=$(ECO_DIR)/route SDC=$(ECO_DIR)/repair.sdc DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  HOLD_MARGIN=$(call stage_setting,HOLD_SLACK_MARGIN) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  FILL_CELLS="$(call stage_setting,FILL_CELLS)" OUT=$(FLOW_RESULTS)/5_route.odb \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep -E "^Repair:" $(FLOW_LOGS)/5_4_eco.log
	$(ORFS) do-5_route.sdc
	ODB=$(FLOW_RESULTS)/5_route.odb DEF=$(FLOW_RESULTS)/5_route.def $(LAYPNR) -exit flow/write_def.tcl
	touch $@

# final DEF and GDS, parasitics for each corner, supply drop and timing in both modes at both corners, of a
# results folder ($(1)) into a folder ($(2)), with reports ($(3)) and logs ($(4))
define final_outputs
	ODB=$(1)/6_final.odb DEF=$(2)/final.def $(LAYPNR) -exit flow/write_def.tcl
	cp $(1)/6_final.gds $(2)/final.gds
	LEFS="$(FLOW_LEFS)" DEF=$(2)/final.def RULES=$(FLOW_PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF=$(1)/6_final $(SIGNOFF_TIMER) -exit flow/write_spef.tcl > $(4)/6_extract.log 2>&1 \
	  || { tail -20 $(4)/6_extract.log; exit 1; }
	ODB=$(1)/6_final.odb LIBS="$(FLOW_TYP_LIBS)" SDC=constraints/func.sdc \
	  SPEF=$(1)/6_final_typ.spef REPORT=$(3)/6_ir.rpt $(LAYPNR) -exit flow/report_ir.tcl
	cat $(3)/6_ir.rpt
	for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLOW_SLOW_LIBS)"; else libs="$(FLOW_FAST_LIBS)"; fi; \
	  LEFS="$(FLOW_LEFS)" DEF=$(2)/final.def LIBS="$$libs" SPEF=$(1)/6_final_$$corner.spef \
	    SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner FROM_PORTS="$$([ $$mode = shift ] && echo scan_en)" \
	    REPORT=$(3)/6_timing_$${mode}_$$corner.rpt $(SIGNOFF_TIMER) -exit flow/report_corner.tcl \
	    > $(4)/6_timing_$${mode}_$$corner.log 2>&1 || { tail -20 $(4)/6_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	awk 'FNR == 1 {keep = 1} /^max_delay/ {keep = 0} keep && !/^\[/' $(3)/6_timing_*.rpt | tee $(3)/6_timing.rpt
endef

# final database, netlist and GDS, the DEF that sign-off reads, parasitics for each corner and the supply drop
$(FLOW_STAMPS)/final.$(FINAL_HASH): $(FLOW_STAMPS)/eco.$(ECO_HASH)
	rm -f $(FINAL_STAMPS) $(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call final_outputs,$(FLOW_RESULTS),$(FLOW_WORK),$(FLOW_REPORTS),$(FLOW_LOGS))
	touch $@

# Hold at the fast corner with the nominal capacitance scaled by other factors than the corner's 0.88, a session
# for each, and the change at the endpoints within 0.1 ns of the worst. HOLD_SCALING_DEF and HOLD_SCALING_SPEF take
# another layout and its nominal SPEF.
HOLD_SCALES := 0.80 0.84 0.88 0.92 0.95 1.00
HOLD_SCALING_DIR := $(FLOW_WORK)/hold_scaling
HOLD_SCALING_DEF ?= $(FINAL_DEF)
HOLD_SCALING_SPEF ?= $(FINAL_RESULTS)/6_final_typ.spef
hold-scaling: final
	rm -rf $(HOLD_SCALING_DIR) && mkdir -p $(HOLD_SCALING_DIR)
	printf '%s\n' $(HOLD_SCALES) | xargs -P $(FLOW_THREADS) -n 1 sh -c ' \
	  LEFS="$(FLOW_LEFS)" DEF=$(HOLD_SCALING_DEF) LIBS="$(FLOW_FAST_LIBS)" SPEF=$(HOLD_SCALING_SPEF) \
	    SDC=constraints/func.sdc SCALE=$$0 SLACK_MAX=0.5 REPORT=$(HOLD_SCALING_DIR)/hold_$$0.rpt \
	    $(SIGNOFF_TIMER) -exit flow/report_hold_scaled.tcl > $(HOLD_SCALING_DIR)/hold_$$0.log 2>&1 \
	    || { tail -5 $(HOLD_SCALING_DIR)/hold_$$0.log; exit 1; }'
	python3 scripts/hold_scaling.py 0.88 0.1 $(HOLD_SCALING_DIR)/hold_*.rpt | tee $(HOLD_SCALING_DIR)/hold_scaling.txt; \
	  exit $${PIPESTATUS[0]}

# hand-off views: constraints of each mode and corner with the port budgets' reference registers written out, as
# OpenROAD picks them on the final layout; then the abstract, a timing view for each corner in a session of its own,
# netlist and parasitics. The views' constraints leave out the drivers, which would otherwise count in every arc.
HANDOFF_SDC_ITEMS := func:slow func:typ func:fast shift:slow shift:typ shift:fast views:slow views:fast
$(FLOW_STAMPS)/views.$(VIEWS_HASH): $(FLOW_STAMPS)/final.$(FINAL_HASH)
	rm -f $(FLOW_STAMPS)/views.*
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for item in $(HANDOFF_SDC_ITEMS); do \
	  mode=$${item%:*}; corner=$${item#*:}; committed=constraints/$$mode.sdc; views=0; \
	  if [ $$mode = views ]; then committed=constraints/func.sdc; views=1; fi; \
	  case $$corner in slow) libs="$(FLOW_SLOW_LIBS)";; typ) libs="$(FLOW_TYP_LIBS)";; fast) libs="$(FLOW_FAST_LIBS)";; esac; \
	  LIBS="$$libs" LEFS="$(FLOW_LEFS)" DEF=$(FINAL_DEF) SPEF=$(FINAL_RESULTS)/6_final_$$corner.spef \
	    SDC=$$committed SDC_NAME=$$committed CORNER=$$corner VIEWS=$$views \
	    OUT=$(HANDOFF)/$(FLOW_TOP)_$${mode}_$$corner.sdc $(SIGNOFF_TIMER) -exit flow/write_handoff_sdc.tcl \
	    > $(FINAL_LOGS)/7_sdc_$${mode}_$$corner.log 2>&1 || { tail -5 $(FINAL_LOGS)/7_sdc_$${mode}_$$corner.log; exit 1; }; \
	done
	ODB=$(FINAL_RESULTS)/6_final.odb LIBS="$(FLOW_SLOW_LIBS)" SPEF=$(FINAL_RESULTS)/6_final_slow.spef \
	  SDC=$(HANDOFF)/$(FLOW_TOP)_views_slow.sdc LIB=$(HANDOFF)/$(FLOW_TOP)_slow.lib CORNER=slow \
	  $(LAYPNR) -exit flow/write_views.tcl
	ODB=$(FINAL_RESULTS)/6_final.odb LIBS="$(FLOW_FAST_LIBS)" SPEF=$(FINAL_RESULTS)/6_final_fast.spef \
	  SDC=$(HANDOFF)/$(FLOW_TOP)_views_fast.sdc LIB=$(HANDOFF)/$(FLOW_TOP)_fast.lib CORNER=fast \
	  $(LAYPNR) -exit flow/write_views.tcl
	ODB=$(FINAL_RESULTS)/6_final.odb LEF=$(HANDOFF)/$(FLOW_TOP).lef $(LAYPNR) -exit flow/write_lef.tcl
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/$(FLOW_TOP).v
	for corner in slow typ fast; do cp $(FINAL_RESULTS)/6_final_$$corner.spef $(HANDOFF)/$(FLOW_TOP)_$$corner.spef; done
	touch $@

# picture of the final layout, small enough for a README
layout-image: final
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$(FLOW_WORK)/final.png IMAGE_WIDTH=1000 \
	  LEFS="$(FLOW_LEFS)" $(LAYOUT_VIEWER) -exit flow/save_image.tcl
