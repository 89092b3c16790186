# ECO A, ECO B and ECO C on copies of the frozen RTL
#
# Run from the repository root: make -f eco/Makefile [ECO_DIR=folder] [target]

SYNTH_THREADS := 4
SIM_THREADS := 2
include Makefile
include eco/unit.mk

.DEFAULT_GOAL := eco
ECO_DIR ?= $(BUILD)/eco
UNIT_SDC := eco/unit.sdc
ECO_MODELS := $(sort $(wildcard models/*.sv)) tests/xcheck/icg_model.sv
ECO_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(TOP) eco/lint.vlt

# Bench runs that each patch leaves as they were, as test:seed. ECO A changes the directed, scales and
# ring_reset sets (overflows), and ECO B also the workload, mixed and counters sets (continue markers).
ECO_BENCH_A ?= workload:1 mixed:5 registers:6 core_reset:7 counters:10
ECO_BENCH_B ?= registers:6 core_reset:7
ECO_BENCH_C ?= registers:6 core_reset:7

# Changed modules, each synthesized alone: module:instance in the block
ECO_A_UNITS := wge_flush:u_flush wge_regs:u_regs
ECO_A_LANES := wge_fix2fp:u_fix2fp wge_fp32_add:u_add
ECO_B_UNITS := wge_gather:u_gather wge_regs:u_regs

module_of = $(firstword $(subst :, ,$(1)))
netlist = $(ECO_DIR)/units/$(1)/$(call module_of,$(2))/$(call module_of,$(2)).v
unit_pairs = $(foreach unit,$(3),$(call module_of,$(unit)) $(lastword $(subst :, ,$(unit))) \
    $(call netlist,$(1),$(unit)) $(call netlist,$(2),$(unit)))

.PHONY: eco eco-copy eco-lint eco-bench eco-estimate eco-synth

eco: eco-lint eco-bench eco-estimate eco-synth

# Copy the RTL and apply each patch: ECO A on the base, ECO B on the ECO A copy, ECO C on the ECO B copy
eco-copy: $(ECO_DIR)/c/rtl.stamp

$(ECO_DIR)/base/rtl.stamp: $(RTL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	@touch $@

$(ECO_DIR)/a/rtl.stamp: $(ECO_DIR)/base/rtl.stamp eco/a/rtl.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_DIR)/base/rtl $(@D)/
	patch -p1 -d $(@D) < eco/a/rtl.patch
	@touch $@

$(ECO_DIR)/b/rtl.stamp: $(ECO_DIR)/a/rtl.stamp eco/b/rtl.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_DIR)/a/rtl $(@D)/
	patch -p1 -d $(@D) < eco/b/rtl.patch
	@touch $@

$(ECO_DIR)/c/rtl.stamp: $(ECO_DIR)/b/rtl.stamp eco/c/rtl.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_DIR)/b/rtl $(@D)/
	patch -p1 -d $(@D) < eco/c/rtl.patch
	@touch $@

# Lint each copy
eco-lint: eco-copy
	@for copy in base a b c; do \
	    echo "eco lint: $$copy, log in $(ECO_DIR)/$$copy/lint.log"; \
	    $(ECO_LINT) $(ECO_DIR)/$$copy/rtl/*.sv $(ECO_MODELS) > $(ECO_DIR)/$$copy/lint.log 2>&1 || \
	        { cat $(ECO_DIR)/$$copy/lint.log; echo "eco lint: $$copy FAIL"; exit 1; }; \
	    echo "eco lint: $$copy clean"; \
	done

# Short runs of the top-level testbench on each patched copy, in the simulator
eco-bench: eco-copy
	@status=0; \
	for copy in a b c; do \
	    printf '%s\n' $(abspath $(ECO_MODELS) tb/wge_tb.sv) $(ECO_DIR)/$$copy/rtl/*.sv > $(ECO_DIR)/$$copy/bench.f; \
	    case $$copy in a) runs="$(ECO_BENCH_A)";; b) runs="$(ECO_BENCH_B)";; *) runs="$(ECO_BENCH_C)";; esac; \
	    for run in $$runs; do \
	        test=$${run%%:*}; seed=$${run##*:}; log=$(ECO_DIR)/$$copy/bench_$${test}_$$seed.log; \
	        echo "eco bench: $$copy +test=$$test +seed=$$seed, log in $$log"; \
	        $(call four_state,$(ECO_DIR)/$$copy/bench.f,wge_tb,+test=$$test +seed=$$seed,$$log); \
	        if grep -q "^BENCH PASS" $$log; then grep "^BENCH" $$log; \
	        else grep -m 3 "BENCH\|rror" $$log; echo "eco bench: $$copy $$test FAIL"; status=1; fi; \
	    done; \
	done; \
	exit $$status

# Each changed module alone, in the copy before and after its ECO
define unit_synthesis
$(call netlist,$(1),$(2)): $(ECO_DIR)/$(1)/rtl.stamp $(UNIT_SDC) tools/synth.tcl
	@echo "eco estimate: $(call module_of,$(2)) of copy $(1), log in $$(@D)/synth.log"
	@rm -rf $$(@D)/stages
	$$(call synthesize_unit,$$(@D),$(call module_of,$(2)),$(ECO_DIR)/$(1)/rtl/*.sv,$(UNIT_SDC)) || \
	    { tail -20 $$(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $$(@D)/synth.log
endef
$(foreach copy,base a,$(foreach unit,$(ECO_A_UNITS) $(ECO_A_LANES),$(eval $(call unit_synthesis,$(copy),$(unit)))))
$(foreach unit,$(filter-out $(ECO_A_UNITS),$(ECO_B_UNITS)),$(eval $(call unit_synthesis,a,$(unit))))
$(foreach unit,$(ECO_B_UNITS),$(eval $(call unit_synthesis,b,$(unit))))

# Cell count by type of each ECO: the changed modules, base against patched
eco-estimate: $(ECO_DIR)/cells_a.md $(ECO_DIR)/cells_a_lanes.md $(ECO_DIR)/cells_b.md

$(ECO_DIR)/cells_a.md: $(foreach unit,$(ECO_A_UNITS),$(call netlist,base,$(unit)) $(call netlist,a,$(unit))) eco/cell_diff.py
	$(PYTHON) eco/cell_diff.py --title "ECO A" $(foreach unit,$(call unit_pairs,base,a,$(ECO_A_UNITS)),$(if $(filter wge_%,$(unit)),--unit) $(unit)) > $@.new
	@mv $@.new $@
	@cat $@

$(ECO_DIR)/cells_a_lanes.md: $(foreach unit,$(ECO_A_LANES),$(call netlist,base,$(unit)) $(call netlist,a,$(unit))) eco/cell_diff.py
	$(PYTHON) eco/cell_diff.py --title "ECO A, one lane" $(foreach unit,$(call unit_pairs,base,a,$(ECO_A_LANES)),$(if $(filter wge_%,$(unit)),--unit) $(unit)) > $@.new
	@mv $@.new $@
	@cat $@

$(ECO_DIR)/cells_b.md: $(foreach unit,$(ECO_B_UNITS),$(call netlist,a,$(unit)) $(call netlist,b,$(unit))) eco/cell_diff.py
	$(PYTHON) eco/cell_diff.py --title "ECO B" $(foreach unit,$(call unit_pairs,a,b,$(ECO_B_UNITS)),$(if $(filter wge_%,$(unit)),--unit) $(unit)) > $@.new
	@mv $@.new $@
	@cat $@

# The whole block from each patched copy, with the block's constraints
eco-synth: $(ECO_DIR)/synth/a/$(TOP).v $(ECO_DIR)/synth/b/$(TOP).v $(ECO_DIR)/synth/c/$(TOP).v

$(ECO_DIR)/synth/%/$(TOP).v: $(ECO_DIR)/%/rtl.stamp $(FUNC_SDC) tools/synth.tcl
	@echo "eco synthesis: block from copy $*, log in $(@D)/synth.log"
	@rm -rf $(@D)/stages
	$(call synthesize_unit,$(@D),$(TOP),$(ECO_DIR)/$*/rtl/*.sv,$(FUNC_SDC)) || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $(@D)/results.rpt

# Reference model and testbench of each ECO. A tree for each ECO holds the SRAM models, the model, the bench
# and the case files, with the model and bench patches applied in turn, and the vectors that its generator
# writes. Each ECO's design.json names the files of its tree in the default ECO_DIR, so that its
# sign-off runs from the project's root after eco-model. The targets below read the tree from ECO_DIR instead.
ECO_TREE_DIR := $(abspath $(ECO_DIR))/tree
ECO_TREE_SOURCES := $(sort $(wildcard models/*.sv)) model/wge_model.py model/gen_vectors.py model/test_model.py \
    tb/wge_tb.sv $(sort $(wildcard tests/cases/*.json))
ECO_DESIGN_DIR := build/eco
ECO_ICG_MODEL := $(abspath tests/xcheck/icg_model.sv)
ECO_VERILATOR_THREADS := 4
ECO_RUN_LIMIT := 12
ECO_TIME_LIMIT_S := 40

# Base runs that an ECO's design.json leaves out for its own, run in the simulator only
ECO_BENCH_EXTRA ?= directed:3 mixed:9

# List the runs of a design.json as test:seed
eco_runs = $(shell $(PYTHON) -c "import json; print(' '.join(run.split()[0].replace('+test=', '') + ':' + \
    run.split()[1].replace('+seed=', '') for run in json.load(open('$(1)'))['bench']['plusargs']))")

.PHONY: eco-model eco-testbench eco-verilator eco-bad-input eco-verify

$(ECO_TREE_DIR)/a/tree.stamp: $(ECO_DIR)/a/rtl.stamp $(ECO_TREE_SOURCES) eco/a/model.patch eco/a/tb.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@tar -cf - $(ECO_TREE_SOURCES) | tar -xf - -C $(@D)
	patch -p1 -d $(@D) < eco/a/model.patch
	patch -p1 -d $(@D) < eco/a/tb.patch
	@touch $@

$(ECO_TREE_DIR)/b/tree.stamp: $(ECO_TREE_DIR)/a/tree.stamp $(ECO_DIR)/b/rtl.stamp eco/b/model.patch eco/b/tb.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@tar -cf - -C $(ECO_TREE_DIR)/a models model/wge_model.py model/gen_vectors.py model/test_model.py \
	    tb/wge_tb.sv tests | tar -xf - -C $(@D)
	patch -p1 -d $(@D) < eco/b/model.patch
	patch -p1 -d $(@D) < eco/b/tb.patch
	@touch $@

$(ECO_TREE_DIR)/c/tree.stamp: $(ECO_TREE_DIR)/b/tree.stamp $(ECO_DIR)/c/rtl.stamp eco/c/model.patch eco/c/tb.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@tar -cf - -C $(ECO_TREE_DIR)/b models model/wge_model.py model/gen_vectors.py model/test_model.py \
	    tb/wge_tb.sv tests | tar -xf - -C $(@D)
	patch -p1 -d $(@D) < eco/c/model.patch
	patch -p1 -d $(@D) < eco/c/tb.patch
	@touch $@

# Run the model self-test and write the vectors of each tree
eco-model: $(ECO_TREE_DIR)/a/vectors.stamp $(ECO_TREE_DIR)/b/vectors.stamp $(ECO_TREE_DIR)/c/vectors.stamp

$(ECO_TREE_DIR)/%/vectors.stamp: $(ECO_TREE_DIR)/%/tree.stamp
	@echo "eco model: self-test of copy $*, log in $(@D)/model_test.log"
	@cd $(@D) && $(PYTHON) model/test_model.py > model_test.log 2>&1 || \
	    { tail -20 model_test.log; echo "eco model: copy $* FAIL"; exit 1; }
	@tail -2 $(@D)/model_test.log
	@echo "eco model: vectors of copy $*, log in $(@D)/vectors.log"
	@rm -rf $(@D)/tb/vectors
	@cd $(@D) && $(PYTHON) model/gen_vectors.py > vectors.log 2>&1 || \
	    { tail -5 vectors.log; echo "eco model: copy $* FAIL"; exit 1; }
	@echo "eco model: copy $* has $$(grep -c '^set ' $(@D)/vectors.log) vector sets"
	@printf '%s\n' $(@D)/models/*.sv $(ECO_ICG_MODEL) $(abspath $(ECO_DIR))/$*/rtl/*.sv $(@D)/tb/wge_tb.sv \
	    > $(@D)/bench.f
	@touch $@

# Bench runs of a tree in the simulator: $(1) copy, $(2) runs as test:seed, $(3) log folder.
# The last line of a log must be BENCH PASS.
define eco_simulate
	@mkdir -p $(3)
	@status=0; \
	for run in $(2); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(3)/$${test}_$$seed.log; \
	    start=$$(date +%s%N); \
	    $(call four_state,$(ECO_TREE_DIR)/$(1)/bench.f,wge_tb,+test=$$test +seed=$$seed \
	        +vectors=$(ECO_TREE_DIR)/$(1)/tb/vectors,$$log); \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "eco testbench: $(1) +test=$$test +seed=$$seed PASS ($$took ms), log in $$log"; \
	    else \
	        echo "eco testbench: $(1) +test=$$test +seed=$$seed FAIL ($$took ms), log in $$log"; \
	        grep -m 3 "^ERROR\|^BENCH\|rror" $$log; status=1; \
	    fi; \
	done; \
	exit $$status
endef

# Run the ECO bench in the simulator: the runs of each ECO's design.json and the base runs that it leaves out
eco-testbench: eco-model
	$(call eco_simulate,a,$(call eco_runs,eco/a/design.json) $(ECO_BENCH_EXTRA),$(ECO_TREE_DIR)/a/runs)
	$(call eco_simulate,b,$(call eco_runs,eco/b/design.json) $(ECO_BENCH_EXTRA),$(ECO_TREE_DIR)/b/runs)
	$(call eco_simulate,c,$(call eco_runs,eco/c/design.json) $(ECO_BENCH_EXTRA),$(ECO_TREE_DIR)/c/runs)

# Build and run the ECO bench in Verilator, as sign-off runs it: each plusargs entry of the ECO's design.json
# from the project's root, with +period_ns of the first clock last. A run passes when its last line, after
# Verilator's report, is BENCH PASS. At most 12 runs, and under 40 s together. The design.json's paths in the
# default ECO_DIR are read in ECO_DIR, and each must exist.
$(ECO_TREE_DIR)/%/verilator/wge_tb: $(ECO_TREE_DIR)/%/vectors.stamp
	@echo "eco verilator: building the bench of copy $*, log in $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --timescale 1ns/1ps --top-module wge_tb -Wno-fatal -j $(ECO_VERILATOR_THREADS) \
	    --Mdir $(@D) -o wge_tb -f $(ECO_TREE_DIR)/$*/bench.f > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

define eco_verilate
	@$(PYTHON) -c "import json, os, sys; \
	    text = open('eco/$(1)/design.json').read().replace('$(ECO_DESIGN_DIR)/', '$(abspath $(ECO_DIR))/'); \
	    design = json.loads(text); \
	    paths = design['files'] + design['bench']['files'] + design['bench']['data'] + [design['model']]; \
	    missing = [path for path in paths if not os.path.exists(path)]; \
	    missing and sys.exit('eco verilator: $(1) design.json names missing files: ' + ' '.join(missing)); \
	    [print(run, '+period_ns=%g' % design['clocks'][0]['period_ns']) for run in design['bench']['plusargs']]" \
	    > $(ECO_TREE_DIR)/$(1)/verilator/runs.txt
	@status=0; count=0; total=0; \
	while read -r args; do \
	    count=$$((count + 1)); log=$(ECO_TREE_DIR)/$(1)/verilator/run_$$count.log; \
	    start=$$(date +%s%N); \
	    $(ECO_TREE_DIR)/$(1)/verilator/wge_tb $$args > $$log 2>&1; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	    last=$$(grep -v "^- \|^$$" $$log | tail -1); \
	    name=$$(echo $$args | cut -d' ' -f1,2); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	        echo "eco verilator: $(1) $$name PASS ($$took ms)"; \
	    else \
	        echo "eco verilator: $(1) $$name FAIL ($$took ms), log in $$log: $$last"; status=1; \
	    fi; \
	done < $(ECO_TREE_DIR)/$(1)/verilator/runs.txt; \
	echo "eco verilator: $(1) $$count runs in $$total ms together"; \
	[ $$count -le $(ECO_RUN_LIMIT) ] || \
	    { echo "eco verilator: $(1) has $$count runs, more than $(ECO_RUN_LIMIT)"; status=1; }; \
	[ $$total -lt $$(($(ECO_TIME_LIMIT_S) * 1000)) ] || \
	    { echo "eco verilator: $(1) runs take $(ECO_TIME_LIMIT_S) s or more"; status=1; }; \
	exit $$status
endef

eco-verilator: $(ECO_TREE_DIR)/a/verilator/wge_tb $(ECO_TREE_DIR)/b/verilator/wge_tb $(ECO_TREE_DIR)/c/verilator/wge_tb
	$(call eco_verilate,a)
	$(call eco_verilate,b)
	$(call eco_verilate,c)

# A bench run that must fail: $(1) name, $(2) copy whose bench runs, $(3) RTL folder, $(4) plusargs, $(5) text that
# the failure must hold
define eco_must_fail
	@printf '%s\n' $(ECO_TREE_DIR)/$(2)/models/*.sv $(ECO_ICG_MODEL) $(abspath $(3))/*.sv \
	    $(ECO_TREE_DIR)/$(2)/tb/wge_tb.sv > $(ECO_TREE_DIR)/$(2)/$(1).f
	@echo "eco bad input: $(1), log in $(ECO_TREE_DIR)/$(2)/$(1).log"
	@$(call four_state,$(ECO_TREE_DIR)/$(2)/$(1).f,wge_tb,$(4) +vectors=$(ECO_TREE_DIR)/$(2)/tb/vectors,\
	    $(ECO_TREE_DIR)/$(2)/$(1).log); true
	@grep -m 2 "^ERROR" $(ECO_TREE_DIR)/$(2)/$(1).log; tail -1 $(ECO_TREE_DIR)/$(2)/$(1).log
	@tail -1 $(ECO_TREE_DIR)/$(2)/$(1).log | grep -q "^BENCH FAIL" && grep -q "$(5)" $(ECO_TREE_DIR)/$(2)/$(1).log || \
	    { echo "eco bad input: $(1) did not fail as it must"; exit 1; }
endef

# Run the bad inputs. The ECO A bench on the base RTL must fail the saturation cases, the ECO B bench
# on the ECO A RTL the continue cases, first the split run of offset 9 in the directed set, and the ECO C
# bench on the ECO B RTL the busy count of the empty-run sets, because every empty run drains there
eco-bad-input: eco-model $(ECO_DIR)/base/rtl.stamp
	$(call eco_must_fail,a_bench_on_base,a,$(ECO_DIR)/base/rtl,+test=overflow +seed=3,want 7f7fffff)
	$(call eco_must_fail,b_bench_on_a,b,$(ECO_DIR)/a/rtl,+test=continue +seed=2,offset 9 column .*: got)
	$(call eco_must_fail,c_bench_on_b,c,$(ECO_DIR)/b/rtl,+test=empty_runs +seed=2,an empty run drains)

eco-verify: eco-model eco-testbench eco-verilator eco-bad-input eco-unit
	@echo "ECO VERIFY PASS: model self-tests, vectors, every bench run of the three copies in the simulator and" \
	    "in Verilator, and the three bad inputs fail"
