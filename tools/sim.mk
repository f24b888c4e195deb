# Testbench runs in Poppy (four-state) and in Verilator (as sign-off builds it)

SIM_JSON ?= design.json
SIM_PERIOD ?= 7.69
SIM_DIR := build/tb
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_THREADS ?= 4

# RTL builds define RTL_PROBES, which lets the bench look inside the design. Netlist builds, and sign-off's bench,
# leave it undefined.
# The runs are short, so the model's own code is compiled without optimization: the testbench's largest file alone
# takes about 100 s at -O1, while the whole build takes 30 s at -O0 and the twelve runs 23 s instead of 4.
SIM_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRTL_PROBES \
  -j $(SIM_THREADS) -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O1' --top-module ati_engine_tb

json_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join($(1)))' $(SIM_JSON))
SIM_RTL = $(call json_list,d["files"])
SIM_BENCH = $(call json_list,d["bench"]["files"])
SIM_MACROS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(call json_list,d["macros"]),$(SIM_SRAM_DIR)/$(macro).v)

# behavioural clock gate: the kit's model needs timing checks to drive its delayed inputs
SIM_CELLS := $(SIM_DIR)/cells.sv

$(SIM_CELLS):
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# one word per run, the plusargs with commas for spaces (+test=holds,+seed=2)
SIM_RUNS ?= $(shell python3 -c 'import json,sys; print(" ".join(p.replace(" ", ",") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_JSON))

# a run passes when its exit code is 0, it printed BENCH PASS last of the BENCH lines and no error
sim_verdict = grep -q '%Error\|^Error\|BENCH FAIL' $(1) || [ "$$(grep '^BENCH ' $(1) | tail -1)" != "BENCH PASS" ]

.PHONY: sim-poppy sim-verilator sim-verilator-build

sim-poppy: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; for run in $(SIM_RUNS); do \
	  args=$${run//,/ }; log=$(SIM_DIR)/poppy/$${run//[=+,]/_}.log; \
	  start=$$(date +%s.%N); \
	  poppy sim +define+FUNCTIONAL +define+RTL_PROBES $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) \
	    --top ati_engine_tb $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -ne 0 ] || $(call sim_verdict,$$log); then echo "FAIL $$args ($$seconds s, $$log)"; failed=1; \
	  else echo "pass $$args ($$seconds s)"; fi; \
	done; exit $$failed

# Verilator 5.046 evaluates the RTL's own assertions (schedule, FIFO, tail) by default, and its C++ for this bench is
# the same with --assert as without. One build with --assert serves sim-verilator, sim-assert and assert-workload,
# which keeps the assertions on with a version whose default is off.
# The build folder is named after a hash of its sources, so a copy of the project that shares build/ through a link
# never runs a binary made from other sources. Builds of other sources are removed first, at about 180 MB each.
SIM_HASH := $(shell cat $(SIM_RTL) $(SIM_BENCH) $(SIM_JSON) tools/sim.mk | sha256sum | cut -c1-16)
SIM_BUILD := $(SIM_DIR)/verilator/$(SIM_HASH)
SIM_BINARY := $(SIM_BUILD)/obj/Vati_engine_tb

sim-verilator-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) $(SIM_JSON)
	@mkdir -p $(SIM_BUILD) \
	  && find $(SIM_DIR)/verilator -mindepth 1 -maxdepth 1 ! -name $(SIM_HASH) -exec rm -rf {} +
	$(SIM_VERILATOR) --assert -Mdir $(SIM_BUILD)/obj \
	  $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/build.log 2>&1 \
	  || { tail -30 $(SIM_BUILD)/build.log; echo "no bench build, see $(SIM_BUILD)/build.log"; exit 1; }

