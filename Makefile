# Bromoform-WGE build

TOP := wge
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
PYTHON ?= python3

empty :=
space := $(empty) $(empty)
comma := ,

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAMS := fakeram7_256x34 fakeram_256x64 fakeram7_64x256
MACRO_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
TAP_MASTER := TAPCELL_ASAP7_75t_L

# LVT first: its flops and clock cells are the ones used; RVT and SLVT serve the logic
corner_libs = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)

# Cells barred in synthesis: the kit's smallest sizes (pin congestion), flops without a scan twin,
# latches, scan and gating cells (scan is swapped in, gates are instantiated), and flops other than LVT
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* \
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
# Cells barred in layout: the same, but the LVT scan flops may be sized
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_R SDFH*_SL ICG* DHL* DLL*
SYNTH_EFFORT ?= medium

include tools/tools.mk

export TOP PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS
export DONT_USE_CELLS LAYOUT_DONT_USE SYNTH_EFFORT SYNTH_THREADS
export SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/layout/floorplan
PLACE_DIR := $(BUILD)/layout/place
EQUIV_DIR := $(BUILD)/equiv
FLOORPLAN_SCRIPTS := $(addprefix flow/,settings.tcl load.tcl floorplan.tcl outline.tcl scan.tcl macros.tcl pins.tcl grid.tcl)

.PHONY: all synth floorplan place report picture ci ci-flow test-checks equiv early clean-layout FORCE
all: place report picture

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so make restarts from the first stage whose inputs changed in content
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) has new inputs"; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(RTL_FILES) $(SS_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(SYNTH_DIR)/$(TOP).v: export SYNTH_DIR = $(abspath $(BUILD))/synth
$(SYNTH_DIR)/$(TOP).v: export RTL_FILES := $(abspath $(RTL_FILES))
$(SYNTH_DIR)/$(TOP).v: export SDC_FILE = $(abspath $(FUNC_SDC))
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR)/synth.log)
	@grep -h "cells\|area\|slack" $(SYNTH_DIR)/results.rpt

$(SYNTH_DIR)/units.rpt: $(SYNTH_DIR)/$(TOP).v scripts/unit_counts.py
	$(PYTHON) scripts/unit_counts.py --netlist $< --top $(TOP) --liberty $(SS_LIBS) $(MACRO_LIBS) > $@.new
	@mv $@.new $@
	@cat $@

# Floorplan: outline, scan flops, macros, taps, pins and grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_DONT_USE) $(MACRO_LEFS))

$(FLOORPLAN_DIR)/floorplan.odb: export OUT_DIR = $(abspath $(FLOORPLAN_DIR))
$(FLOORPLAN_DIR)/floorplan.odb: export NETLIST = $(abspath $(SYNTH_DIR)/$(TOP).v)
$(FLOORPLAN_DIR)/floorplan.odb: export SDC_FILE = $(abspath $(FUNC_SDC))
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: log in $(FLOORPLAN_DIR)/floorplan.log"
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep "^outline:\|^scan:\|^grid:" $(FLOORPLAN_DIR)/floorplan.log

# Placement: global placement, repair, detailed placement
place: $(PLACE_DIR)/placed.odb

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.def $(FUNC_SDC) flow/place.tcl flow/load.tcl flow/settings.tcl,$(LAYOUT_DONT_USE))

$(PLACE_DIR)/placed.odb: export OUT_DIR = $(abspath $(PLACE_DIR))
$(PLACE_DIR)/placed.odb: export FLOORPLAN_ODB = $(abspath $(FLOORPLAN_DIR)/floorplan.odb)
$(PLACE_DIR)/placed.odb: export SDC_FILE = $(abspath $(FUNC_SDC))
$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha
	@echo "placement: log in $(PLACE_DIR)/place.log"
	$(call layout,flow/place.tcl,$(PLACE_DIR)/place.log) || { tail -20 $(PLACE_DIR)/place.log; exit 1; }

