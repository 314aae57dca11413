# ============================================================================
# Makefile : Hobby-ILP build, checks and layout
# ============================================================================

NUM_THREADS ?= 4
SAD_COLUMNS ?= 9
BUILD_DIR   ?= build

# Speed grade: the clk_core period of the constraints and the testbench, and
# a file of layout settings. The defaults build release 1.0.
CORE_PERIOD_PS  ?= 889
BENCH_PERIOD_NS ?= 0.889
FLOW_SETTINGS   ?=
export CORE_PERIOD_PS FLOW_SETTINGS

SDC         := constraints/hobby_ilp.sdc
DESIGN      := design.json
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all synth equivalence floorplan place cts route finish views bench ci clean FORCE
.PHONY: ci-grade-function ci-eco-model ci-eco-function ci-eco-mutants ci-model ci-function ci-synth ci-equivalence ci-floorplan ci-place ci-layout-check ci-equivalence-place ci-early equivalence-place

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

all: synth equivalence bench floorplan place


# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds the hashes of the files in $(1) and the settings in $(2),
# and is rewritten only when that text differs.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hobby_ilp.v
SYNTH_INPUTS  := $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$(SYNTH_INPUTS),SAD_COLUMNS=$(SAD_COLUMNS) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(SYNTH_TOOL_TAG))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(SYNTH_DIR))
	@cat $(SYNTH_DIR)/vt_mix.txt

# ============================================================================
# Equivalence of the netlist with the RTL
# ============================================================================

EQUIV_DIR    := $(BUILD_DIR)/equivalence
EQUIV_INPUTS := $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_PREPARE) tools/tools.mk

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(EQUIV_INPUTS),SAD_COLUMNS=$(SAD_COLUMNS) $(EQUIV_TOOL_TAG))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call run_equivalence,$(EQUIV_DIR),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# The placed netlist, with scan and port buffers, against the RTL
PLACED_NETLIST := $(BUILD_DIR)/pnr/2_place.v
EQUIV_PLACED_DIR := $(BUILD_DIR)/equivalence_place

equivalence-place: $(EQUIV_PLACED_DIR)/passed

$(EQUIV_PLACED_DIR)/inputs.sha256: $(BUILD_DIR)/pnr/2_place.odb FORCE
	$(call update_stamp,$(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_PREPARE) tools/tools.mk,SAD_COLUMNS=$(SAD_COLUMNS) $(EQUIV_TOOL_TAG))

$(EQUIV_PLACED_DIR)/passed: $(EQUIV_PLACED_DIR)/inputs.sha256
	rm -f $@
	$(call run_equivalence,$(EQUIV_PLACED_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# ============================================================================
# Testbench runs
# ============================================================================

# Each plusargs entry of the bench is one run, with the clk_core period last
BENCH_DIR    := $(BUILD_DIR)/bench
BENCH_TOP    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
SIM_MODELS   := $(sort $(wildcard sim/*.sv))
BENCH_CASES  := $(sort $(wildcard tests/cases/*/*.hex))
BENCH_INPUTS := $(DESIGN) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_CASES) tools/tools.mk

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$(BENCH_INPUTS),period=$(BENCH_PERIOD_NS) $(SIM_TOOL_TAG))

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	@failed=0; \
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  if $(call run_simulation,$(BENCH_TOP),$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),$$plusargs +period_ns=$(BENCH_PERIOD_NS),$$log) \
	     && ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench $$name: pass"; \
	  else \
	    echo "bench $$name: FAIL ($$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$failed -eq 0 ]
	touch $@

# ============================================================================
# Workload run at another column count
# ============================================================================

# The workload run with the design built at COLUMNS search columns and the
# RTL left at its default. The figures and the verdict are printed, and the
# target fails with the run, as a count that misses the interval does.
COLUMNS          ?= $(SAD_COLUMNS)
COLUMNS_TOP      := tb/ilp_tb_columns.sv
COLUMNS_LOG      := $(BENCH_DIR)/workload_columns_$(COLUMNS).log
WORKLOAD_ARGS    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["plusargs"][0])')

.PHONY: bench-columns

bench-columns:
	@mkdir -p $(BENCH_DIR)
	@rm -f $(COLUMNS_LOG)
	@if $(call run_simulation_with_parameter,$(BENCH_TOP) ilp_tb_columns,COLUMNS=$(COLUMNS),$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(COLUMNS_TOP),$(WORKLOAD_ARGS) +period_ns=$(BENCH_PERIOD_NS),$(COLUMNS_LOG)); \
	  then status=0; else status=$$?; fi; \
	grep -E '^(NOTE: SAD_COLUMNS|FIGURE|BENCH)' $(COLUMNS_LOG) || tail -20 $(COLUMNS_LOG); \
	if [ $$status -ne 0 ] || ! grep -qx 'NOTE: SAD_COLUMNS $(COLUMNS)' $(COLUMNS_LOG) \
	   || [ "$$(grep -c '^FIGURE \(block_interval\|result_latency\)_cycles [0-9]*$$' $(COLUMNS_LOG))" -ne 2 ]; then \
	  echo "bench-columns $(COLUMNS): FAIL, no measurement (exit $$status, $(COLUMNS_LOG))"; exit 1; \
	elif grep -q 'BENCH FAIL' $(COLUMNS_LOG) || [ "$$(tail -n 1 $(COLUMNS_LOG))" != "BENCH PASS" ]; then \
	  echo "bench-columns $(COLUMNS): FAIL ($(COLUMNS_LOG))"; exit 1; \
	else \
	  echo "bench-columns $(COLUMNS): pass"; \
	fi

# ============================================================================
# Layout
# ============================================================================

# The layout scripts read these environment variables:
#   BUILD_DIR    folder for the layout's results
#   NETLIST      synthesized netlist
#   SDC          constraints, sourced again after the clock tree
#   NUM_THREADS  threads for every step
#   VT_LIST      threshold flavours of the views, as synthesis maps to them
#                and as a grade adds for repair
#   FLOW_SETTINGS  a grade's layout settings, none for release 1.0
#   PIN_SOURCE   a layout whose pins the floorplan takes, none for 1.0
LAYOUT_DIR    := $(BUILD_DIR)/pnr
LAYOUT_VT     ?= RVT LVT
PIN_SOURCE    ?=
LAYOUT_ENV     = BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC) \
                 NUM_THREADS=$(NUM_THREADS) VT_LIST="$(LAYOUT_VT)" PIN_SOURCE=$(PIN_SOURCE)