sim-verilator: $(SIM_BINARY)
	@failed=0; total=0; for run in $(SIM_RUNS); do \
	  args=$${run//,/ }; log=$(SIM_BUILD)/$${run//[=+,]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$code -ne 0 ] || $(call sim_verdict,$$log); then echo "FAIL $$args ($$seconds s, $$log)"; failed=1; \
	  else echo "pass $$args ($$seconds s)"; fi; \
	done; echo "total $$total s"; exit $$failed

# Failing cases: the bench on a patched copy of the RTL, one test. A target passes only if the run fails and its
# first error is the expected one (Verilator stops at the first $error).
.PHONY: queue-index-bad cfg-window-bad

sim_bad_build = rm -rf $(1) && mkdir -p $(1) && cp --parents $(SIM_RTL) $(1)/ && patch -s -p1 -d $(1) < $(2) \
  && $(SIM_VERILATOR) $(3) -Mdir $(1)/obj $(SIM_CELLS) $(SIM_MACROS) $(addprefix $(1)/,$(SIM_RTL)) $(SIM_BENCH) \
  > $(1)/build.log 2>&1
sim_bad_run = $(1)/obj/Vati_engine_tb $(2) +period_ns=$(SIM_PERIOD) > $(1)/run.log 2>&1; code=$$?; \
  grep '^FIGURE\|^cfg_window' $(1)/run.log; \
  if [ $$code -eq 0 ] && ! { $(call sim_verdict,$(1)/run.log); }; then \
    echo "$(3): the bench passed the patched design, see $(1)/run.log"; exit 1; fi; \
  grep -m1 '%Error\|^Error' $(1)/run.log | grep -q '$(4)' \
    || { echo "$(3): the run failed for another reason, see $(1)/run.log"; exit 1; }; \
  grep -m1 '%Error\|^Error' $(1)/run.log; echo "$(3): failed as it must"

# the resampler queue's read index reaches 7 with scan_en low
QUEUE_BAD_DIR := build/tb_bad/queue_index
QUEUE_BAD_SAYS := resampler queue index past the last entry
queue-index-bad: $(SIM_CELLS)
	@$(call sim_bad_build,$(QUEUE_BAD_DIR),tests/cases/queue_index_overrun.patch) \
	  || { echo "queue-index-bad: no build, see $(QUEUE_BAD_DIR)/build.log"; exit 1; }
	@$(call sim_bad_run,$(QUEUE_BAD_DIR),+test=workload,queue-index-bad,$(QUEUE_BAD_SAYS))

# the core takes the staged set nine cycles late, past the documented bound
CFG_WINDOW_BAD_DIR := build/tb_bad/cfg_window
CFG_WINDOW_BAD_SAYS := cfg_window: strip at offset 1[1-3] .* used the old set. the new one is due
cfg-window-bad: $(SIM_CELLS)
	@$(call sim_bad_build,$(CFG_WINDOW_BAD_DIR),tests/cases/cfg_window_late.patch) \
	  || { echo "cfg-window-bad: no build, see $(CFG_WINDOW_BAD_DIR)/build.log"; exit 1; }
	@$(call sim_bad_run,$(CFG_WINDOW_BAD_DIR),+test=cfg_window,cfg-window-bad,$(CFG_WINDOW_BAD_SAYS))

# The bench list with the RTL's assertions on is the runs of sim-verilator, whose build sets --assert.
.PHONY: sim-assert assert-workload tail-clutter-bad tail-kept-bad tail-busy-bad tail-spacing-bad

sim-assert: sim-verilator
	@grep -q -- '--assert' $(SIM_BUILD)/obj/Vati_engine_tb__verFiles.dat \
	  || { echo "sim-assert: the bench build has no --assert, see $(SIM_BUILD)/obj"; exit 1; }
	@echo "sim-assert: the runs above had the RTL's assertions on"

# the tail takes its clutter phases too late, so a look phase finds none kept
TAIL_CLUTTER_BAD_DIR := build/tb_bad/tail_clutter
TAIL_CLUTTER_BAD_SAYS := tail: look phase done before the clutter phase of its group
tail-clutter-bad: $(SIM_CELLS)
	@$(call sim_bad_build,$(TAIL_CLUTTER_BAD_DIR),tests/cases/tail_clutter_late.patch,--assert) \
	  || { echo "tail-clutter-bad: no build, see $(TAIL_CLUTTER_BAD_DIR)/build.log"; exit 1; }
	@$(call sim_bad_run,$(TAIL_CLUTTER_BAD_DIR),+test=workload,tail-clutter-bad,$(TAIL_CLUTTER_BAD_SAYS))

# A clutter phase taken in a block's last column can still hold the engine's first stage when a look cell arrives.
TAIL_BUSY_BAD_DIR := build/tb_bad/tail_busy
TAIL_BUSY_BAD_SAYS := tail: look cell arrives while the engine.s first stage is busy
tail-busy-bad: $(SIM_CELLS)
	@$(call sim_bad_build,$(TAIL_BUSY_BAD_DIR),tests/cases/tail_clutter_last_column.patch,--assert) \
	  || { echo "tail-busy-bad: no build, see $(TAIL_BUSY_BAD_DIR)/build.log"; exit 1; }
	@$(call sim_bad_run,$(TAIL_BUSY_BAD_DIR),+test=workload,tail-busy-bad,$(TAIL_BUSY_BAD_SAYS))

# The engine raises done for two cycles, so the tail sees each look phase done twice in a row.
TAIL_SPACING_BAD_DIR := build/tb_bad/tail_spacing
TAIL_SPACING_BAD_SAYS := tail: look phases less than four cycles apart
tail-spacing-bad: $(SIM_CELLS)
	@$(call sim_bad_build,$(TAIL_SPACING_BAD_DIR),tests/cases/phase_done_twice.patch,--assert) \
	  || { echo "tail-spacing-bad: no build, see $(TAIL_SPACING_BAD_DIR)/build.log"; exit 1; }
	@$(call sim_bad_run,$(TAIL_SPACING_BAD_DIR),+test=workload,tail-spacing-bad,$(TAIL_SPACING_BAD_SAYS))

# The workload run alone with assertions on, built from rtl/ of this tree. It is meant for a fault entry of sign-off,
# which runs it in a patched copy of the project, so a failure names its first error.
ASSERT_WORKLOAD_LOG := $(SIM_BUILD)/assert_workload.log
ASSERT_WORKLOAD_SECONDS ?= 300
assert-workload: $(SIM_BINARY)
	@start=$$(date +%s.%N); \
	  timeout $(ASSERT_WORKLOAD_SECONDS) $(SIM_BINARY) +test=workload +period_ns=$(SIM_PERIOD) \
	  > $(ASSERT_WORKLOAD_LOG) 2>&1; code=$$?; \
	  seconds=$$(printf "%.1f" "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	  if [ $$code -eq 0 ] && ! { $(call sim_verdict,$(ASSERT_WORKLOAD_LOG)); }; then \
	    echo "assert-workload: pass, test=workload with the RTL's assertions on ($$seconds s)"; \
	  else grep -m3 '%Error\|^Error\|BENCH FAIL' $(ASSERT_WORKLOAD_LOG); \
	    echo "assert-workload: FAIL, exit $$code ($$seconds s, $(ASSERT_WORKLOAD_LOG))"; exit 1; fi

# A look phase clears the kept flag of the other group of its pair. The bench's words stay right, so only the
# clutter-ready assertion sees it. assert-workload runs in a patched copy of the project, as a fault entry would run
# it, and must fail on that assertion.
TAIL_KEPT_BAD_DIR := build/tb_bad/tail_kept
TAIL_KEPT_BAD_SAYS := tail: look phase done before the clutter phase of its group
tail-kept-bad:
	@rm -rf $(TAIL_KEPT_BAD_DIR) && mkdir -p $(TAIL_KEPT_BAD_DIR)/project \
	  && tar -c --exclude=./build --exclude=./.git . | tar -x -C $(TAIL_KEPT_BAD_DIR)/project \
	  && patch -s -p1 -d $(TAIL_KEPT_BAD_DIR)/project < tests/cases/tail_kept_group.patch \
	  || { echo "tail-kept-bad: no patched copy in $(TAIL_KEPT_BAD_DIR)/project"; exit 1; }
	@$(MAKE) --no-print-directory -C $(TAIL_KEPT_BAD_DIR)/project assert-workload > $(TAIL_KEPT_BAD_DIR)/make.log 2>&1; \
	  code=$$?; cat $(TAIL_KEPT_BAD_DIR)/make.log; \
	  if [ $$code -eq 0 ]; then \
	    echo "tail-kept-bad: assert-workload passed the patched copy, see $(TAIL_KEPT_BAD_DIR)/make.log"; exit 1; fi; \
	  grep -m1 '%Error\|^Error' $(TAIL_KEPT_BAD_DIR)/make.log | grep -q '$(TAIL_KEPT_BAD_SAYS)' \
	    || { echo "tail-kept-bad: the copy failed for another reason, see $(TAIL_KEPT_BAD_DIR)/make.log"; exit 1; }; \
	  echo "tail-kept-bad: failed as it must"

# Failing cases of the patched copy: its RTL with one more patch, under its own bench, in the ring reset run
ECO_BAD_RUN := +test=resets +then=ring_reset
RING_RESET_PARTIAL_SAYS := the strip matches neither set whole
RING_RESET_STATUS_SAYS := the strip used the old set, the status shows the new one

.PHONY: ring-reset-partial-bad ring-reset-status-bad eco-bad-case

ring-reset-partial-bad: eco-sources
	@$(MAKE) --no-print-directory eco-bad-case SIM_JSON=$(ECO_DESIGN_JSON) ECO_BAD_NAME=$@ \
	  ECO_BAD_CASE=tests/cases/ring_reset_partial.patch ECO_BAD_SAYS='$(RING_RESET_PARTIAL_SAYS)'

ring-reset-status-bad: eco-sources
	@$(MAKE) --no-print-directory eco-bad-case SIM_JSON=$(ECO_DESIGN_JSON) ECO_BAD_NAME=$@ \
	  ECO_BAD_CASE=tests/cases/ring_reset_status.patch ECO_BAD_SAYS='$(RING_RESET_STATUS_SAYS)'

eco-bad-case: $(SIM_CELLS)
	@dir=build/tb_bad/$(ECO_BAD_NAME); rm -rf $$dir && mkdir -p $$dir && cp --parents $(SIM_RTL) $$dir/ \
	  && patch -s -p1 -d $$dir/$(ECO_SRC) < $(ECO_BAD_CASE) \
	  && $(SIM_VERILATOR) -Mdir $$dir/obj $(SIM_CELLS) $(SIM_MACROS) $(addprefix $$dir/,$(SIM_RTL)) $(SIM_BENCH) \
	  > $$dir/build.log 2>&1 || { echo "$(ECO_BAD_NAME): no build, see $$dir/build.log"; exit 1; }
	@$(call sim_bad_run,build/tb_bad/$(ECO_BAD_NAME),$(ECO_BAD_RUN),$(ECO_BAD_NAME),$(ECO_BAD_SAYS))