# Timing, area and constraint reports of the placed design
report: $(PLACE_DIR)/placed.summary

$(PLACE_DIR)/placed.summary: export OUT_DIR = $(abspath $(PLACE_DIR))
$(PLACE_DIR)/placed.summary: export REPORT_ODB = $(abspath $(PLACE_DIR)/placed.odb)
$(PLACE_DIR)/placed.summary: export REPORT_STAGE = placed
$(PLACE_DIR)/placed.summary: export SDC_FILE = $(abspath $(FUNC_SDC))
$(PLACE_DIR)/placed.summary: $(PLACE_DIR)/placed.odb flow/report.tcl
	$(call layout,flow/report.tcl,$(PLACE_DIR)/report.log) || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	@cat $@

# The shift-mode constraints on the same placement
$(PLACE_DIR)/shift.summary: export OUT_DIR = $(abspath $(PLACE_DIR))
$(PLACE_DIR)/shift.summary: export REPORT_ODB = $(abspath $(PLACE_DIR)/placed.odb)
$(PLACE_DIR)/shift.summary: export REPORT_STAGE = shift
$(PLACE_DIR)/shift.summary: export SDC_FILE = $(abspath $(SHIFT_SDC))
$(PLACE_DIR)/shift.summary: $(PLACE_DIR)/placed.odb $(SHIFT_SDC) flow/report.tcl
	$(call layout,flow/report.tcl,$(PLACE_DIR)/shift.log) || { tail -20 $(PLACE_DIR)/shift.log; exit 1; }

# Picture of the placed design
picture: $(PLACE_DIR)/placed.png

$(PLACE_DIR)/placed.png: export PICTURE_DEF = $(abspath $(PLACE_DIR)/placed.def)
$(PLACE_DIR)/placed.png: export PICTURE_PNG = $(abspath $@)
$(PLACE_DIR)/placed.png: export PICTURE_RESOLUTION = 0.25
$(PLACE_DIR)/placed.png: $(PLACE_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	@echo "picture: $@"

# CI: the flow through placement, held to its constraint and floorplan checks
ci-flow: $(PLACE_DIR)/placed.summary $(PLACE_DIR)/shift.summary test-checks
	$(PYTHON) scripts/check_flow.py --summary $(PLACE_DIR)/placed.summary --check-setup $(PLACE_DIR)/placed.check_setup.rpt \
	    --logs $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/place.log $(PLACE_DIR)/report.log
	$(PYTHON) scripts/check_flow.py --summary $(PLACE_DIR)/shift.summary --check-setup $(PLACE_DIR)/shift.check_setup.rpt \
	    --logs $(PLACE_DIR)/shift.log
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --outline $(FLOORPLAN_DIR)/outline.rpt \
	    --settings flow/settings.tcl --bumps $(FLOORPLAN_DIR)/bumps.csv --lef $(SC_LEFS) $(MACRO_LEFS)

# The checks above, each seen to fail on its bad inputs in tests/cases
test-checks:
	$(PYTHON) scripts/test_checks.py

# Equivalence of the placed netlist with the RTL, scan enable held at 0
equiv: $(EQUIV_DIR)/report.json

$(EQUIV_DIR)/report.json: $(PLACE_DIR)/placed.odb $(RTL_FILES) tools/tools.mk scripts/drop_ports.py
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR)/in/ref.v,$(EQUIV_DIR)/reference.log)
	$(PYTHON) scripts/drop_ports.py --ports scan_out < $(PLACE_DIR)/placed.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equivalence_job,$(EQUIV_DIR)/job.yaml)
	$(call equivalence,$$(realpath $(EQUIV_DIR)),job.yaml,equiv.log) || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/equiv.log

# Early sign-off of constraints and taps on the placed DEF
early: $(PLACE_DIR)/placed.def
	signoff run signoff/$(TOP).toml --early $<

clean-layout:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR)

# Every check that CI runs, with a closing count
ci:
	bash scripts/ci.sh