LAYOUT_INPUTS := flow/platform.tcl tools/tools.mk $(FLOW_SETTINGS)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/2_place.odb

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(PIN_SOURCE) $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	rm -f $@
	$(LAYOUT_ENV) $(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call update_stamp,$(LAYOUT_DIR)/1_floorplan.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/place.sha256
	rm -f $@
	$(LAYOUT_ENV) $(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/2_place.log)

# ============================================================================
# Clock tree and routing
# ============================================================================

ROUTE_OUTPUTS := $(LAYOUT_DIR)/4_route.odb $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/5_fill.def

cts: $(LAYOUT_DIR)/3_cts.odb

route: $(LAYOUT_DIR)/5_fill.odb

recover: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/2_place.odb FORCE
	$(call update_stamp,$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/scan_chains.txt $(SDC) flow/cts.tcl flow/scan_reorder.tcl flow/scenes.tcl $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/cts.sha256
	rm -f $@
	$(LAYOUT_ENV) $(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/3_cts.log)

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/3_cts.odb FORCE
	$(call update_stamp,$(LAYOUT_DIR)/3_cts.odb $(SDC) flow/route.tcl flow/scenes.tcl $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(LAYOUT_DIR)/5_fill.odb: $(LAYOUT_DIR)/route.sha256
	rm -f $@ $(ROUTE_OUTPUTS)
	$(LAYOUT_ENV) $(call run_layout,flow/route.tcl,$(LAYOUT_DIR)/4_route.log)

$(ROUTE_OUTPUTS): $(LAYOUT_DIR)/5_fill.odb ;

# Threshold-voltage recovery on the routed block. A make given ECO_START
# builds the final layout from that routed database by the ECO stage
# instead (section ECO below).
ifeq ($(ECO_START),)

$(LAYOUT_DIR)/recover.sha256: $(LAYOUT_DIR)/5_fill.odb FORCE
	$(call update_stamp,$(LAYOUT_DIR)/5_fill.odb $(SDC) flow/recover.tcl flow/scenes.tcl $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/recover.sha256
	rm -f $@ $(LAYOUT_DIR)/6_final.def
	$(LAYOUT_ENV) $(call run_layout,flow/recover.tcl,$(LAYOUT_DIR)/6_recover.log)

else

ECO_START_DIR := $(dir $(ECO_START))

$(LAYOUT_DIR)/eco.sha256: $(ECO_START) FORCE
	$(call update_stamp,$(ECO_START) $(ECO_START_DIR)3_scan_chains.txt $(SYNTH_NETLIST) $(SDC) flow/eco.tcl flow/scenes.tcl $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/eco.sha256
	rm -f $@ $(LAYOUT_DIR)/6_final.def
	cp $(ECO_START_DIR)1_floorplan.def $(ECO_START_DIR)2_place.layers $(LAYOUT_DIR)/
	$(LAYOUT_ENV) START_LAYOUT=$(ECO_START) START_CHAINS=$(ECO_START_DIR)3_scan_chains.txt \
	  $(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/6_eco.log)

endif

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.odb ;

# Sign-off's slack figures on the layouts before and after recovery: a run of
# the slack check alone on the routed block, and the whole sign-off run
RECOVERY_BEFORE ?= $(BUILD_DIR)/signoff/pre_recovery/report.json
RECOVERY_AFTER  ?= $(BUILD_DIR)/signoff/hobby_ilp/report.json

.PHONY: recovery-check pre-recovery-slack

# Sign-off's slack check alone on the routed block before recovery
pre-recovery-slack: $(LAYOUT_DIR)/5_fill.def
	signoff run $(SIGNOFF_CONFIG) --only slack -D layout=5_fill -j $(SIGNOFF_JOBS) \
	  --out $(dir $(RECOVERY_BEFORE)) > $(BUILD_DIR)/pre_recovery_slack.log 2>&1; status=$$?; \
	tail -5 $(BUILD_DIR)/pre_recovery_slack.log; \
	[ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $(BUILD_DIR)/pre_recovery_slack.log \
	  && grep -q '^PASS  slack' $(BUILD_DIR)/pre_recovery_slack.log

recovery-check:
	python3 scripts/compare_recovery.py $(RECOVERY_BEFORE) $(RECOVERY_AFTER)

# ============================================================================
# GDS
# ============================================================================

# The DEF is merged with the kit's cell layouts. The memories have no layout
# in the kit and stay empty cells, which sign-off takes as black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
GDS_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
                $(foreach memory,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(memory).lef)
GDS_CELLS    := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

# The GDS carries the date of the checked-out commit, so that a rebuild of
# one commit gives the same bytes
GDS_DATE ?= $(or $(SOURCE_DATE_EPOCH),$(shell git log -1 --format=%ct 2>/dev/null))

finish: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/gds.sha256: $(LAYOUT_DIR)/6_final.def FORCE
	$(call update_stamp,$(LAYOUT_DIR)/6_final.def scripts/stream_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(LAYOUT_VT) date=$(GDS_DATE))

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.sha256
	rm -f $@
	$(GDS_PYTHON) scripts/stream_gds.py --def $(LAYOUT_DIR)/6_final.def --out $@ --top hobby_ilp \
	  --lyt $(GDS_TECH) --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box 'fakeram.*' --date '$(GDS_DATE)' \
	  > $(LAYOUT_DIR)/6_final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/6_final_gds.log

# ============================================================================
# Views for the parent
# ============================================================================

# Netlist, abstract, parasitics and constraints come from one session, and
# the Liberty view of each corner from a session of its own. The GDS belongs
# to the hand-off set, so views builds it too.
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEWS_SDC    := constraints/hobby_ilp_views.sdc
VIEWS_ENV     = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC)
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/hobby_ilp.,v lef spef sdc)
VIEWS_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hobby_ilp_$(corner).lib)

views: $(LAYOUT_DIR)/6_final.gds $(VIEWS_LAYOUT) $(VIEWS_TIMING)

$(VIEWS_DIR)/views.sha256: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call update_stamp,$(LAYOUT_DIR)/6_final.odb $(SDC) $(VIEWS_SDC) flow/views.tcl flow/timing_model.tcl $(LAYOUT_INPUTS),$(LAYOUT_VT) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(LAYOUT_TOOL_TAG))

$(VIEWS_LAYOUT) &: $(VIEWS_DIR)/views.sha256
	rm -f $(VIEWS_LAYOUT)
	$(VIEWS_ENV) $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/hobby_ilp_%.lib: $(VIEWS_DIR)/hobby_ilp.spef
	rm -f $@
	$(VIEWS_ENV) CORNER=$* $(call run_layout,flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_$*.log)

# The hand-off SPEF taken from sign-off's own extraction, and the Liberty
# views timed on it again. The flow's extraction reads long paths 1 to 3%
# slower than sign-off's, which took release 1.3's views outside the views
# check's bounds (runs record 016), so its sign-off steps run this after the
# sign-off run. Sign-off writes one SPEF a corner, and the views take one,
# so the three must be equal.
SIGNOFF_PARASITICS ?= $(CHECK_VIEWS_SIGNOFF)/parasitics

.PHONY: signoff-views

signoff-views:
	@for corner in $(VIEW_CORNERS); do \
	  test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "signoff-views: FAIL, $(SIGNOFF_PARASITICS)/$$corner.spef is missing"; exit 1; }; \
	  cmp -s $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/$$corner.spef \
	    || { echo "signoff-views: FAIL, sign-off's $$corner parasitics differ from SS"; exit 1; }; \
	done
	cp $(SIGNOFF_PARASITICS)/SS.spef $(VIEWS_DIR)/hobby_ilp.spef
	rm -f $(VIEWS_TIMING)
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_ENV) CORNER=$$corner $(call run_layout,flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_$$corner.log) > /dev/null || exit 1; \
	  echo "signoff-views: hobby_ilp_$$corner.lib from sign-off's parasitics"; \
	done

