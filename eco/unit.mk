# Unit tests of each ECO copy

# eco/Makefile includes this file before it sets ECO_DIR, and the rule targets below need it at once
ECO_DIR ?= $(BUILD)/eco
ECO_UNIT_DIR = $(abspath $(ECO_DIR))/unit
ECO_UNIT_SOURCES := $(sort $(wildcard tests/unit/*.py tests/unit/*.sv tests/unit/*.vlt)) $(sort $(wildcard models/*.sv))

# Tests that each runner must report, lint included for the arithmetic. The ECO C unit patch adds the
# gather reset test to the control tests.
ECO_UNIT_ARITH_TESTS := 6
ECO_UNIT_CTRL_TESTS := 3
ECO_UNIT_CTRL_TESTS_c := 4

# Patches of each copy's tests, applied in turn
ECO_UNIT_PATCHES_base :=
ECO_UNIT_PATCHES_a := eco/a/unit.patch
ECO_UNIT_PATCHES_b := $(ECO_UNIT_PATCHES_a) eco/b/unit.patch
ECO_UNIT_PATCHES_c := $(ECO_UNIT_PATCHES_b) eco/c/unit.patch

.PHONY: eco-unit eco-unit-copies eco-unit-bad-input

# Copy tests/unit and the SRAM models into a tree of each copy, whose runners find the models beside them
define eco_unit_tree
$(ECO_UNIT_DIR)/$(1)/tree.stamp: $(ECO_UNIT_SOURCES) $(ECO_UNIT_PATCHES_$(1))
	@rm -rf $$(@D)/tree && mkdir -p $$(@D)/tree
	@tar -cf - $(ECO_UNIT_SOURCES) | tar -xf - -C $$(@D)/tree
	@echo "eco unit: tests of copy $(1), patches: $(or $(ECO_UNIT_PATCHES_$(1)),none)"
	@$(foreach patch,$(ECO_UNIT_PATCHES_$(1)),patch -p1 -s -d $$(@D)/tree < $(patch) &&) true
	@touch $$@
endef
$(foreach copy,base a b c,$(eval $(call eco_unit_tree,$(copy))))

# Run both runners of each tree on its own RTL copy, all four even when one fails
eco-unit-copies: $(foreach copy,base a b c,$(ECO_UNIT_DIR)/$(copy)/tree.stamp $(ECO_DIR)/$(copy)/rtl.stamp)
	@status=0; \
	for copy in base a b c; do \
	    tree=$(ECO_UNIT_DIR)/$$copy/tree; out=$(ECO_UNIT_DIR)/$$copy/run; rtl=$(abspath $(ECO_DIR))/$$copy/rtl; \
	    case $$copy in c) ctrl_tests=$(ECO_UNIT_CTRL_TESTS_c);; *) ctrl_tests=$(ECO_UNIT_CTRL_TESTS);; esac; \
	    rm -rf $$out && mkdir -p $$out; \
	    echo "eco unit: $$copy, tests of $$tree on $$rtl, logs in $$out"; \
	    start=$$(date +%s%N); \
	    $(PYTHON) $$tree/tests/unit/arith_run.py --build $$out/arith --rtl $$rtl > $$out/arith.log 2>&1; arith=$$?; \
	    $(PYTHON) $$tree/tests/unit/ctrl_run.py --build $$out/ctrl --rtl $$rtl > $$out/ctrl.log 2>&1; ctrl=$$?; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    arith_pass=$$(grep -c "^PASS  " $$out/arith.log); arith_fail=$$(grep -c "^FAIL  " $$out/arith.log); \
	    ctrl_pass=$$(sed -n 's/^\([0-9]*\) passed, [0-9]* failed$$/\1/p' $$out/ctrl.log); \
	    ctrl_fail=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $$out/ctrl.log); \
	    echo "eco unit: $$copy arithmetic $$arith_pass passed, $$arith_fail failed; control $${ctrl_pass:-no count} passed," \
	        "$${ctrl_fail:-no count} failed ($$took ms)"; \
	    if [ $$arith -ne 0 ] || [ $$arith_pass -ne $(ECO_UNIT_ARITH_TESTS) ] || [ $$arith_fail -ne 0 ] || \
	       [ $$ctrl -ne 0 ] || [ "$$ctrl_pass" != "$$ctrl_tests" ] || [ "$$ctrl_fail" != "0" ]; then \
	        grep -h "FAIL\|MISMATCH\|expected\|rror" $$out/arith.log $$out/ctrl.log | head -12; \
	        echo "eco unit: $$copy FAIL"; status=1; \
	    fi; \
	done; \
	exit $$status

# A run that must fail: $(1) name, $(2) tree, $(3) RTL folder, $(4) runner and its tests, $(5) text that the
# failure must hold
define eco_unit_must_fail
	@mkdir -p $(ECO_UNIT_DIR)/bad/$(1)
	@echo "eco unit bad input: $(1), log in $(ECO_UNIT_DIR)/bad/$(1)/run.log"
	@$(PYTHON) $(2)/tests/unit/$(4) --build $(ECO_UNIT_DIR)/bad/$(1) --rtl $(abspath $(3)) \
	    > $(ECO_UNIT_DIR)/bad/$(1)/run.log 2>&1; \
	status=$$?; \
	grep -m 2 "$(5)" $(ECO_UNIT_DIR)/bad/$(1)/run.log; \
	[ $$status -ne 0 ] && grep -q "$(5)" $(ECO_UNIT_DIR)/bad/$(1)/run.log || \
	    { echo "eco unit bad input: $(1) did not fail as it must"; exit 1; }
endef

# Copy the ECO C RTL with the gather's run_filled register left out of the reset
ECO_UNIT_FAULT_PATCH := tests/cases/xcheck_bad/run_filled_no_reset.patch

$(ECO_UNIT_DIR)/fault_c/rtl.stamp: $(ECO_DIR)/c/rtl.stamp $(ECO_UNIT_FAULT_PATCH)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_DIR)/c/rtl $(@D)/
	patch -p1 -s -d $(@D) < $(ECO_UNIT_FAULT_PATCH)
	@touch $@

# Copy the ECO B RTL of the commit before the skipped beat, from its rtl/ and its ECO A and ECO B patches
ECO_UNIT_BEFORE_SKIP := 86a197c

$(ECO_UNIT_DIR)/before_skip/rtl.stamp:
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive -o $(@D)/rtl.tar $(ECO_UNIT_BEFORE_SKIP) rtl
	tar -xf $(@D)/rtl.tar -C $(@D)
	git show $(ECO_UNIT_BEFORE_SKIP):eco/a/rtl.patch > $(@D)/a.patch
	git show $(ECO_UNIT_BEFORE_SKIP):eco/b/rtl.patch > $(@D)/b.patch
	patch -p1 -s -d $(@D) < $(@D)/a.patch
	patch -p1 -s -d $(@D) < $(@D)/b.patch
	@touch $@

# Run the bad inputs. The base tests must fail on the saturated results of the ECO A copy, and the stream
# tests of ECO B and ECO C on the copy before each, where a continue or an empty run still closes with a drain.
# The ECO B stream test must also fail on the ECO B RTL before the skipped beat, where a run over three or more
# buffers loses cycles at its continues. The gather reset test must fail on the ECO C copy whose run_filled keeps
# its value through a reset.
eco-unit-bad-input: $(foreach copy,base b c,$(ECO_UNIT_DIR)/$(copy)/tree.stamp) $(ECO_DIR)/b/rtl.stamp \
    $(ECO_UNIT_DIR)/fault_c/rtl.stamp $(ECO_UNIT_DIR)/before_skip/rtl.stamp
	$(call eco_unit_must_fail,base_on_a,$(ECO_UNIT_DIR)/base/tree,$(ECO_DIR)/a/rtl,arith_run.py,got [f7]f7fffff)
	$(call eco_unit_must_fail,b_stream_on_a,$(ECO_UNIT_DIR)/b/tree,$(ECO_DIR)/a/rtl,ctrl_run.py stream,MISMATCH unexpected close)
	$(call eco_unit_must_fail,b_stream_before_skip,$(ECO_UNIT_DIR)/b/tree,$(ECO_UNIT_DIR)/before_skip/rtl,ctrl_run.py stream,over .* buffers: cycles lost between pairs)
	$(call eco_unit_must_fail,c_stream_on_b,$(ECO_UNIT_DIR)/c/tree,$(ECO_DIR)/b/rtl,ctrl_run.py stream,MISMATCH unexpected close)
	$(call eco_unit_must_fail,c_gather_reset_on_fault,$(ECO_UNIT_DIR)/c/tree,$(ECO_UNIT_DIR)/fault_c/rtl,ctrl_run.py gather_reset,MISMATCH no pending close)

eco-unit: eco-unit-copies eco-unit-bad-input
	@echo "ECO UNIT PASS: $(ECO_UNIT_ARITH_TESTS) arithmetic tests on each of the base, ECO A, ECO B and ECO C copies," \
	    "$(ECO_UNIT_CTRL_TESTS) control tests on the first three and $(ECO_UNIT_CTRL_TESTS_c) on the ECO C copy," \
	    "and the five bad inputs fail"
