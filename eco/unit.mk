# Unit tests of each ECO copy

# eco/Makefile includes this file before it sets ECO_DIR, and the rule targets below need it at once
ECO_DIR ?= $(BUILD)/eco
ECO_UNIT_DIR = $(abspath $(ECO_DIR))/unit
ECO_UNIT_SOURCES := $(sort $(wildcard tests/unit/*.py tests/unit/*.sv tests/unit/*.vlt)) $(sort $(wildcard models/*.sv))

# Tests that each runner must report, lint included for the arithmetic
ECO_UNIT_ARITH_TESTS := 6
ECO_UNIT_CTRL_TESTS := 3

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
	       [ $$ctrl -ne 0 ] || [ "$$ctrl_pass" != "$(ECO_UNIT_CTRL_TESTS)" ] || [ "$$ctrl_fail" != "0" ]; then \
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

# Run the bad inputs. The base tests must fail on the saturated results of the ECO A copy, and the stream
# tests of ECO B and ECO C on the copy before each, where a continue or an empty run still closes with a drain.
eco-unit-bad-input: $(foreach copy,base b c,$(ECO_UNIT_DIR)/$(copy)/tree.stamp) $(ECO_DIR)/b/rtl.stamp
	$(call eco_unit_must_fail,base_on_a,$(ECO_UNIT_DIR)/base/tree,$(ECO_DIR)/a/rtl,arith_run.py,got [f7]f7fffff)
	$(call eco_unit_must_fail,b_stream_on_a,$(ECO_UNIT_DIR)/b/tree,$(ECO_DIR)/a/rtl,ctrl_run.py stream,MISMATCH unexpected close)
	$(call eco_unit_must_fail,c_stream_on_b,$(ECO_UNIT_DIR)/c/tree,$(ECO_DIR)/b/rtl,ctrl_run.py stream,MISMATCH unexpected close)

eco-unit: eco-unit-copies eco-unit-bad-input
	@echo "ECO UNIT PASS: $(ECO_UNIT_ARITH_TESTS) arithmetic and $(ECO_UNIT_CTRL_TESTS) control tests on each of the base," \
	    "ECO A, ECO B and ECO C copies, and the three bad inputs fail"
