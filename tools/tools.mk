# ============================================================================
# tools.mk : tool commands and flags for the top-level Makefile
# ============================================================================

TOOLS_DIR := tools

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================

GATESYN         := gatesyn
SYNTH_SCRIPT    := $(TOOLS_DIR)/synth.tcl
SYNTH_TOOL_TAG   = $(shell $(GATESYN) --version)

# Arguments: output folder, threads, SAD_COLUMNS, SDC, RTL files
define run_synthesis
	$(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT) \
	  $(1) $(NUM_THREADS) $(SAD_COLUMNS) $(SDC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# ============================================================================
# Equivalence (eqcheck)
# ============================================================================

EQCHECK         := eqcheck
EQUIV_TOOL_TAG   = $(shell $(EQCHECK) --version)
EQUIV_PREPARE   := $(TOOLS_DIR)/eqcheck_prepare.sh
EQCHECK_WALL_S  := 3600

# Arguments: working folder (no symbolic link in its path), netlist, stages
define run_equivalence
	$(EQUIV_PREPARE) $(1) $(2) $(3) $(NUM_THREADS) $(EQCHECK_WALL_S) $(SAD_COLUMNS) $(RTL_FILES)
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# ============================================================================
# Place and route (laypnr)
# ============================================================================

LAYPNR          := laypnr
LAYOUT_TOOL_TAG  = $(shell $(LAYPNR) --version)

# The layout scripts source LAYOUT_HOOKS for laypnr's own options.
# Arguments: script, log file
define run_layout
	LAYOUT_HOOKS=$(TOOLS_DIR)/layout_hooks.tcl $(LAYPNR) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(2) $(1)
endef

# ============================================================================
# Simulation (Poppy)
# ============================================================================

POPPY           := poppy
SIM_TOOL_TAG     = $(shell $(POPPY) --version)

# Arguments: top, files, plusargs, log file
define run_simulation
	$(POPPY) sim --threads 1 --top $(1) $(2) $(3) > $(4) 2>&1
endef

# The simulator sets parameters of its top modules only, so a parameter of
# the design is set through a second top that passes it down.
# Arguments: tops, parameter of a top (NAME=VALUE), files, plusargs, log file
define run_simulation_with_parameter
	$(POPPY) sim --threads 1 $(foreach top,$(1),--top $(top)) -G $(2) $(3) $(4) > $(5) 2>&1
endef

# Netlist runs take the cell models without their specify blocks.
# Arguments: top, files, plusargs, log file
define run_gate_simulation
	$(POPPY) sim --threads 1 -nospecify --timescale 1ns/1ps --top $(1) $(2) $(3) > $(4) 2>&1
endef