# The read-back check takes the views as they stand, with the sign-off run
# of the same layout, and builds nothing. CHECK_VIEWS_ONLY picks sections.
CHECK_VIEWS_SIGNOFF ?= $(BUILD_DIR)/signoff/hobby_ilp
CHECK_VIEWS_ONLY    ?= abstract,gds,netlist,liberty,constraints,timing,clocks

.PHONY: check-views

check-views:
	@mkdir -p $(REPORTS_DIR)
	@$(GDS_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --layout $(LAYOUT_DIR)/6_final.def \
	  --gds $(LAYOUT_DIR)/6_final.gds --signoff $(CHECK_VIEWS_SIGNOFF) --cell-lef $(GDS_LEFS) \
	  --report $(REPORTS_DIR)/views_check.txt --work $(REPORTS_DIR)/views_check \
	  --only $(CHECK_VIEWS_ONLY) --threads $(NUM_THREADS)

# ============================================================================
# Scan shift simulation
# ============================================================================

# Each netlist shifts a random pattern through every chain: the placed one
# (scan-sim) and the final one, with its clock trees, hold buffers and
# threshold swaps (scan-sim-final). Both are written without taps, fillers
# and decaps. The kit has cell models for its RVT cells only, so the LVT and
# SLVT models are made from them by renaming, which is sound because the
# flavours differ in timing alone.
SCAN_SIM_DIR   := $(BUILD_DIR)/scan_sim
SCAN_LAYOUT    ?= $(LAYOUT_DIR)/2_place.odb
SCAN_CHAINS    ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_NETLIST   ?= $(SCAN_SIM_DIR)/hobby_ilp_placed.v
SCAN_SEED      ?= 1
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_MODELS    := $(CELL_MODEL_DIR)/empty.v $(wildcard sim/fakeram*.sv)

# The clock-tree stage writes a chain file of its own when it reorders the
# chains. It is looked up when make starts, which for sign-off is after the
# layout is built, because every sign-off step runs in a make of its own.
FINAL_LAYOUT      := $(LAYOUT_DIR)/6_final.odb
FINAL_NETLIST     := $(SCAN_SIM_DIR)/hobby_ilp_final.v
SCAN_CHAINS_FINAL ?= $(firstword $(wildcard $(LAYOUT_DIR)/3_scan_chains.txt) $(LAYOUT_DIR)/scan_chains.txt)

.PHONY: scan-sim scan-sim-final

$(SCAN_SIM_DIR)/hobby_ilp_placed.v: $(SCAN_LAYOUT) scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	LAYOUT=$(SCAN_LAYOUT) SCAN_NETLIST=$@ VT_LIST="$(LAYOUT_VT)" \
	  $(call run_layout,scripts/scan_shift_sim.tcl,$(SCAN_SIM_DIR)/netlist.log)

$(FINAL_NETLIST): $(FINAL_LAYOUT) scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	LAYOUT=$(FINAL_LAYOUT) SCAN_NETLIST=$@ VT_LIST="$(LAYOUT_VT)" \
	  $(call run_layout,scripts/scan_shift_sim.tcl,$(SCAN_SIM_DIR)/netlist_final.log)

# Arguments: netlist, chain file, run name
define scan_shift
	@mkdir -p $(SCAN_SIM_DIR)/lvt $(SCAN_SIM_DIR)/slvt
	@test -n "$(CELL_MODELS)" || { echo "scan-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@for model in $(CELL_MODELS); do \
	  name=$$(basename $$model); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SCAN_SIM_DIR)/lvt/$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(SCAN_SIM_DIR)/slvt/$$(echo $$name | sed 's/_RVT_/_SLVT_/'); \
	done
	@printf '%s\n' $(CELL_MODELS) $(SCAN_SIM_DIR)/lvt/*.v $(SCAN_SIM_DIR)/slvt/*.v $(SCAN_MODELS) $(1) \
	  scripts/scan_shift_sim.sv > $(SCAN_SIM_DIR)/files_$(3).f
	@plusargs=$$(awk '$$2 ~ /^[0-9]+$$/ { count[$$1]++ } \
	  END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' $(2)); \
	log=$(SCAN_SIM_DIR)/scan_shift_$(3).log; \
	if $(call run_gate_simulation,scan_shift_tb,-f $(SCAN_SIM_DIR)/files_$(3).f,$$plusargs +seed=$(SCAN_SEED),$$log); \
	  then status=0; else status=$$?; fi; \
	grep '^scan chain' $$log || tail -20 $$log; \
	if [ $$status -eq 0 ] && [ "$$(grep -c '^scan chain [0-9]* .*: pass' $$log)" -eq 16 ] \
	   && grep -qx 'SCAN PASS' $$log; then \
	  echo "scan-sim: pass ($(1), chains from $(2))"; \
	else \
	  echo "scan-sim: FAIL (exit $$status, $$log)"; exit 1; \
	fi
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),placed)

scan-sim-final: $(FINAL_NETLIST) $(SCAN_CHAINS_FINAL)
	$(call scan_shift,$(FINAL_NETLIST),$(SCAN_CHAINS_FINAL),final)

# ============================================================================
# X check of the netlist
# ============================================================================

# A netlist starts from X, runs both resets for their minimum length with
# every input idle, and must hold every control output known: the
# synthesized one (xcheck) and the final one of scan-sim-final
# (xcheck-final). Cell models are made for each flavour as scan-sim makes
# them.
XCHECK_DIR     := $(BUILD_DIR)/xcheck
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_MODELS  := $(CELL_MODEL_DIR)/empty.v $(wildcard sim/fakeram*.sv)

.PHONY: xcheck xcheck-final

# Arguments: netlist, run name
define xcheck_run
	@mkdir -p $(XCHECK_DIR)/lvt $(XCHECK_DIR)/slvt
	@test -n "$(CELL_MODELS)" || { echo "xcheck: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@for model in $(CELL_MODELS); do \
	  name=$$(basename $$model); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(XCHECK_DIR)/lvt/$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(XCHECK_DIR)/slvt/$$(echo $$name | sed 's/_RVT_/_SLVT_/'); \
	done
	@printf '%s\n' $(CELL_MODELS) $(XCHECK_DIR)/lvt/*.v $(XCHECK_DIR)/slvt/*.v $(XCHECK_MODELS) \
	  $(1) scripts/xcheck.sv > $(XCHECK_DIR)/files_$(2).f
	@log=$(XCHECK_DIR)/xcheck_$(2).log; \
	if $(call run_gate_simulation,xcheck_tb,-f $(XCHECK_DIR)/files_$(2).f,,$$log); \
	  then status=0; else status=$$?; fi; \
	grep '^xcheck:' $$log || tail -20 $$log; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $$log && ! grep -q 'XCHECK FAIL' $$log; then \
	  echo "xcheck: pass ($(1))"; \
	else \
	  echo "xcheck: FAIL (exit $$status, $$log)"; exit 1; \
	fi
endef

xcheck: $(XCHECK_NETLIST)
	$(call xcheck_run,$(XCHECK_NETLIST),synth)

xcheck-final: $(FINAL_NETLIST)
	$(call xcheck_run,$(FINAL_NETLIST),final)

# ============================================================================
# Hold census
# ============================================================================

# Hold buffers by the pins they feed, the clock trees, and the flow's hold
# slack by endpoint against that of the last whole sign-off run
CENSUS_DIR     := $(BUILD_DIR)/census
CENSUS_LAYOUT  ?= $(LAYOUT_DIR)/6_final.odb
CENSUS_SIGNOFF ?= $(BUILD_DIR)/signoff/hobby_ilp/timing

.PHONY: hold-census

hold-census: $(CENSUS_LAYOUT)
	@mkdir -p $(CENSUS_DIR)
	LAYOUT=$(CENSUS_LAYOUT) REPORT_DIR=$(CENSUS_DIR) VT_LIST="$(LAYOUT_VT)" NUM_THREADS=$(NUM_THREADS) \
	  $(call run_layout,scripts/hold_census.tcl,$(CENSUS_DIR)/census.log) > /dev/null
	@cat $(CENSUS_DIR)/hold_buffers.txt
	python3 scripts/hold_correlation.py --flow $(CENSUS_DIR) --signoff $(CENSUS_SIGNOFF) \
	  | tee $(CENSUS_DIR)/correlation.txt

# ============================================================================
# Layout picture
# ============================================================================

# The final layout with its units coloured
LAYOUT_IMAGE ?= doc/images/layout.png

.PHONY: layout-image

layout-image: $(LAYOUT_DIR)/6_final.def
	python3 scripts/layout_image.py --def $(LAYOUT_DIR)/6_final.def --out $(LAYOUT_IMAGE) --width 1000 \
	  --lef $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
	  $(foreach memory,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(memory).lef)

# The ECO's cells in white over the part of the die that holds them
ECO_IMAGE ?= doc/images/eco_1_1.png

.PHONY: eco-image

eco-image:
	python3 scripts/layout_image.py --def $(ECO_DIR)/pnr/6_final.def --out $(ECO_IMAGE) --width 900 \
	  --window 40 0 90 40 --mark '(eco_|u_apb_regs[.]late_crossing)' \
	  --lef $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
	  $(foreach memory,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(memory).lef)

# ============================================================================
# Paths by group
# ============================================================================

# Worst setup paths of the port groups and the memories at SS, timed on the
# parasitics of the last whole sign-off run
PATHS_DIR    := $(BUILD_DIR)/paths
PATHS_LAYOUT ?= $(LAYOUT_DIR)/6_final.def
PATHS_SPEF   ?= $(BUILD_DIR)/signoff/hobby_ilp/parasitics/SS.spef

.PHONY: path-report

path-report: $(PATHS_LAYOUT) $(PATHS_SPEF)
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/func_SS.rpt
	@CORNER=SS MODE=func LAYOUT=$(PATHS_LAYOUT) SPEF=$(PATHS_SPEF) REPORT=$(PATHS_DIR)/func_SS.rpt \
	  openroad -no_init -exit scripts/path_report.tcl > $(PATHS_DIR)/func_SS.log 2>&1; status=$$?; \
	grep '^path_report' $(PATHS_DIR)/func_SS.log || tail -20 $(PATHS_DIR)/func_SS.log; \
	grep '^====' $(PATHS_DIR)/func_SS.rpt; \
	[ $$status -eq 0 ] && grep -q '^path_report: pass' $(PATHS_DIR)/func_SS.log

# ============================================================================
# Timing at another clk_core period
# ============================================================================

# Setup and hold of a layout at every corner and in both modes, on the
# parasitics of a sign-off run, with clk_core at PERIOD_TIMING_PS. Shift
# clocks both ports from the tester, so only func depends on the period.
PERIOD_TIMING_PS     ?= 889
PERIOD_TIMING_LAYOUT ?= $(LAYOUT_DIR)/6_final.def
PERIOD_TIMING_SPEF   ?= $(CHECK_VIEWS_SIGNOFF)/parasitics
PERIOD_TIMING_DIR    := $(BUILD_DIR)/period_timing_$(PERIOD_TIMING_PS)

.PHONY: period-timing

period-timing:
	@mkdir -p $(PERIOD_TIMING_DIR)
	@rm -f $(PERIOD_TIMING_DIR)/summary.txt
	@failed=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    name=$${mode}_$${corner}; \
	    CORNER=$$corner MODE=$$mode CORE_PERIOD_PS=$(PERIOD_TIMING_PS) LAYOUT=$(PERIOD_TIMING_LAYOUT) \
	      SPEF=$(PERIOD_TIMING_SPEF)/$$corner.spef REPORT=$(PERIOD_TIMING_DIR)/$$name.rpt \
	      openroad -no_init -exit scripts/period_timing.tcl > $(PERIOD_TIMING_DIR)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep '^period_timing: ' $(PERIOD_TIMING_DIR)/$$name.log | tail -1); \
	    if [ $$status -ne 0 ] || [ "$${line#period_timing: pass }" = "$$line" ]; then \
	      failed=1; \
	      case "$$line" in \
	        "period_timing: FAIL "*) ;; \
	        *) tail -5 $(PERIOD_TIMING_DIR)/$$name.log; line="period_timing: FAIL $$mode $$corner exit $$status" ;; \
	      esac; \
	    fi; \
	    echo "$$line" | tee -a $(PERIOD_TIMING_DIR)/summary.txt; \
	  done; \
	done; \
	echo "clk_core $(PERIOD_TIMING_PS) ps, $(PERIOD_TIMING_LAYOUT)"; \
	awk 'BEGIN { printf "%-6s %-6s %10s %10s %10s  %s\n", "Mode", "Corner", "Setup", "Hold", "TNS", "Result" } \
	  $$5 == "setup" { printf "%-6s %-6s %10s %10s %10s  %s\n", $$3, $$4, $$6, $$9, $$12, $$2; next } \
	  { printf "%-6s %-6s %10s %10s %10s  %s\n", $$3, $$4, "-", "-", "-", $$2 }' $(PERIOD_TIMING_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# ============================================================================
# Threshold mix, leakage and utilization
# ============================================================================

# Both read the final layout once it stands. vt-mix takes the placement
# before that, and utilization reports the floorplan against its target.
# Sign-off names the final layout for both, so that a missing one fails.
REPORTS_DIR           := $(BUILD_DIR)/reports
VT_MIX_LAYOUT         ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_final.def) $(LAYOUT_DIR)/2_place.def)
VT_MIX_REPORT         ?= $(REPORTS_DIR)/vt_mix.txt
# A release may bound its cell leakage at SS, TT and FF, in uW
LEAKAGE_MOST_UW       ?=
UTILIZATION_FLOORPLAN ?= $(LAYOUT_DIR)/1_floorplan.def
UTILIZATION_FINAL     ?= $(LAYOUT_DIR)/6_final.def

.PHONY: vt-mix utilization

vt-mix: $(VT_MIX_LAYOUT)
	@mkdir -p $(dir $(VT_MIX_REPORT))
	@rm -f $(VT_MIX_REPORT)
	@LAYOUT=$(VT_MIX_LAYOUT) REPORT=$(VT_MIX_REPORT) LEAKAGE_MOST_UW="$(LEAKAGE_MOST_UW)" \
	  openroad -no_init -exit scripts/vt_mix.tcl > $(VT_MIX_REPORT:.txt=.log) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^vt_mix: pass' $(VT_MIX_REPORT:.txt=.log); then \
	  cat $(VT_MIX_REPORT); \
	else \
	  tail -20 $(VT_MIX_REPORT:.txt=.log); echo "vt-mix: FAIL (exit $$status, $(VT_MIX_REPORT:.txt=.log))"; exit 1; \
	fi

utilization: $(UTILIZATION_FLOORPLAN) $(UTILIZATION_FINAL)
	@mkdir -p $(REPORTS_DIR)
	@failed=0; : > $(REPORTS_DIR)/utilization.txt; \
	for item in floorplan:$(UTILIZATION_FLOORPLAN) final:$(UTILIZATION_FINAL); do \
	  stage=$${item%%:*}; log=$(REPORTS_DIR)/utilization_$$stage.log; \
	  STAGE=$$stage LAYOUT=$${item#*:} openroad -no_init -exit scripts/utilization.tcl > $$log 2>&1; status=$$?; \
	  grep '^utilization' $$log >> $(REPORTS_DIR)/utilization.txt || tail -20 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^utilization: pass' $$log; then failed=1; fi; \
	done; \
	cat $(REPORTS_DIR)/utilization.txt; \
	if [ $$failed -ne 0 ]; then echo "utilization: FAIL ($(REPORTS_DIR))"; exit 1; fi

# ============================================================================
# Sign-off
# ============================================================================

# The layout, its views and the final netlist are built first, because the
# faults of the sign-off command damage copies of the netlist. The sign-off
# command then runs once, and the project's own checks after it on the final
# layout and netlist, each leaving one line in the summary. Only SIGNOFF
# PASS counts as a pass.
SIGNOFF_CONFIG := signoff/hobby_ilp.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?=
SIGNOFF_STEPS  := signoff-run pre-recovery-slack recovery-check check-views scan-sim-final xcheck-final layout-check-final vt-mix utilization release-sums
SIGNOFF_VARS   := VT_MIX_LAYOUT=$(LAYOUT_DIR)/6_final.def UTILIZATION_FINAL=$(LAYOUT_DIR)/6_final.def

.PHONY: signoff signoff-run layout-check-final release-sums

signoff: finish views $(FINAL_NETLIST) eco grade grade-b
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/signoff_command.log
	@: > $(REPORTS_DIR)/signoff_summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_VARS) > $(REPORTS_DIR)/$$step.log 2>&1; then \
	    echo "signoff pass $$step" | tee -a $(REPORTS_DIR)/signoff_summary.txt; \
	  else \
	    tail -30 $(REPORTS_DIR)/$$step.log; \
	    echo "signoff FAIL $$step" | tee -a $(REPORTS_DIR)/signoff_summary.txt; \
	  fi; \
	done
	@verdict=$$(grep -h '^SIGNOFF ' $(REPORTS_DIR)/signoff_command.log 2>/dev/null | tail -1); \
	echo "$${verdict:-SIGNOFF verdict missing}" | tee -a $(REPORTS_DIR)/signoff_summary.txt
	@$(MAKE) --no-print-directory eco-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || \
	  echo "signoff FAIL eco" >> $(REPORTS_DIR)/signoff_summary.txt
	@$(MAKE) --no-print-directory grade-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || \
	  echo "signoff FAIL grade" >> $(REPORTS_DIR)/signoff_summary.txt
	@$(MAKE) --no-print-directory grade-b-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || \
	  echo "signoff FAIL grade-b" >> $(REPORTS_DIR)/signoff_summary.txt
	@! grep -q '^signoff FAIL' $(REPORTS_DIR)/signoff_summary.txt

signoff-run:
	@mkdir -p $(REPORTS_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(REPORTS_DIR)/signoff_command.log 2>&1; status=$$?; \
	tail -40 $(REPORTS_DIR)/signoff_command.log; \
	[ $$status -eq 0 ] && tail -n 1 $(REPORTS_DIR)/signoff_command.log | grep -Eq '^SIGNOFF PASS( |$$)'

# Releases 1.0, 1.1, 1.2 and 1.3.1 must rebuild to their released final layouts
# and netlists, whatever a later layout's settings are
RELEASED_SUMS := runs/released.sha256

release-sums:
	@failed=0; \
	while read -r sum path; do \
	  case "$$sum" in ''|'#'*) continue ;; esac; \
	  file=$(BUILD_DIR)/$$path; \
	  if [ ! -f "$$file" ]; then \
	    echo "release-sums: $$path missing"; failed=1; \
	  elif [ "$$(sha256sum < $$file | cut -d' ' -f1)" != "$$sum" ]; then \
	    echo "release-sums: $$path differs from its released sum"; failed=1; \
	  else \
	    echo "release-sums: $$path as released"; \
	  fi; \
	done < $(RELEASED_SUMS); \
	if [ $$failed -ne 0 ]; then echo "release-sums: FAIL"; exit 1; fi; \
	echo "release-sums: pass"

# The floorplan rules and the chain trace on the final layout. A routed
# layout has no layer file, so the placement's is named, and the routed
# wires are held to it.
layout-check-final: $(LAYOUT_DIR)/6_final.def
	LAYOUT=$(LAYOUT_DIR)/6_final.def LAYER_FILE=$(LAYOUT_DIR)/2_place.layers \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# ============================================================================
# ECO of release 1.1
# ============================================================================

# Release 1.1 is a functional ECO on the routed database of 1.0. The RTL,
# model and testbench changes are patches in eco/, applied to a copy of the
# sources. A make of its own then builds the patched synthesis (for names
# and for sign-off's equivalence), the ECO layout from the 1.0 final
# database, its GDS, views and own checks, all under ECO_DIR.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_SOURCE  := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py sim/*.sv))
ECO_CONFIG  := signoff/hobby_ilp_eco.toml
ECO_MAKE     = $(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) BUILD_DIR=$(ECO_DIR) \
               ECO_START=$(FINAL_LAYOUT) SIGNOFF_CONFIG=$(ECO_CONFIG) \
               CHECK_VIEWS_SIGNOFF=$(BUILD_DIR)/signoff/hobby_ilp_eco
ECO_SIGNOFF_STEPS := signoff-run eco-paths check-views scan-sim-final xcheck-final layout-check-final vt-mix utilization

.PHONY: eco-sources eco-model eco-bench eco-mutants eco eco-signoff

eco-sources: $(ECO_DESIGN)

$(ECO_DIR)/sources.sha256: FORCE
	$(call update_stamp,$(ECO_PATCHES) $(ECO_COPIED) $(DESIGN) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model sim $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(DESIGN) $(ECO_SOURCE) > $@.new
	mv $@.new $@

# The patched model's tests, and its cases against the committed ones
eco-model: $(ECO_DESIGN)
	python3 $(ECO_SOURCE)/model/test_model.py
	python3 $(ECO_SOURCE)/model/gen_cases.py
	diff -r tests/cases $(ECO_SOURCE)/tests/cases -x faults -x mutants_1_1 -x README.rst

eco-bench: $(ECO_DESIGN)
	$(ECO_MAKE) bench

# Mutants of the release 1.1 interrupt logic
# Each patch is applied to a fresh copy of the patched sources, which must
# then fail the registers run or a status sweep. The sweep runs at each
# clk_core period of SWEEP_PERIODS against the 5 ns pclk. A mutant that the
# survivors list names must instead pass every run and show its evidence: a
# proof that no output of the register file changes, or a sweep that first
# reads a bit in another read than the design's.
MUTANTS_CASES  := tests/cases/mutants_1_1
MUTANTS_DIR    := $(ECO_DIR)/mutants
MUTANT_PATCHES := $(sort $(wildcard $(MUTANTS_CASES)/*.patch))
SWEEP_PERIODS  ?= 0.889 1.6
MUTANT_RUNS    := test=registers:0.889 $(foreach period,$(SWEEP_PERIODS),test=status_sweep:$(period))

eco-mutants: $(ECO_DESIGN)
	@rm -rf $(MUTANTS_DIR)
	@mkdir -p $(MUTANTS_DIR)
	@failed=0; \
	for patch in design $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(MUTANTS_DIR)/$$name; \
	  cp -r $(ECO_SOURCE) $$copy; \
	  if [ $$name != design ] && ! patch -p1 -s -d $$copy < $$patch; then \
	    echo "eco-mutants $$name: FAIL, the patch does not apply"; failed=1; continue; \
	  fi; \
	  files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
	          $(ECO_DESIGN) | sed "s#$(ECO_SOURCE)/#$$copy/#g"); \
	  caught=""; \
	  for run in $(MUTANT_RUNS); do \
	    plusargs="+$${run%%:*} +period_ns=$${run#*:}"; \
	    log=$$copy/$$(echo $$run | tr ':' '_').log; \
	    if ! $(call run_simulation,$(BENCH_TOP),$$(ls $$copy/sim/*.sv) $$files,$$plusargs,$$log) \
	       || grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	      caught="$$caught $$run"; \
	      grep -m 3 'BENCH FAIL' $$log | cut -c 1-240 | sed "s#^#  $$name $$run: #"; \
	    fi; \
	  done; \
	  listed=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(MUTANTS_CASES)/survivors.txt); \
	  if [ $$name = design ]; then \
	    if [ -n "$$caught" ]; then echo "eco-mutants design: FAIL, the patched design fails$$caught"; failed=1; \
	    else echo "eco-mutants design: pass, every run passes"; fi; \
	  elif [ -n "$$caught" ] && [ -z "$$listed" ]; then \
	    echo "eco-mutants $$name: caught by$$caught"; \
	  elif [ -n "$$caught" ]; then \
	    echo "eco-mutants $$name: FAIL, caught by$$caught but listed as a survivor"; failed=1; \
	  elif [ -z "$$listed" ]; then \
	    echo "eco-mutants $$name: FAIL, survives every run"; failed=1; \
	  elif [ $$listed = proof ]; then \
	    SOURCE=$(ECO_SOURCE) MUTANT=$$copy/rtl/ilp_apb_regs.sv WORK=$$copy/proof \
	      yosys -q -c scripts/mutant_equivalence.tcl > $$copy/proof.log 2>&1; \
	    verdict=$$(grep '^mutant_equivalence:' $$copy/proof.log | sed 's/^mutant_equivalence: [^:]*: //'); \
	    if [ "$$verdict" = equivalent ]; then echo "eco-mutants $$name: survives as listed, proved equivalent"; \
	    else echo "eco-mutants $$name: FAIL, listed as proved but $${verdict:-no verdict} ($$copy/proof.log)"; failed=1; fi; \
	  elif [ $$listed = sweep ]; then \
	    echo "eco-mutants $$name: survives as listed, the sweep first reads a bit elsewhere"; \
	    for period in $(SWEEP_PERIODS); do \
	      python3 scripts/sweep_compare.py $(MUTANTS_DIR)/design/test=status_sweep_$$period.log \
	        $$copy/test=status_sweep_$$period.log > $$copy/sweep_$$period.txt 2>&1 || failed=1; \
	      sed "s#^sweep_compare:#  $$period ns:#" $$copy/sweep_$$period.txt; \
	    done; \
	  else \
	    echo "eco-mutants $$name: FAIL, unknown evidence $$listed"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The 1.0 final database first, then the ECO and everything built from it
eco: finish $(ECO_DESIGN)
	$(ECO_MAKE) synth finish views $(ECO_DIR)/scan_sim/hobby_ilp_final.v

# Worst setup at SS and hold at FF through the ECO's cells, in both modes,
# on sign-off's parasitics of the ECO layout. It is one of the steps that
# eco-signoff runs in the ECO's own make.
ECO_PATHS_DIR  := $(BUILD_DIR)/eco_paths
ECO_PATHS_SPEF := $(CHECK_VIEWS_SIGNOFF)/parasitics

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@failed=0; \
	for item in SS:max FF:min; do \
	  corner=$${item%%:*}; check=$${item#*:}; \
	  for mode in func shift; do \
	    name=$${mode}_$${corner}_$${check}; \
	    CORNER=$$corner MODE=$$mode CHECK=$$check LAYOUT=$(LAYOUT_DIR)/6_final.def \
	      SPEF=$(ECO_PATHS_SPEF)/$$corner.spef REPORT=$(ECO_PATHS_DIR)/$$name.rpt \
	      openroad -no_init -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$$name.log 2>&1 || failed=1; \
	    grep '^eco_paths' $(ECO_PATHS_DIR)/$$name.log || { tail -5 $(ECO_PATHS_DIR)/$$name.log; failed=1; }; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

eco-signoff: eco
	@mkdir -p $(ECO_DIR)/reports
	@: > $(ECO_DIR)/reports/signoff_summary.txt
	@for step in $(ECO_SIGNOFF_STEPS); do \
	  if $(ECO_MAKE) $$step SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > $(ECO_DIR)/reports/$$step.log 2>&1; then \
	    echo "signoff pass eco $$step" | tee -a $(ECO_DIR)/reports/signoff_summary.txt; \
	  else \
	    tail -30 $(ECO_DIR)/reports/$$step.log; \
	    echo "signoff FAIL eco $$step" | tee -a $(ECO_DIR)/reports/signoff_summary.txt; \
	  fi; \
	done
	@verdict=$$(grep -h '^SIGNOFF ' $(ECO_DIR)/reports/signoff_command.log 2>/dev/null | tail -1); \
	echo "eco $${verdict:-SIGNOFF verdict missing}" | tee -a $(ECO_DIR)/reports/signoff_summary.txt
	@! grep -q '^signoff FAIL' $(ECO_DIR)/reports/signoff_summary.txt

# ============================================================================
# Speed grade of 1.25 GHz (release 1.2)
# ============================================================================

# The grade is the release 1.1 sources with the patches in grade/, built at
# an 800 ps clk_core period with SLVT cells free for repair, under GRADE_DIR.
# Its own make takes the period, the flavours, the layout settings and the
# pins of the 1.1 final layout; everything else is the flow of release 1.0.
GRADE_DIR      := $(BUILD_DIR)/g1250
GRADE_SOURCE   := $(GRADE_DIR)/src
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_PATCHES  := $(sort $(wildcard grade/*.patch))
GRADE_CONFIG   := signoff/hobby_ilp_1250.toml
GRADE_SIGNOFF  := $(BUILD_DIR)/signoff/hobby_ilp_1250
GRADE_PINS     := $(ECO_DIR)/pnr/6_final.def
GRADE_MAKE      = $(MAKE) --no-print-directory DESIGN=$(GRADE_DESIGN) BUILD_DIR=$(GRADE_DIR) \
                  CORE_PERIOD_PS=800 BENCH_PERIOD_NS=0.800 LAYOUT_VT="RVT LVT SLVT" \
                  FLOW_SETTINGS=flow/grade_1250.tcl PIN_SOURCE=$(GRADE_PINS) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
                  CHECK_VIEWS_SIGNOFF=$(GRADE_SIGNOFF) RECOVERY_AFTER=$(GRADE_SIGNOFF)/report.json \
                  LEF_REFERENCE=$(ECO_DIR)/views/hobby_ilp.lef
GRADE_SIGNOFF_STEPS := signoff-run pre-recovery-slack recovery-check check-views lef-pins scan-sim-final \
                       xcheck-final layout-check-final vt-mix utilization
GRADE_STEP     ?= synth

.PHONY: grade-sources grade grade-step grade-bench grade-signoff lef-pins

# The grade's abstract must keep the size and pins of the 1.1 abstract
LEF_REFERENCE ?= $(ECO_DIR)/views/hobby_ilp.lef

lef-pins:
	python3 scripts/compare_lef_pins.py $(LEF_REFERENCE) $(VIEWS_DIR)/hobby_ilp.lef

grade-sources: $(GRADE_DESIGN)

$(GRADE_DIR)/sources.sha256: $(ECO_DESIGN) FORCE
	$(call update_stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(ECO_COPIED) $(DESIGN) scripts/eco_design.py scripts/grade_design.py,period=0.800)

$(GRADE_DESIGN): $(GRADE_DIR)/sources.sha256
	rm -rf $(GRADE_SOURCE) $@
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO_SOURCE)/. $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s -d $(GRADE_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(DESIGN) $(GRADE_SOURCE) > $@.sources
	python3 scripts/grade_design.py $@.sources 0.800 > $@.new
	rm $@.sources
	mv $@.new $@

# One target of the grade's make, such as GRADE_STEP=place
grade-step: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(GRADE_STEP)

grade-bench: $(GRADE_DESIGN)
	$(GRADE_MAKE) bench

grade: $(GRADE_DESIGN) eco
	$(GRADE_MAKE) synth finish views $(GRADE_DIR)/scan_sim/hobby_ilp_final.v

# The frozen check compares the grade with the 1.1 final layout, so the ECO
# is built first
grade-signoff: grade eco
	@mkdir -p $(GRADE_DIR)/reports
	@: > $(GRADE_DIR)/reports/signoff_summary.txt
	@for step in $(GRADE_SIGNOFF_STEPS); do \
	  if $(GRADE_MAKE) $$step SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > $(GRADE_DIR)/reports/$$step.log 2>&1; then \
	    echo "signoff pass grade $$step" | tee -a $(GRADE_DIR)/reports/signoff_summary.txt; \
	  else \
	    tail -30 $(GRADE_DIR)/reports/$$step.log; \
	    echo "signoff FAIL grade $$step" | tee -a $(GRADE_DIR)/reports/signoff_summary.txt; \
	  fi; \
	done
	@verdict=$$(grep -h '^SIGNOFF ' $(GRADE_DIR)/reports/signoff_command.log 2>/dev/null | tail -1); \
	echo "grade $${verdict:-SIGNOFF verdict missing}" | tee -a $(GRADE_DIR)/reports/signoff_summary.txt
	@! grep -q '^signoff FAIL' $(GRADE_DIR)/reports/signoff_summary.txt

# ============================================================================
# Second layout of the 1.25 GHz grade (release 1.3)
# ============================================================================

# Release 1.3 lays out the grade's sources again, with 1.2's synthesis,
# floorplan and placement settings and the hold and clock settings of
# flow/grade_1250b.tcl, under GRADE_B_DIR. Its pins are those of the 1.2
# final layout (which are 1.1's), and its abstract and clock arrival are held
# to 1.2's views.
GRADE_B_DIR      := $(BUILD_DIR)/g1250b
GRADE_B_CONFIG   := signoff/hobby_ilp_1250b.toml
GRADE_B_SIGNOFF  := $(BUILD_DIR)/signoff/hobby_ilp_1250b
GRADE_B_PINS     := $(GRADE_DIR)/pnr/6_final.def
GRADE_B_MAKE      = $(MAKE) --no-print-directory DESIGN=$(GRADE_DESIGN) BUILD_DIR=$(GRADE_B_DIR) \
                    CORE_PERIOD_PS=800 BENCH_PERIOD_NS=0.800 LAYOUT_VT="RVT LVT SLVT" \
                    FLOW_SETTINGS=flow/grade_1250b.tcl PIN_SOURCE=$(GRADE_B_PINS) SIGNOFF_CONFIG=$(GRADE_B_CONFIG) \
                    CHECK_VIEWS_SIGNOFF=$(GRADE_B_SIGNOFF) RECOVERY_AFTER=$(GRADE_B_SIGNOFF)/report.json \
                    LEF_REFERENCE=$(GRADE_DIR)/views/hobby_ilp.lef CLOCK_REFERENCE=$(GRADE_DIR)/reports/views_check.txt \
                    LEAKAGE_MOST_UW="$(GRADE_B_LEAKAGE)"
# 1.3 may leak no more than 1.2 after recovery (runs record 014), in uW
GRADE_B_LEAKAGE  := 170.4 18.0 11.4
GRADE_B_SIGNOFF_STEPS := signoff-run signoff-views $(filter-out signoff-run,$(GRADE_SIGNOFF_STEPS)) clock-match period-timing
GRADE_B_STEP     ?= synth

.PHONY: grade-b grade-b-step grade-b-signoff clock-match

# The mean clock arrival at the registers of both clocks, at SS, TT and FF,
# from the views check against that of 1.2's views
CLOCK_REFERENCE ?= $(GRADE_DIR)/reports/views_check.txt

clock-match:
	python3 scripts/compare_clock_arrival.py $(CLOCK_REFERENCE) $(REPORTS_DIR)/views_check.txt

# One target of release 1.3's make, such as GRADE_B_STEP=cts
grade-b-step: $(GRADE_DESIGN)
	$(GRADE_B_MAKE) $(GRADE_B_STEP)

# The floorplan takes its pins from the 1.2 final layout, and lef-pins
# compares with 1.2's abstract, so the grade is built first
grade-b: $(GRADE_DESIGN) grade
	$(GRADE_B_MAKE) synth finish views $(GRADE_B_DIR)/scan_sim/hobby_ilp_final.v

# clock-match reads 1.2's views check, which grade-signoff writes
grade-b-signoff: grade-b
	@mkdir -p $(GRADE_B_DIR)/reports
	@: > $(GRADE_B_DIR)/reports/signoff_summary.txt
	@for step in $(GRADE_B_SIGNOFF_STEPS); do \
	  if $(GRADE_B_MAKE) $$step SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > $(GRADE_B_DIR)/reports/$$step.log 2>&1; then \
	    echo "signoff pass grade-b $$step" | tee -a $(GRADE_B_DIR)/reports/signoff_summary.txt; \
	  else \
	    tail -30 $(GRADE_B_DIR)/reports/$$step.log; \
	    echo "signoff FAIL grade-b $$step" | tee -a $(GRADE_B_DIR)/reports/signoff_summary.txt; \
	  fi; \
	done
	@verdict=$$(grep -h '^SIGNOFF ' $(GRADE_B_DIR)/reports/signoff_command.log 2>/dev/null | tail -1); \
	echo "grade-b $${verdict:-SIGNOFF verdict missing}" | tee -a $(GRADE_B_DIR)/reports/signoff_summary.txt
	@! grep -q '^signoff FAIL' $(GRADE_B_DIR)/reports/signoff_summary.txt

# ============================================================================
# Release
# ============================================================================

# The release run starts from a checkout without changes and an empty build
# folder, and runs sign-off with the release bars: nothing may be open and
# every fault entry runs.
.PHONY: release

release:
	@if [ -n "$$(git status --porcelain)" ]; then \
	  git status --short; echo "release: FAIL, the checkout has changes"; exit 1; \
	fi
	rm -rf $(BUILD_DIR)/*
	@mkdir -p $(REPORTS_DIR)
	@git rev-parse HEAD > $(REPORTS_DIR)/release_commit.txt
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
	@echo "release: commit $$(cat $(REPORTS_DIR)/release_commit.txt)"

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs even when an earlier one failed, and leaves one line in the
# summary. The flow is taken through placement on every landing.
CI_DIR   := $(BUILD_DIR)/ci
CI_STEPS := model function synth equivalence floorplan place layout-check equivalence-place early eco-model eco-function eco-mutants grade-function

ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/summary.txt
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "ci pass $$step" | tee -a $(CI_DIR)/summary.txt; \
	  else \
	    tail -40 $(CI_DIR)/$$step.log; \
	    echo "ci FAIL $$step" | tee -a $(CI_DIR)/summary.txt; \
	  fi; \
	done
	@! grep -q '^ci FAIL' $(CI_DIR)/summary.txt

# The committed cases must equal what their generator writes now
ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

ci-function:
	signoff run signoff/hobby_ilp.toml --only $(CI_FUNCTION_CHECKS) -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/function

# Release 1.1: the patched model and cases, and the function checks of the
# patched RTL and testbench
ci-eco-model: eco-model

ci-eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/eco_function

ci-eco-mutants: eco-mutants

# The 1.25 GHz grade: the function checks of its patched RTL at 800 ps
ci-grade-function: grade-sources
	signoff run $(GRADE_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/grade_function

ci-synth: synth

ci-equivalence: equivalence

ci-floorplan: floorplan

ci-place: place

ci-equivalence-place: equivalence-place

ci-layout-check: place
	openroad -no_init -exit scripts/check_floorplan.tcl
	LAYOUT=$(LAYOUT_DIR)/2_place.def VT_LIST="$(LAYOUT_VT)" openroad -no_init -exit scripts/check_flow.tcl

ci-early: place
	signoff run signoff/hobby_ilp.toml --early $(LAYOUT_DIR)/2_place.def -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/early

# ============================================================================
# Targets
# ============================================================================

.PHONY: help

help:
	@printf '%s\n' \
	  'Checks and releases' \
	  '  ci                  function checks, synthesis, equivalence and placement, as CI runs them' \
	  '  signoff             all four releases to GDS and views, each signed off with the own checks' \
	  '  release             signoff from an empty build/ on a clean checkout, with the release bars' \
	  '  release-sums        rebuilt final DEFs and netlists against runs/released.sha256' \
	  '' \
	  'Release 1.0, under build/' \
	  '  synth equivalence   synthesis, and its netlist proved equal to the RTL' \
	  '  floorplan place cts route recover finish' \
	  '                      layout stages, each saving its database' \
	  '  views               GDS, abstract, Liberty views, netlist, SPEF and SDC' \
	  '  bench               testbench runs on the RTL' \
	  '  bench-columns       workload run at COLUMNS=N search columns' \
	  '  scan-sim xcheck     scan shift and four-state reset runs on the placed and synthesized netlists' \
	  '  hold-census         hold buffers by cause, flow hold slack against sign-off' \
	  '  path-report         worst path of each port group and memory side on sign-off parasitics' \
	  '  period-timing       setup and hold at PERIOD_TIMING_PS (889) in both modes at every corner' \
	  '  layout-image        final layout with its units coloured (LAYOUT_IMAGE)' \
	  '' \
	  'Release 1.1, under build/eco/' \
	  '  eco                 1.0, then the patches of eco/ and the ECO stage on the 1.0 database' \
	  '  eco-bench eco-model patched testbench and model' \
	  '  eco-mutants         hand-made mutants of the 1.1 interrupt logic' \
	  '  eco-signoff         sign-off and own checks of 1.1' \
	  '' \
	  'Release 1.2, under build/g1250/' \
	  '  grade               1.1 sources with grade/rtl.patch, laid out at 800 ps with the 1.1 pins' \
	  '  grade-step          one target of the grade (GRADE_STEP=T)' \
	  '  grade-signoff       sign-off and own checks of 1.2' \
	  '' \
	  'Release 1.3.1, under build/g1250b/' \
	  '  grade-b             the grade with flow/grade_1250b.tcl and the 1.2 pins' \
	  '  grade-b-step        one target of 1.3.1 (GRADE_B_STEP=T)' \
	  '  signoff-views       sign-off SPEF as the hand-off SPEF, Liberty views timed on it' \
	  '  grade-b-signoff     sign-off and own checks of 1.3.1'

# ============================================================================
# Cleaning
# ============================================================================

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BENCH_DIR) $(LAYOUT_DIR) $(VIEWS_DIR)

FORCE:
