# Tool commands

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600
SIM_THREADS ?= 2

# Synthesis: $(1) log
define synthesize
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(1) 2>&1
endef

# Steps of the layout program that have no OpenROAD command, sourced by the flow's stages
export ROUTED_REPAIR_HOOK := $(abspath tools/routed_repair.tcl)

# Limits of the layout program's tree builder (ps): without them it left the SRAM clock pins from 3 ps after
# to 49 ps before the register mean, with them 12 to 35 ps before in the routed runs
export CLOCK_TREE_OPTIONS := -max_skew 50 -max_slew 60

# Layout stage: $(1) script, $(2) log
define layout
	laypnr -threads $(LAYOUT_THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1
endef

# Equivalence reference from the RTL, without the scan outputs: $(1) output, $(2) log
define equivalence_reference
	gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(1) $(RTL_FILES) > $(2) 2>&1
endef

# Equivalence job: $(1) job file. Scan enable is held off, and the scan outputs are off both sides.
# The control rule is off because there are two clocks; glitches and crossings are left to sign-off.
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, ring_clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [$(TAP_MASTER)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)
endef

# Equivalence proof, run in its own folder: $(1) folder, $(2) job file, $(3) log
define equivalence
	cd $(1) && eqcheck --config $(2) > $(3) 2>&1
endef

# Four-state simulation, compiled and run at once: $(1) file list, $(2) top, $(3) plusargs, $(4) log
define four_state
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	    -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# Four-state netlist simulation with the cell models' specify blocks off: $(1) file list, $(2) top, $(3) log
define four_state_netlist
	$(call four_state_netlist_plusargs,$(1),$(2),,$(3))
endef

# The same with plusargs of the bench: $(1) file list, $(2) top, $(3) plusargs, $(4) log
define four_state_netlist_plusargs
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify \
	    -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# Unit tests (tests/unit): each runner adds --top, --seed, -G parameters, the sources and the plusargs.
# Two states from a random start drawn from the seed; four states for the reset test.
export UNIT_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ps/1ps \
    --two-state=random
export UNIT_SIM_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ps/1ps

# Every tool that the flow calls must be installed
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# ECO checks (eco/Makefile)

# Synthesis of one module, or of the whole block, from a patched copy of the RTL with the settings of
# synth.tcl: $(1) folder, $(2) top module, $(3) sources, $(4) constraints
define synthesize_unit
	@mkdir -p $(1)
	SYNTH_DIR=$(abspath $(1)) TOP=$(2) RTL_FILES="$(abspath $(3))" SDC_FILE=$(abspath $(4)) \
	    gatesyn --run-record $(abspath $(1))/run.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# Proofs of mutated units (tests/mutants), on the LVT cells alone, which every unit under proof maps to
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 900
MUTANT_LIBS = $(foreach lib,$(SS_LIBS),$(if $(findstring _LVT_SS_,$(lib)),$(lib)))

# Reference of a unit: $(1) top, $(2) output, $(3) log, $(4) sources
define unit_reference
	gatesyn ref --top $(1) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) -o $(2) $(4) > $(3) 2>&1
endef

# Netlist of a unit, with the stages that guide its proof: $(1) top, $(2) netlist, $(3) stages, $(4) log, $(5) sources
define unit_netlist
	gatesyn --top $(1) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --threads $(MUTANT_THREADS) --same-polarity \
	    --stages $(3) -o $(2) $(5) > $(4) 2>&1
endef

# Proof job of a unit against a netlist, both in in/: $(1) job file, $(2) top, $(3) clock, $(4) reset port.
# With a reset port, both sides start from 4 ticks of reset. Without one, the pipeline is compared once
# 4 ticks have filled it.
define unit_equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(MUTANT_LIBS)))]"; \
	  $(if $(4),echo "mode: reset"; echo "reset: {$(4): 0}"; echo "reset_cycles: 4";,echo "mode: settled";) \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; } > $(1)
endef

# Proof that must find a difference (exit 1). Equal, no answer or a refused input fails: $(1) folder, $(2) job, $(3) log
define equivalence_differs
	cd $(1) && { eqcheck --config $(2) > $(3) 2>&1; status=$$?; \
	    [ $$status -eq 1 ] || { echo "equivalence: $(1) ended with exit $$status, not 1 (different)"; exit 1; }; }
endef

# Sequential equivalence job, both designs compared from a reset of both domains with no register paired:
# $(1) job file. It serves where registers are removed or retimed. Scan is held off in both designs. The reset
# is held for 32 ticks, the specification's shortest core reset (4 ring cycles, 32 core cycles at 1.25 ns).
# Registers that no reset sets (the product stage, the crossing's hold registers) take values chosen after the
# reset, since the proof found no relation for them with their power-up values held.
define equivalence_job_reset
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "registers: free"; \
	  echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 32"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, ring_clk]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [$(TAP_MASTER)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)
endef

# Sequential proof job of one unit from its reset, no register paired: $(1) job file, $(2) top, $(3) clock,
# $(4) reset map, $(5) reset ticks, $(6) constants map. Registers that no reset sets take values chosen after
# the reset, as in the block's job. The unit's libraries are those of the mutant proofs.
define unit_equivalence_job_reset
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(MUTANT_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "registers: free"; \
	  echo "reset: $(4)"; \
	  echo "reset_cycles: $(5)"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  echo "constants: $(6)"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)
endef
