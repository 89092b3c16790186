# Bromoform-WGE build

TOP := wge
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The same list, fixed here: a stage's own RTL_FILES is made absolute, and its prerequisites inherit that
RTL_LIST := $(RTL_FILES)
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
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_COUNT := 10

# Targets of the specification that the layout checks hold
INSERTION_LIMIT_PS := 350
SLVT_LIMIT := 0.35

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
CTS_DIR := $(BUILD)/layout/cts
ROUTE_DIR := $(BUILD)/layout/route
EQUIV_FINAL_DIR := $(ROUTE_DIR)/equiv
EQUIV_DIR := $(BUILD)/equiv
# A grade's own layout settings, read over flow/settings.tcl by every stage
FLOW_SETTINGS ?=
SETTINGS_FILES := flow/settings.tcl $(FLOW_SETTINGS)
export FLOW_SETTINGS := $(if $(FLOW_SETTINGS),$(abspath $(FLOW_SETTINGS)))
# Pins of the delivered floorplan, placed from its pin table, or the pin placement of an earlier floorplan,
# kept by a grade that drops into its slot
PIN_TABLE ?= doc/pin_table.rst
PIN_DIE ?= 237.384 183.600
PIN_PLACEMENT ?= $(abspath $(BUILD))/pins/$(notdir $(PIN_TABLE:.rst=.tcl))
export PIN_PLACEMENT
FLOORPLAN_SCRIPTS := $(SETTINGS_FILES) $(PIN_PLACEMENT) $(addprefix flow/,load.tcl floorplan.tcl outline.tcl scan.tcl macros.tcl regions.tcl pins.tcl grid.tcl grid_check.tcl)

.PHONY: all synth floorplan place cts route gds units layout final test-scan-trace equiv-final report picture ci ci-flow test-checks equiv early clean-layout FORCE
all: place report picture

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so make restarts from the first stage whose inputs changed in content. Only the files' content and
# the settings go into the hash, never a path of the checkout, so a checkout at another path that
# shares the build folder reruns nothing.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { for f in $(1); do sha256sum < $$f || exit 1; done; echo '$(2)'; } | sha256sum > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(@D) has new inputs"; fi
endef

# Content stamp of one source file: a target that reads a script or a constraint file depends on
# $(call content,FILE), which changes only when the file's content does, not its date. Each make writes its
# own temporary file, since the sub-makes of make -j stamp the same sources at the same time.
content = $(addprefix $(BUILD)/content/,$(addsuffix .sha,$(1)))
$(BUILD)/content/%.sha: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum < $< > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_LIST) $(FUNC_SDC) tools/synth.tcl,$(RTL_LIST) $(SS_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(SYNTH_DIR)/$(TOP).v: export SYNTH_DIR = $(abspath $(BUILD))/synth
$(SYNTH_DIR)/$(TOP).v: export RTL_FILES := $(abspath $(RTL_FILES))
$(SYNTH_DIR)/$(TOP).v: export SDC_FILE = $(abspath $(FUNC_SDC))
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR)/synth.log)
	@grep -h "cells\|area\|slack" $(SYNTH_DIR)/results.rpt

$(SYNTH_DIR)/units.rpt: $(SYNTH_DIR)/$(TOP).v $(call content,scripts/unit_counts.py)
	$(PYTHON) scripts/unit_counts.py --netlist $< --top $(TOP) --liberty $(SS_LIBS) $(MACRO_LIBS) > $@.new
	@mv $@.new $@
	@cat $@

# Floorplan: outline, scan flops, macros, taps, pins and grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(abspath $(BUILD))/pins/%.tcl: doc/%.rst $(call content,scripts/pin_table.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py script --table $< --die $(PIN_DIE) --out $@

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v $(PIN_PLACEMENT) FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_DONT_USE) $(MACRO_LEFS))

$(FLOORPLAN_DIR)/floorplan.odb: export OUT_DIR = $(abspath $(FLOORPLAN_DIR))
$(FLOORPLAN_DIR)/floorplan.odb: export NETLIST = $(abspath $(SYNTH_DIR)/$(TOP).v)
$(FLOORPLAN_DIR)/floorplan.odb: export SDC_FILE = $(abspath $(FUNC_SDC))
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: log in $(FLOORPLAN_DIR)/floorplan.log"
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep "^outline:\|^scan:\|^region:\|^grid:" $(FLOORPLAN_DIR)/floorplan.log

# Placement: global placement, repair, detailed placement
place: $(PLACE_DIR)/placed.odb

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.def $(FUNC_SDC) flow/place.tcl flow/spares.tcl flow/spares_keep.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/load.tcl $(SETTINGS_FILES),$(LAYOUT_DONT_USE))

$(PLACE_DIR)/placed.odb: export OUT_DIR = $(abspath $(PLACE_DIR))
$(PLACE_DIR)/placed.odb: export FLOORPLAN_ODB = $(abspath $(FLOORPLAN_DIR)/floorplan.odb)
$(PLACE_DIR)/placed.odb: export SDC_FILE = $(abspath $(FUNC_SDC))
$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha
	@echo "placement: log in $(PLACE_DIR)/place.log"
	$(call layout,flow/place.tcl,$(PLACE_DIR)/place.log) || { tail -20 $(PLACE_DIR)/place.log; exit 1; }

# Clock tree, then setup and hold repair with the tree's latencies
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/placed.odb FORCE
	$(call stamp,$(PLACE_DIR)/placed.def $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl flow/spares_keep.tcl flow/scan_restitch.tcl flow/scan_trace.tcl flow/modes.tcl flow/load.tcl $(SETTINGS_FILES),$(LAYOUT_DONT_USE) $(CLOCK_TREE_OPTIONS))

$(CTS_DIR)/cts.odb: export OUT_DIR = $(abspath $(CTS_DIR))
$(CTS_DIR)/cts.odb: export PLACED_ODB = $(abspath $(PLACE_DIR)/placed.odb)
$(CTS_DIR)/cts.odb: export SDC_FILE = $(abspath $(FUNC_SDC))
$(CTS_DIR)/cts.odb: export SHIFT_SDC_FILE = $(abspath $(SHIFT_SDC))
$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	@echo "clock tree: log in $(CTS_DIR)/cts.log"
	$(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log) || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep "CTS-0901\|^cts:" $(CTS_DIR)/cts.log

# Global and detailed routing, antennas, fillers
route: $(ROUTE_DIR)/final.odb

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.def $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl flow/spares_keep.tcl flow/modes.tcl flow/scan_trace.tcl flow/load.tcl $(SETTINGS_FILES) tools/routed_repair.tcl,$(LAYOUT_DONT_USE))

$(ROUTE_DIR)/final.odb: export OUT_DIR = $(abspath $(ROUTE_DIR))
$(ROUTE_DIR)/final.odb: export CTS_ODB = $(abspath $(CTS_DIR)/cts.odb)
$(ROUTE_DIR)/final.odb: export SDC_FILE = $(abspath $(FUNC_SDC))
$(ROUTE_DIR)/final.odb: export SHIFT_SDC_FILE = $(abspath $(SHIFT_SDC))
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/inputs.sha
	@echo "routing: log in $(ROUTE_DIR)/route.log"
	$(call layout,flow/route.tcl,$(ROUTE_DIR)/route.log) || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep "^route:" $(ROUTE_DIR)/route.log

# Files that the routing and the routed report write beside their main output, for the rules that read them
$(ROUTE_DIR)/final.v: $(ROUTE_DIR)/final.odb ;
$(ROUTE_DIR)/final.spef: $(ROUTE_DIR)/final.summary ;

# Timing, area and constraint reports of the placed design
report: $(PLACE_DIR)/placed.summary

$(PLACE_DIR)/placed.summary: export OUT_DIR = $(abspath $(PLACE_DIR))
$(PLACE_DIR)/placed.summary: export REPORT_ODB = $(abspath $(PLACE_DIR)/placed.odb)
$(PLACE_DIR)/placed.summary: export REPORT_STAGE = placed
$(PLACE_DIR)/placed.summary: export SDC_FILE = $(abspath $(FUNC_SDC))
$(PLACE_DIR)/placed.summary: $(PLACE_DIR)/placed.odb $(call content,flow/report.tcl $(FUNC_SDC))
	$(call layout,flow/report.tcl,$(PLACE_DIR)/report.log) || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	@cat $@

# The shift-mode constraints on the same placement
$(PLACE_DIR)/shift.summary: export OUT_DIR = $(abspath $(PLACE_DIR))
$(PLACE_DIR)/shift.summary: export REPORT_ODB = $(abspath $(PLACE_DIR)/placed.odb)
$(PLACE_DIR)/shift.summary: export REPORT_STAGE = shift
$(PLACE_DIR)/shift.summary: export SDC_FILE = $(abspath $(SHIFT_SDC))
$(PLACE_DIR)/shift.summary: $(PLACE_DIR)/placed.odb $(call content,$(SHIFT_SDC) flow/report.tcl)
	$(call layout,flow/report.tcl,$(PLACE_DIR)/shift.log) || { tail -20 $(PLACE_DIR)/shift.log; exit 1; }

# Picture of the placed design
picture: $(PLACE_DIR)/placed.png

$(PLACE_DIR)/placed.png: export PICTURE_DEF = $(abspath $(PLACE_DIR)/placed.def)
$(PLACE_DIR)/placed.png: export PICTURE_PNG = $(abspath $@)
$(PLACE_DIR)/placed.png: export PICTURE_RESOLUTION = 0.25
$(PLACE_DIR)/placed.png: $(PLACE_DIR)/placed.odb $(call content,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	@echo "picture: $@"

# Timing of the clock tree stage, with propagated clocks on placement wires
$(CTS_DIR)/cts.summary: export OUT_DIR = $(abspath $(CTS_DIR))
$(CTS_DIR)/cts.summary: export REPORT_ODB = $(abspath $(CTS_DIR)/cts.odb)
$(CTS_DIR)/cts.summary: export REPORT_STAGE = cts
$(CTS_DIR)/cts.summary: export REPORT_CLOCKS = propagated
$(CTS_DIR)/cts.summary: export SDC_FILE = $(abspath $(FUNC_SDC))
$(CTS_DIR)/cts.summary: $(CTS_DIR)/cts.odb $(call content,flow/report.tcl $(FUNC_SDC))
	$(call layout,flow/report.tcl,$(CTS_DIR)/report.log) || { tail -20 $(CTS_DIR)/report.log; exit 1; }

# Timing of the routed design on extracted wires, in both modes
$(ROUTE_DIR)/final.summary: export OUT_DIR = $(abspath $(ROUTE_DIR))
$(ROUTE_DIR)/final.summary: export REPORT_ODB = $(abspath $(ROUTE_DIR)/final.odb)
$(ROUTE_DIR)/final.summary: export REPORT_STAGE = final
$(ROUTE_DIR)/final.summary: export REPORT_CLOCKS = propagated
$(ROUTE_DIR)/final.summary: export REPORT_PARASITICS = extracted
$(ROUTE_DIR)/final.summary: export SDC_FILE = $(abspath $(FUNC_SDC))
$(ROUTE_DIR)/final.summary: $(ROUTE_DIR)/final.odb $(call content,flow/report.tcl $(FUNC_SDC))
	$(call layout,flow/report.tcl,$(ROUTE_DIR)/report.log) || { tail -20 $(ROUTE_DIR)/report.log; exit 1; }

$(ROUTE_DIR)/final_shift.summary: export OUT_DIR = $(abspath $(ROUTE_DIR))
$(ROUTE_DIR)/final_shift.summary: export REPORT_ODB = $(abspath $(ROUTE_DIR)/final.odb)
$(ROUTE_DIR)/final_shift.summary: export REPORT_STAGE = final_shift
$(ROUTE_DIR)/final_shift.summary: export REPORT_CLOCKS = propagated
$(ROUTE_DIR)/final_shift.summary: export REPORT_PARASITICS = extracted
$(ROUTE_DIR)/final_shift.summary: export SDC_FILE = $(abspath $(SHIFT_SDC))
$(ROUTE_DIR)/final_shift.summary: $(ROUTE_DIR)/final.odb $(call content,$(SHIFT_SDC) flow/report.tcl)
	$(call layout,flow/report.tcl,$(ROUTE_DIR)/report_shift.log) || { tail -20 $(ROUTE_DIR)/report_shift.log; exit 1; }

# Setup slack by unit and path class, on placement wires with ideal clocks and on the routed design
.PHONY: slack-by-unit
slack-by-unit: $(PLACE_DIR)/slack_by_unit.tsv $(ROUTE_DIR)/slack_by_unit.tsv

$(PLACE_DIR)/slack_by_unit.tsv: export REPORT_ODB = $(abspath $(PLACE_DIR)/placed.odb)
$(PLACE_DIR)/slack_by_unit.tsv: export SDC_FILE = $(abspath $(FUNC_SDC))
$(PLACE_DIR)/slack_by_unit.tsv: export SLACK_REPORT = $(abspath $@)
$(PLACE_DIR)/slack_by_unit.tsv: $(PLACE_DIR)/placed.odb $(call content,flow/slack_by_unit.tcl $(FUNC_SDC))
	$(call layout,flow/slack_by_unit.tcl,$(PLACE_DIR)/slack_by_unit.log) || { tail -20 $(PLACE_DIR)/slack_by_unit.log; exit 1; }
	@cat $@

$(ROUTE_DIR)/slack_by_unit.tsv: export REPORT_ODB = $(abspath $(ROUTE_DIR)/final.odb)
$(ROUTE_DIR)/slack_by_unit.tsv: export REPORT_SPEF = $(abspath $(ROUTE_DIR)/final.spef)
$(ROUTE_DIR)/slack_by_unit.tsv: export REPORT_CLOCKS = propagated
$(ROUTE_DIR)/slack_by_unit.tsv: export SDC_FILE = $(abspath $(FUNC_SDC))
$(ROUTE_DIR)/slack_by_unit.tsv: export SLACK_REPORT = $(abspath $@)
$(ROUTE_DIR)/slack_by_unit.tsv: $(ROUTE_DIR)/final.summary $(call content,flow/slack_by_unit.tcl $(FUNC_SDC))
	$(call layout,flow/slack_by_unit.tcl,$(ROUTE_DIR)/slack_by_unit.log) || { tail -20 $(ROUTE_DIR)/slack_by_unit.log; exit 1; }
	@cat $@

# Hold buffers of the routed design by endpoint class, and the ten worst setup and hold paths of each mode
$(ROUTE_DIR)/hold_classes.rpt: export OUT_DIR = $(abspath $(ROUTE_DIR))
$(ROUTE_DIR)/hold_classes.rpt: export REPORT_ODB = $(abspath $(ROUTE_DIR)/final.odb)
$(ROUTE_DIR)/hold_classes.rpt: export REPORT_SPEF = $(abspath $(ROUTE_DIR)/final.spef)
$(ROUTE_DIR)/hold_classes.rpt: export SDC_FILE = $(abspath $(FUNC_SDC))
$(ROUTE_DIR)/hold_classes.rpt: export SHIFT_SDC_FILE = $(abspath $(SHIFT_SDC))
$(ROUTE_DIR)/hold_classes.rpt: $(ROUTE_DIR)/final.summary $(call content,flow/hold_report.tcl flow/modes.tcl)
	$(call layout,flow/hold_report.tcl,$(ROUTE_DIR)/hold_report.log) || { tail -20 $(ROUTE_DIR)/hold_report.log; exit 1; }
	@cat $@

# GDS: the routed DEF with the cells' own layouts; the SRAMs have none and stay abstracts
gds: $(ROUTE_DIR)/$(TOP).gds

$(ROUTE_DIR)/$(TOP).gds: $(ROUTE_DIR)/final.odb $(call content,scripts/merge_gds.py)
	$(PYTHON) scripts/merge_gds.py --def $(ROUTE_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cell-gds $(CELL_GDS) --top $(TOP) --allow-abstract fakeram --gds $@

# Pictures of the routed design: full size, and small for the README
$(ROUTE_DIR)/final.png: export PICTURE_DEF = $(abspath $(ROUTE_DIR)/final.def)
$(ROUTE_DIR)/final.png: export PICTURE_PNG = $(abspath $@)
$(ROUTE_DIR)/final.png: export PICTURE_RESOLUTION = 0.125
$(ROUTE_DIR)/final.png: export PICTURE_LAYERS = routed
$(ROUTE_DIR)/final.png: $(ROUTE_DIR)/final.odb $(call content,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1
	@echo "picture: $@"

$(ROUTE_DIR)/final_small.png: export PICTURE_DEF = $(abspath $(ROUTE_DIR)/final.def)
$(ROUTE_DIR)/final_small.png: export PICTURE_PNG = $(abspath $@)
$(ROUTE_DIR)/final_small.png: export PICTURE_RESOLUTION = 0.4
$(ROUTE_DIR)/final_small.png: export PICTURE_LAYERS = routed
$(ROUTE_DIR)/final_small.png: $(ROUTE_DIR)/final.odb $(call content,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl > $(ROUTE_DIR)/picture_small.log 2>&1
	@echo "picture: $@"

# Units of the placed design by colour, with the array strip
units: $(PLACE_DIR)/units.png

$(PLACE_DIR)/units.png: $(PLACE_DIR)/placed.odb $(call content,scripts/unit_map.py)
	$(PYTHON) scripts/unit_map.py --def $(PLACE_DIR)/placed.def --outline $(FLOORPLAN_DIR)/outline.rpt \
	    --lef $(SC_LEFS) $(MACRO_LEFS) --png $@

# The routed design's own clock and threshold checks: insertion delay of every core clock sink against the
# cap, and the SLVT share. $(1) latency table of the routed report, $(2) routed DEF
clock_slvt_checks = $(PYTHON) scripts/check_clock.py --latency $(1) --clock core_clk --limit-ps $(INSERTION_LIMIT_PS) \
    --macros $(SRAM_COUNT) && $(PYTHON) scripts/check_slvt.py --def $(2) --limit $(SLVT_LIMIT)

# The whole layout, synthesis to GDS, with the routed design's reports, pictures and own checks
layout: $(ROUTE_DIR)/$(TOP).gds $(ROUTE_DIR)/final.summary $(ROUTE_DIR)/final_shift.summary $(ROUTE_DIR)/final.png \
        $(ROUTE_DIR)/final_small.png $(PLACE_DIR)/units.png $(CTS_DIR)/cts.summary $(EQUIV_FINAL_DIR)/report.json \
        $(ROUTE_DIR)/hold_classes.rpt
	$(PYTHON) scripts/check_flow.py --summary $(ROUTE_DIR)/final.summary --check-setup $(ROUTE_DIR)/final.check_setup.rpt \
	    --logs $(ROUTE_DIR)/route.log $(ROUTE_DIR)/report.log
	$(call clock_slvt_checks,$(ROUTE_DIR)/final.latency.tsv,$(ROUTE_DIR)/final.def)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --outline $(FLOORPLAN_DIR)/outline.rpt \
	    $(addprefix --settings ,$(SETTINGS_FILES)) --bumps $(FLOORPLAN_DIR)/bumps.csv --lef $(SC_LEFS) $(MACRO_LEFS)
	$(PYTHON) scripts/layout_figures.py --summary $(ROUTE_DIR)/final.summary \
	    --shift-summary $(ROUTE_DIR)/final_shift.summary --route-log $(ROUTE_DIR)/route.log \
	    --latency $(ROUTE_DIR)/final.latency.tsv --def $(ROUTE_DIR)/final.def --lef $(SC_LEFS) $(MACRO_LEFS) > $(ROUTE_DIR)/figures.tsv
	@cat $(ROUTE_DIR)/figures.tsv
final: layout

# CI: the flow through placement, held to its constraint and floorplan checks
ci-flow: $(PLACE_DIR)/placed.summary $(PLACE_DIR)/shift.summary test-checks test-scan-trace
	$(PYTHON) scripts/check_flow.py --summary $(PLACE_DIR)/placed.summary --check-setup $(PLACE_DIR)/placed.check_setup.rpt \
	    --logs $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/place.log $(PLACE_DIR)/report.log
	$(PYTHON) scripts/check_flow.py --summary $(PLACE_DIR)/shift.summary --check-setup $(PLACE_DIR)/shift.check_setup.rpt \
	    --logs $(PLACE_DIR)/shift.log
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --outline $(FLOORPLAN_DIR)/outline.rpt \
	    $(addprefix --settings ,$(SETTINGS_FILES)) --bumps $(FLOORPLAN_DIR)/bumps.csv --lef $(SC_LEFS) $(MACRO_LEFS)

# The checks above, each seen to fail on its bad inputs in tests/cases
test-checks:
	$(PYTHON) scripts/test_checks.py

# The scan chain trace must fail on the floorplan's database, whose chains are not stitched yet
test-scan-trace: export TRACE_ODB = $(abspath $(FLOORPLAN_DIR)/floorplan.odb)
test-scan-trace: export TRACE_TSV = $(abspath $(FLOORPLAN_DIR)/scan_chains_unstitched.tsv)
test-scan-trace: $(FLOORPLAN_DIR)/floorplan.odb
	@if $(call layout,flow/scan_trace_run.tcl,$(FLOORPLAN_DIR)/scan_trace.log); then \
	    echo "test-scan-trace: the trace passed an unstitched database"; exit 1; fi
	@grep -q "scan trace: chain 0 position 0 reaches 0 scan inputs" $(FLOORPLAN_DIR)/scan_trace.log || \
	    { echo "test-scan-trace: the trace failed for another reason"; tail -3 $(FLOORPLAN_DIR)/scan_trace.log; exit 1; }
	@echo "test-scan-trace: fails as it should on the unstitched chains"

# Equivalence of the placed netlist with the RTL, scan enable held at 0
equiv: $(EQUIV_DIR)/report.json

$(EQUIV_DIR)/report.json: $(PLACE_DIR)/placed.odb $(call content,$(RTL_LIST) tools/tools.mk scripts/drop_ports.py)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR)/in/ref.v,$(EQUIV_DIR)/reference.log)
	$(PYTHON) scripts/drop_ports.py --ports scan_out < $(PLACE_DIR)/placed.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equivalence_job,$(EQUIV_DIR)/job.yaml)
	$(call equivalence,$$(realpath $(EQUIV_DIR)),job.yaml,equiv.log) || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/equiv.log

# Equivalence of the routed netlist with the RTL, as above
equiv-final: $(EQUIV_FINAL_DIR)/report.json

$(EQUIV_FINAL_DIR)/report.json: $(ROUTE_DIR)/final.odb $(call content,$(RTL_LIST) tools/tools.mk scripts/drop_ports.py)
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	$(call equivalence_reference,$(EQUIV_FINAL_DIR)/in/ref.v,$(EQUIV_FINAL_DIR)/reference.log)
	$(PYTHON) scripts/drop_ports.py --ports scan_out < $(ROUTE_DIR)/final.v > $(EQUIV_FINAL_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	$(call equivalence_job,$(EQUIV_FINAL_DIR)/job.yaml)
	$(call equivalence,$$(realpath $(EQUIV_FINAL_DIR)),job.yaml,equiv.log) || { tail -20 $(EQUIV_FINAL_DIR)/equiv.log; exit 1; }
	@tail -3 $(EQUIV_FINAL_DIR)/equiv.log

# Early sign-off of constraints and taps on the placed DEF
EARLY_CONFIG ?= signoff/$(TOP).toml
early: $(PLACE_DIR)/placed.def
	signoff run $(EARLY_CONFIG) --early $<

clean-layout:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(EQUIV_DIR)

# Every check that CI runs, with a closing count
ci:
	bash scripts/ci.sh

# Unit tests of the arithmetic and the control, with the simulator command lines of tools.mk; either failing fails
UNIT_ARITH_DIR := $(BUILD)/unit_arith
UNIT_CTRL_DIR := $(BUILD)/unit_ctrl

.PHONY: unit
unit:
	@status=0; \
	$(PYTHON) tests/unit/arith_run.py --build $(UNIT_ARITH_DIR) || status=1; \
	$(PYTHON) tests/unit/ctrl_run.py --build $(UNIT_CTRL_DIR) || status=1; \
	exit $$status

# One unit test alone, with its options: make unit-run UNIT_TEST="tests/unit/test_fp32_add.py --break-expectation"
.PHONY: unit-run
unit-run:
	@test -n "$(UNIT_TEST)" || { echo "unit-run: give UNIT_TEST, a test script and its options"; exit 1; }
	$(PYTHON) $(UNIT_TEST)

# Port latencies on the RTL of every revision, and on the RTL before the fix of one-pair runs, which must fail
# the one-pair cases. The RTL before the skipped beat must fail the runs over three or more buffers, cases D, E
# and F of copies b and c. Copy c stands for the grade and revision D. From the latency table, the first pair
# enters 5 cycles after the tile's last beat, the 16-cycle drain starts after the last pair, and grad_tvalid rises
# 13 cycles after the last drain cycle, so 8 pairs (case A) give 41 cycles and 24 pairs (case B) give 57. The
# 280, 536 and 2,575 pairs of cases D, E and F give 313, 569 and 2,608. Case G counts two rows of the table as they
# stand, 9 from the last beat of a buffer that opens its run to its first pair and 8 for a buffer whose first beat
# is skipped (a continue of the open run and a pair entry), and the RTL before the skipped beat must give 9 for the
# second.
THROUGHPUT_DIR := $(BUILD)/throughput
THROUGHPUT_BEFORE := f2c7ba2
THROUGHPUT_BEFORE_SKIP := 86a197c
THROUGHPUT_G_START := 9
THROUGHPUT_G_CONTINUE := 8

.PHONY: throughput-cases
throughput-cases:
	@$(MAKE) --no-print-directory -f eco/Makefile eco-copy ECO_DIR=$(THROUGHPUT_DIR)/eco
	$(PYTHON) tests/throughput/run_latency.py --build $(THROUGHPUT_DIR) --eco $(THROUGHPUT_DIR)/eco \
	    --before $(THROUGHPUT_BEFORE) --expect-a 41 --expect-b 57 \
	    --before-skip $(THROUGHPUT_BEFORE_SKIP) --expect-d 313 --expect-e 569 --expect-f 2608 \
	    --expect-g-start $(THROUGHPUT_G_START) --expect-g-continue $(THROUGHPUT_G_CONTINUE)

# Sign-off from a clean checkout: the base, ECO A on the base, ECO B on ECO A and ECO C on ECO B, each to
# GDS with its own checks, the four-state and scan shift simulations, the hand-off views of the base, ECO A,
# the revision with both ECOs and revision C with the check of their constraints, the ECO benches' patched
# trees, and the 1 GHz grade to GDS with its checks and views. With make -j these builds run side by side,
# each program with its own pinned thread count, so the results do not depend on -j. The sign-off command
# then runs on each configuration in turn, one whole run at a time, since one takes about 36 GB. All five
# run even when one fails, and the target fails if any did; each verdict is kept in $(BUILD)/signoff-NAME.log.
# SIGNOFF_ARGS=--release (make release) applies the release bars, under which nothing may be open.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIGS := $(TOP) $(TOP)_eco_a $(TOP)_eco_b $(TOP)_eco_c $(TOP)_1ghz $(TOP)_d
.PHONY: signoff signoff-builds signoff-base signoff-ecos signoff-grade signoff-revd signoff-trees release handoff-eco-b handoff-eco-c eco-trees
signoff-builds: signoff-base signoff-ecos signoff-grade signoff-revd signoff-trees

# The lines of builds, signoff-base, signoff-ecos, signoff-grade and signoff-trees, are at the end of this file

signoff: signoff-builds
	@status=0; \
	for c in $(SIGNOFF_CONFIGS); do \
	    start=$$(date +%s); \
	    signoff run signoff/$$c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff-$$c.log; \
	    echo "sign-off of $$c took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/signoff-times.log; \
	    tail -1 $(BUILD)/signoff-$$c.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	for c in $(SIGNOFF_CONFIGS); do printf '%s: %s\n' "$$c" "$$(tail -1 $(BUILD)/signoff-$$c.log)"; done; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

.PHONY: handoff-eco-a
handoff-eco-a: eco-a
	$(MAKE) --no-print-directory handoff HANDOFF_NAME=eco_a HANDOFF_ODB=$(BUILD)/eco_a/final.odb \
	    HANDOFF_NETLIST=$(BUILD)/eco_a/final.v

handoff-eco-b: eco-b
	$(MAKE) --no-print-directory handoff HANDOFF_NAME=eco_b HANDOFF_ODB=$(BUILD)/eco_b/final.odb \
	    HANDOFF_NETLIST=$(BUILD)/eco_b/final.v

handoff-eco-c: eco-c
	$(MAKE) --no-print-directory handoff HANDOFF_NAME=eco_c HANDOFF_ODB=$(BUILD)/eco_c/final.odb \
	    HANDOFF_NETLIST=$(BUILD)/eco_c/final.v

eco-trees:
	$(MAKE) --no-print-directory -f eco/Makefile ECO_DIR=$(BUILD)/eco eco-model

# Four-state check: no control output unknown after reset, from a defined and from an unknown start,
# then the same bench on a copy of the RTL with a reset taken out, which must fail
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_SOURCES := $(RTL_FILES) $(sort $(wildcard models/*.sv)) tests/xcheck/icg_model.sv tests/xcheck/xcheck_tb.sv
XCHECK_BAD_PATCH := tests/cases/xcheck_bad/fill_buffer_no_reset.patch
XCHECK_BAD_FILE ?= rtl/wge_fill.sv
# A register that the bench checks as well (a path below the block, such as u_gather.run_filled), with the bad
# input that takes its reset away
XCHECK_WATCH ?=
XCHECK_WATCH_BAD_PATCH ?=
XCHECK_WATCH_BAD_FILE ?=

.PHONY: xcheck
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)/bad
	@printf '%s\n' $(if $(XCHECK_WATCH),+define+XCHECK_WATCH=xcheck_tb.dut.$(XCHECK_WATCH)) $(abspath $(XCHECK_SOURCES)) > $(XCHECK_DIR)/sources.f
	@echo "xcheck: defined start, log in $(XCHECK_DIR)/defined.log"
	$(call four_state,$(XCHECK_DIR)/sources.f,xcheck_tb,,$(XCHECK_DIR)/defined.log) || { tail -20 $(XCHECK_DIR)/defined.log; exit 1; }
	@grep "^xcheck:\|^XCHECK" $(XCHECK_DIR)/defined.log
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/defined.log || { echo "xcheck: no PASS line in defined.log"; exit 1; }
	@echo "xcheck: unknown start, log in $(XCHECK_DIR)/unknown.log"
	$(call four_state,$(XCHECK_DIR)/sources.f,xcheck_tb,+unknown_start,$(XCHECK_DIR)/unknown.log) || { tail -20 $(XCHECK_DIR)/unknown.log; exit 1; }
	@grep "^xcheck:\|^XCHECK" $(XCHECK_DIR)/unknown.log
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/unknown.log || { echo "xcheck: no PASS line in unknown.log"; exit 1; }
	@echo "xcheck: bad input $(XCHECK_BAD_PATCH), log in $(XCHECK_DIR)/bad.log"
	@patch -s -o - $(XCHECK_BAD_FILE) $(XCHECK_BAD_PATCH) > $(XCHECK_DIR)/bad/$(notdir $(XCHECK_BAD_FILE))
	@sed 's#^$(abspath $(XCHECK_BAD_FILE))$$#$(abspath $(XCHECK_DIR)/bad/$(notdir $(XCHECK_BAD_FILE)))#' $(XCHECK_DIR)/sources.f > $(XCHECK_DIR)/bad.f
	@! cmp -s $(XCHECK_DIR)/sources.f $(XCHECK_DIR)/bad.f || { echo "xcheck: $(XCHECK_BAD_FILE) is not in the source list"; exit 1; }
	@if $(call four_state,$(XCHECK_DIR)/bad.f,xcheck_tb,,$(XCHECK_DIR)/bad.log); then echo "xcheck: the bad input passed"; exit 1; fi
	@grep "^XCHECK" $(XCHECK_DIR)/bad.log
	@grep -q "^XCHECK FAIL.*fill_tready is x" $(XCHECK_DIR)/bad.log || { echo "xcheck: the bad input did not fail on fill_tready"; tail -20 $(XCHECK_DIR)/bad.log; exit 1; }
ifneq ($(XCHECK_WATCH),)
	@echo "xcheck: watched $(XCHECK_WATCH), bad input $(XCHECK_WATCH_BAD_PATCH), log in $(XCHECK_DIR)/bad_watch.log"
	@patch -s -o - $(XCHECK_WATCH_BAD_FILE) $(XCHECK_WATCH_BAD_PATCH) > $(XCHECK_DIR)/bad/$(notdir $(XCHECK_WATCH_BAD_FILE))
	@sed 's#^$(abspath $(XCHECK_WATCH_BAD_FILE))$$#$(abspath $(XCHECK_DIR)/bad/$(notdir $(XCHECK_WATCH_BAD_FILE)))#' $(XCHECK_DIR)/sources.f > $(XCHECK_DIR)/bad_watch.f
	@! cmp -s $(XCHECK_DIR)/sources.f $(XCHECK_DIR)/bad_watch.f || { echo "xcheck: $(XCHECK_WATCH_BAD_FILE) is not in the source list"; exit 1; }
	@if $(call four_state,$(XCHECK_DIR)/bad_watch.f,xcheck_tb,,$(XCHECK_DIR)/bad_watch.log); then echo "xcheck: the watched bad input passed"; exit 1; fi
	@grep "^XCHECK" $(XCHECK_DIR)/bad_watch.log
	@grep -q "^XCHECK FAIL.*the watched register is x" $(XCHECK_DIR)/bad_watch.log || { echo "xcheck: the watched bad input did not fail on $(XCHECK_WATCH)"; tail -20 $(XCHECK_DIR)/bad_watch.log; exit 1; }
endif
	@echo "XCHECK PASS: both starts clean$(if $(XCHECK_WATCH), with $(XCHECK_WATCH) known), and the bad input$(if $(XCHECK_WATCH),s fail, fails) on fill_tready$(if $(XCHECK_WATCH), and on $(XCHECK_WATCH))"

# The same four-state check on a laid-out netlist, with the kit's cell models and without scan_out, which
# is the last flop of each chain there. Bad input: a copy of the netlist in which the flop behind fill_tready
# holds its own output in place of its reset value (scripts/netlist_xcheck.py).
XNET_NETLIST ?= $(ROUTE_DIR)/final.v
XNET_DIR ?= $(BUILD)/xcheck_netlist
XNET_WATCH ?=
XNET_PREPARE = $(PYTHON) scripts/netlist_xcheck.py --netlist $(XNET_NETLIST) --platform-dir $(PLATFORM_DIR) \
    --models $(sort $(wildcard models/*.sv)) --bench tests/xcheck/xcheck_tb.sv

.PHONY: xcheck-netlist
xcheck-netlist: $(XNET_NETLIST)
	@rm -rf $(XNET_DIR) && mkdir -p $(XNET_DIR)
	$(XNET_PREPARE) --out $(XNET_DIR)/good $(if $(XNET_WATCH),--watch $(XNET_WATCH))
	@echo "xcheck netlist: defined start, log in $(XNET_DIR)/defined.log"
	$(call four_state_netlist_plusargs,$(XNET_DIR)/good/files.f,xcheck_tb,+netlist,$(XNET_DIR)/defined.log) || { tail -20 $(XNET_DIR)/defined.log; exit 1; }
	@grep "^XCHECK" $(XNET_DIR)/defined.log
	@grep -q "^XCHECK PASS" $(XNET_DIR)/defined.log || { echo "xcheck netlist: no PASS line in defined.log"; exit 1; }
	@echo "xcheck netlist: unknown start, log in $(XNET_DIR)/unknown.log"
	$(call four_state_netlist_plusargs,$(XNET_DIR)/good/files.f,xcheck_tb,+netlist +unknown_start,$(XNET_DIR)/unknown.log) || { tail -20 $(XNET_DIR)/unknown.log; exit 1; }
	@grep "^XCHECK" $(XNET_DIR)/unknown.log
	@grep -q "^XCHECK PASS" $(XNET_DIR)/unknown.log || { echo "xcheck netlist: no PASS line in unknown.log"; exit 1; }
	$(XNET_PREPARE) --out $(XNET_DIR)/bad --break-port fill_tready
	@echo "xcheck netlist: bad input, log in $(XNET_DIR)/bad.log"
	@if $(call four_state_netlist_plusargs,$(XNET_DIR)/bad/files.f,xcheck_tb,+netlist,$(XNET_DIR)/bad.log); then echo "xcheck netlist: the bad input passed"; exit 1; fi
	@grep "^XCHECK" $(XNET_DIR)/bad.log
	@grep -q "^XCHECK FAIL.*fill_tready is x" $(XNET_DIR)/bad.log || { echo "xcheck netlist: the bad input did not fail on fill_tready"; tail -20 $(XNET_DIR)/bad.log; exit 1; }
ifneq ($(XNET_WATCH),)
	$(XNET_PREPARE) --out $(XNET_DIR)/bad_watch --watch $(XNET_WATCH) --break-flop $(XNET_WATCH)
	@echo "xcheck netlist: watched $(XNET_WATCH), bad input, log in $(XNET_DIR)/bad_watch.log"
	@if $(call four_state_netlist_plusargs,$(XNET_DIR)/bad_watch/files.f,xcheck_tb,+netlist +unknown_start,$(XNET_DIR)/bad_watch.log); then echo "xcheck netlist: the watched bad input passed"; exit 1; fi
	@grep "^XCHECK" $(XNET_DIR)/bad_watch.log
	@grep -q "^XCHECK FAIL.*the watched register is x" $(XNET_DIR)/bad_watch.log || { echo "xcheck netlist: the watched bad input did not fail on $(XNET_WATCH)"; tail -20 $(XNET_DIR)/bad_watch.log; exit 1; }
endif
	@echo "XCHECK NETLIST PASS: both starts clean on $(XNET_NETLIST)$(if $(XNET_WATCH), with $(XNET_WATCH) known), and the bad input$(if $(XNET_WATCH),s fail, fails) on fill_tready$(if $(XNET_WATCH), and on $(XNET_WATCH))"

# Scan shift simulation through every chain of the routed netlist, checked against the chain file of the
# routing stage, then three bad inputs that must fail: a netlist copy with the scan inputs of two flops swapped,
# a chain file that misses one flop, and a chain file with a broken line
SCAN_DIR := $(BUILD)/scan
SCAN_ODB ?= $(ROUTE_DIR)/final.odb
SCAN_NETLIST ?= $(ROUTE_DIR)/final.v
SCAN_CHAINS ?= $(ROUTE_DIR)/scan_chains.tsv
SCAN_MODELS := $(sort $(wildcard models/*.sv))
SCAN_SWAP := 0 500 2 500
SCAN_DROP_CHAIN := 8
SCAN_DROP_POSITION := 50
SCAN_MALFORMED := tests/cases/scan_bad/malformed_chains.tsv

# Bench and simulation of one scan shift run: $(1) folder, $(2) chain file, $(3) more options of the bench
define scan_run
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(2) --out $(1) \
	    --platform-dir $(PLATFORM_DIR) --models $(SCAN_MODELS) $(3)
	@echo "scan shift: simulation, log in $(1)/sim.log"
	$(call four_state_netlist,$(1)/files.f,scan_shift_tb,$(1)/sim.log) || { tail -20 $(1)/sim.log; exit 1; }
	@grep "^scan shift: bench done" $(1)/sim.log
endef

# A check that must fail with a message: $(1) folder, $(2) chain file, $(3) message
define scan_must_fail
	@if $(PYTHON) scripts/scan_shift.py check --chains $(2) --out $(1) > $(1)/check.log 2>&1; then \
	    cat $(1)/check.log; echo "scan shift: the bad input in $(1) passed"; exit 1; fi
	@grep "FAIL" $(1)/check.log
	@grep -q "$(3)" $(1)/check.log || { echo "scan shift: the bad input in $(1) failed for another reason"; exit 1; }
endef

.PHONY: scan-shift
scan-shift: $(SCAN_ODB)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/short $(SCAN_DIR)/malformed
	$(call scan_run,$(SCAN_DIR)/chains,$(SCAN_CHAINS),)
	$(PYTHON) scripts/scan_shift.py check --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/chains
	@echo "scan shift: bad input, scan inputs of chain $(word 1,$(SCAN_SWAP)) position $(word 2,$(SCAN_SWAP)) and chain $(word 3,$(SCAN_SWAP)) position $(word 4,$(SCAN_SWAP)) swapped"
	$(call scan_run,$(SCAN_DIR)/swapped,$(SCAN_CHAINS),--swap $(SCAN_SWAP))
	$(call scan_must_fail,$(SCAN_DIR)/swapped,$(SCAN_CHAINS),chain $(word 3,$(SCAN_SWAP)) FAIL: scan_out)
	@echo "scan shift: bad input, chain $(SCAN_DROP_CHAIN) without its flop at position $(SCAN_DROP_POSITION)"
	@awk -F'\t' -v OFS='\t' -v chain=$(SCAN_DROP_CHAIN) -v position=$(SCAN_DROP_POSITION) \
	    '$$1 == chain && $$2 == position { next } $$1 == chain && $$2 > position { $$2 = $$2 - 1 } { print }' \
	    $(SCAN_CHAINS) > $(SCAN_DIR)/short/scan_chains.tsv
	$(call scan_run,$(SCAN_DIR)/short,$(SCAN_DIR)/short/scan_chains.tsv,)
	$(call scan_must_fail,$(SCAN_DIR)/short,$(SCAN_DIR)/short/scan_chains.tsv,chain $(SCAN_DROP_CHAIN) FAIL: scan_out)
	@echo "scan shift: bad input, $(SCAN_MALFORMED)"
	@if $(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_MALFORMED) \
	    --out $(SCAN_DIR)/malformed --platform-dir $(PLATFORM_DIR) > $(SCAN_DIR)/malformed/check.log 2>&1; then \
	    echo "scan shift: the malformed chain file passed"; exit 1; fi
	@cat $(SCAN_DIR)/malformed/check.log
	@grep -q "line 3: cannot parse" $(SCAN_DIR)/malformed/check.log || { echo "scan shift: the malformed chain file failed for another reason"; exit 1; }
	@echo "SCAN SHIFT PASS: every chain shifts as its chain file says, and the three bad inputs fail"

# Checks of the testbench's mutants and aimed resets (tests/mutants)
MUTANT_DIR ?= $(BUILD)/mutants
FP32_ADD_SOURCES := rtl/wge_fp32_add.sv
RING_SIDE_SOURCES := rtl/wge_reset_sync.sv rtl/wge_sync.sv rtl/wge_clock_gate.sv rtl/wge_ring.sv \
    tests/mutants/ring_side.sv
COUNTER_SOURCES := rtl/wge_regs.sv rtl/wge_sync.sv tests/mutants/counter_carry_tb.sv
BENCH_SOURCES := $(RTL_FILES) $(sort $(wildcard models/*.sv)) tests/xcheck/icg_model.sv tb/wge_tb.sv

# Copy of some sources with a patch applied: $(1) folder, $(2) sources, $(3) patch
define patched_copy
	@rm -rf $(1) && mkdir -p $(1)
	@tar -cf - $(2) | tar -xf - -C $(1)
	@patch -s -p1 -d $(1) < $(3)
endef

# Proof of a patched unit against the original, through a netlist of the patched copy, which must also
# equal the copy's own reference. With differs, the original and the copy must be found different.
# $(1) name, $(2) top, $(3) clock, $(4) reset port or empty, $(5) sources, $(6) patch, $(7) equal or differs
define mutant_proof
	@echo "mutant proof: $(1), $(6) applied to $(2), want $(7)"
	@rm -rf $(MUTANT_DIR)/$(1)
	$(call patched_copy,$(MUTANT_DIR)/$(1)/copy,$(5),$(6))
	@mkdir -p $(MUTANT_DIR)/$(1)/original/in $(MUTANT_DIR)/$(1)/copy_ref/in
	$(call unit_netlist,$(2),$(MUTANT_DIR)/$(1)/original/in/net.v,$(MUTANT_DIR)/$(1)/original/in/stages,$(MUTANT_DIR)/$(1)/netlist.log,$(addprefix $(MUTANT_DIR)/$(1)/copy/,$(5)))
	$(call unit_reference,$(2),$(MUTANT_DIR)/$(1)/original/in/ref.v,$(MUTANT_DIR)/$(1)/original/reference.log,$(5))
	$(call unit_equivalence_job,$(MUTANT_DIR)/$(1)/original/job.yaml,$(2),$(3),$(4))
	$(if $(filter equal,$(7)),\
	    $(call equivalence,$$(realpath $(MUTANT_DIR)/$(1)/original),job.yaml,equiv.log) || { tail -5 $(MUTANT_DIR)/$(1)/original/equiv.log; exit 1; },\
	    $(call equivalence_differs,$$(realpath $(MUTANT_DIR)/$(1)/original),job.yaml,equiv.log))
	@tail -1 $(MUTANT_DIR)/$(1)/original/equiv.log
	$(if $(filter equal,$(7)),\
	    @cp -r $(MUTANT_DIR)/$(1)/original/in/net.v $(MUTANT_DIR)/$(1)/original/in/stages $(MUTANT_DIR)/$(1)/copy_ref/in/)
	$(if $(filter equal,$(7)),\
	    $(call unit_reference,$(2),$(MUTANT_DIR)/$(1)/copy_ref/in/ref.v,$(MUTANT_DIR)/$(1)/copy_ref/reference.log,$(addprefix $(MUTANT_DIR)/$(1)/copy/,$(5))))
	$(if $(filter equal,$(7)),\
	    $(call unit_equivalence_job,$(MUTANT_DIR)/$(1)/copy_ref/job.yaml,$(2),$(3),$(4)))
	$(if $(filter equal,$(7)),\
	    $(call equivalence,$$(realpath $(MUTANT_DIR)/$(1)/copy_ref),job.yaml,equiv.log) || { tail -5 $(MUTANT_DIR)/$(1)/copy_ref/equiv.log; exit 1; })
	$(if $(filter equal,$(7)),@tail -1 $(MUTANT_DIR)/$(1)/copy_ref/equiv.log)
endef

.PHONY: mutant-proof
mutant-proof:
	$(call mutant_proof,fp32_add_borrow,wge_fp32_add,clk,,$(FP32_ADD_SOURCES),tests/mutants/fp32_add_borrow.patch,equal)
	$(call mutant_proof,fp32_add_bit26,wge_fp32_add,clk,,$(FP32_ADD_SOURCES),tests/mutants/fp32_add_bit26.patch,differs)
	$(call mutant_proof,ring_acknowledge_reset,ring_side,ring_clk,ring_rst_n,$(RING_SIDE_SOURCES),tests/mutants/ring_acknowledge_reset.patch,equal)
	$(call mutant_proof,ring_acknowledge_held,ring_side,ring_clk,ring_rst_n,$(RING_SIDE_SOURCES),tests/mutants/ring_acknowledge_held.patch,differs)
	@echo "MUTANT PROOF PASS: both mutants equal their units, and both bad patches differ"

# Carry into the upper half of every register-file counter, from a preset placed by force and release,
# on the original and on the stall counter mutant, which must fail at bit 29
.PHONY: counter-carry
counter-carry:
	@rm -rf $(MUTANT_DIR)/counter_carry && mkdir -p $(MUTANT_DIR)/counter_carry
	@printf '%s\n' $(abspath $(COUNTER_SOURCES)) > $(MUTANT_DIR)/counter_carry/original.f
	@echo "counter carry: original, log in $(MUTANT_DIR)/counter_carry/original.log"
	$(call four_state,$(MUTANT_DIR)/counter_carry/original.f,counter_carry_tb,,$(MUTANT_DIR)/counter_carry/original.log) || { tail -20 $(MUTANT_DIR)/counter_carry/original.log; exit 1; }
	@grep "^counter carry:\|^COUNTER CARRY" $(MUTANT_DIR)/counter_carry/original.log
	@grep -q "^COUNTER CARRY PASS" $(MUTANT_DIR)/counter_carry/original.log || { echo "counter carry: no PASS line"; exit 1; }
	$(call patched_copy,$(MUTANT_DIR)/counter_carry/copy,$(COUNTER_SOURCES),tests/mutants/stall_count_bit29.patch)
	@printf '%s\n' $(abspath $(addprefix $(MUTANT_DIR)/counter_carry/copy/,$(COUNTER_SOURCES))) > $(MUTANT_DIR)/counter_carry/mutant.f
	@echo "counter carry: stall counter mutant, log in $(MUTANT_DIR)/counter_carry/mutant.log"
	@if $(call four_state,$(MUTANT_DIR)/counter_carry/mutant.f,counter_carry_tb,,$(MUTANT_DIR)/counter_carry/mutant.log); then echo "counter carry: the mutant passed"; exit 1; fi
	@grep "^ERROR\|^COUNTER CARRY" $(MUTANT_DIR)/counter_carry/mutant.log
	@grep -q "PERF_STALL_MAX reads .* across bit 29" $(MUTANT_DIR)/counter_carry/mutant.log || { echo "counter carry: the mutant failed for another reason"; exit 1; }
	@echo "COUNTER CARRY PASS: every counter carries into each upper bit, and the mutant fails at bit 29"

# Aimed resets of the register-access tests: the phase probe reads the internal handshake at each reset.
# Resets aimed one core cycle or one ring cycle late must miss, and two faulty copies must fail the bench.
# $(1) name, $(2) file list, $(3) plusargs
define access_run
	@echo "access probe: $(1), log in $(MUTANT_DIR)/access_probe/$(1).log"
	$(call four_state,$(2),wge_tb,$(3),$(MUTANT_DIR)/access_probe/$(1).log) || { tail -20 $(MUTANT_DIR)/access_probe/$(1).log; exit 1; }
	@grep "^PROBE\|^BENCH" $(MUTANT_DIR)/access_probe/$(1).log
	@tail -1 $(MUTANT_DIR)/access_probe/$(1).log | grep -q "^PROBE PASS" || { echo "access probe: $(1) did not pass"; exit 1; }
	@grep -q "^BENCH PASS" $(MUTANT_DIR)/access_probe/$(1).log || { echo "access probe: $(1), the bench did not pass"; exit 1; }
endef

# $(1) name, $(2) file list, $(3) plusargs, $(4) line that the failure must print
define access_must_fail
	@echo "access probe: bad input $(1), log in $(MUTANT_DIR)/access_probe/$(1).log"
	@$(call four_state,$(2),wge_tb,$(3),$(MUTANT_DIR)/access_probe/$(1).log); true
	@grep "^PROBE [PF]\|^BENCH\|^ERROR" $(MUTANT_DIR)/access_probe/$(1).log | head -4
	@grep -q "$(4)" $(MUTANT_DIR)/access_probe/$(1).log || { echo "access probe: the bad input $(1) did not fail as it must"; exit 1; }
endef

.PHONY: access-probe
access-probe:
	@rm -rf $(MUTANT_DIR)/access_probe && mkdir -p $(MUTANT_DIR)/access_probe
	@printf '%s\n' $(abspath $(BENCH_SOURCES) tb/access_phase_probe.sv) > $(MUTANT_DIR)/access_probe/probe.f
	$(call access_run,core,$(MUTANT_DIR)/access_probe/probe.f,+test=access_core_reset +seed=11)
	$(call access_run,ring,$(MUTANT_DIR)/access_probe/probe.f,+test=access_ring_reset +seed=12)
	$(call access_must_fail,core_late,$(MUTANT_DIR)/access_probe/probe.f,+test=access_core_reset +seed=11 +aim_shift_ns=1.25,PROBE FAIL)
	$(call access_must_fail,ring_late,$(MUTANT_DIR)/access_probe/probe.f,+test=access_ring_reset +seed=12 +aim_shift_ns=10,PROBE FAIL)
	$(call patched_copy,$(MUTANT_DIR)/access_probe/request_kept,$(BENCH_SOURCES),tests/mutants/ring_request_kept.patch)
	@printf '%s\n' $(abspath $(addprefix $(MUTANT_DIR)/access_probe/request_kept/,$(BENCH_SOURCES))) > $(MUTANT_DIR)/access_probe/request_kept.f
	$(call access_must_fail,request_kept,$(MUTANT_DIR)/access_probe/request_kept.f,+test=access_ring_reset +seed=12,^BENCH FAIL)
	$(call patched_copy,$(MUTANT_DIR)/access_probe/acknowledge_kept,$(BENCH_SOURCES),tests/mutants/core_acknowledge_kept.patch)
	@printf '%s\n' $(abspath $(addprefix $(MUTANT_DIR)/access_probe/acknowledge_kept/,$(BENCH_SOURCES))) > $(MUTANT_DIR)/access_probe/acknowledge_kept.f
	$(call access_must_fail,acknowledge_kept,$(MUTANT_DIR)/access_probe/acknowledge_kept.f,+test=access_core_reset +seed=11,^BENCH FAIL)
	@echo "ACCESS PROBE PASS: every aimed reset in its phase, late aims miss, and both faulty copies fail the bench"

# The three survivors of sign-off's mutant check in ECO B's rulebook reader, on the revision with both ECOs.
# Each patch mutates a copy of the ECO B RTL. The ECO B stream unit test and port latency case G must pass on
# copies b and c, and each mutant must fail the test named for it with the text given.
ECO_ANSWER_DIR := $(MUTANT_DIR)/eco_rulebook
ECO_ANSWER_COPIES = $(abspath $(ECO_ANSWER_DIR))/eco
ECO_ANSWER_LATENCY := $(sort $(wildcard models/*.sv)) tests/xcheck/icg_model.sv tests/throughput/tb_latency.sv
ECO_ANSWER_TIME_LIMIT_S := 600

# Patch of each survivor and the line that its failing test must print
ECO_ANSWER_WAIT_SKIP := tests/mutants/rulebook_wait_skip_dropped.patch
ECO_ANSWER_WAIT_SKIP_TEXT := ^case G continue: .*FAIL
ECO_ANSWER_TRACK_OPEN := tests/mutants/rulebook_track_open_inverted.patch
ECO_ANSWER_TRACK_OPEN_TEXT := continue of a run closed by a readout: continue mismatches
ECO_ANSWER_FIRST_ENTRY := tests/mutants/rulebook_first_entry_taken_as_marker.patch
ECO_ANSWER_FIRST_ENTRY_TEXT := buffer that begins with a pair entry: pairs issued

# Copy of the ECO B RTL with a mutant patch applied: $(1) name, $(2) patch
define eco_answer_mutant
	@echo "eco mutant answers: $(1), $(2) applied to a copy of the ECO B RTL"
	@rm -rf $(ECO_ANSWER_DIR)/$(1) && mkdir -p $(ECO_ANSWER_DIR)/$(1)
	@cp -r $(ECO_ANSWER_COPIES)/b/rtl $(ECO_ANSWER_DIR)/$(1)/
	@patch -s -p1 -d $(ECO_ANSWER_DIR)/$(1) < $(2)
endef

# The stream unit test of a copy's unit tree: $(1) name, $(2) tree (b or c), $(3) RTL folder, $(4) text that the
# failure must hold, or empty for a run that must pass. A failure counts only with the bench's own FAIL verdict.
define eco_answer_stream
	@mkdir -p $(ECO_ANSWER_DIR)/$(1)/stream
	@echo "eco mutant answers: $(1), stream test of tree $(2), log in $(ECO_ANSWER_DIR)/$(1)/stream.log"
	@$(PYTHON) $(ECO_ANSWER_COPIES)/unit/$(2)/tree/tests/unit/ctrl_run.py stream --build $(ECO_ANSWER_DIR)/$(1)/stream \
	    --rtl $(3) > $(ECO_ANSWER_DIR)/$(1)/stream.log 2>&1; \
	status=$$?; log=$(ECO_ANSWER_DIR)/$(1)/stream.log; \
	grep "\[tb\] [0-9]* checks\|\[tb\] PASS\|\[tb\] FAIL\|\[ctrl\] stream: FAIL" $$log; \
	$(if $(4),grep -m 3 "$(4)" $$log; \
	    [ $$status -ne 0 ] && grep -q "\[tb\] FAIL [0-9]" $$log && grep -q "$(4)" $$log || \
	    { echo "eco mutant answers: $(1) did not fail as it must"; exit 1; }, \
	    [ $$status -eq 0 ] && grep -q "^1 passed, 0 failed$$" $$log || \
	    { tail -20 $$log; echo "eco mutant answers: $(1) FAIL"; exit 1; })
endef

# Port latency case G on an RTL folder, in the simulator: $(1) name, $(2) RTL folder, $(3) text that the failure
# must hold, or empty for a run that must pass. Either way the bench must end with its verdict.
define eco_answer_latency
	@mkdir -p $(ECO_ANSWER_DIR)/$(1)
	@printf '%s\n' $(abspath $(2))/*.sv $(abspath $(ECO_ANSWER_LATENCY)) > $(ECO_ANSWER_DIR)/$(1)/latency.f
	@echo "eco mutant answers: $(1), latency case G, log in $(ECO_ANSWER_DIR)/$(1)/latency.log"
	@timeout $(ECO_ANSWER_TIME_LIMIT_S) $(call four_state,$(ECO_ANSWER_DIR)/$(1)/latency.f,tb_latency,\
	    +g_start=$(THROUGHPUT_G_START) +g_continue=$(THROUGHPUT_G_CONTINUE) +trace,$(ECO_ANSWER_DIR)/$(1)/latency.log); \
	status=$$?; log=$(ECO_ANSWER_DIR)/$(1)/latency.log; \
	grep "^case G\|^trace G\|^LATENCY" $$log; \
	[ $$status -eq 0 ] || { tail -20 $$log; echo "eco mutant answers: $(1) ended with status $$status"; exit 1; }; \
	$(if $(3),grep -q "^LATENCY FAIL" $$log && grep -q "$(3)" $$log || \
	    { echo "eco mutant answers: $(1) did not fail as it must"; exit 1; }, \
	    grep -q "^LATENCY PASS" $$log || { echo "eco mutant answers: $(1) FAIL"; exit 1; })
endef

.PHONY: eco-mutant-answers
eco-mutant-answers:
	@rm -rf $(ECO_ANSWER_DIR) && mkdir -p $(ECO_ANSWER_DIR)
	@echo "eco mutant answers: ECO copies and unit trees in $(ECO_ANSWER_COPIES)"
	@$(MAKE) --no-print-directory -f eco/Makefile ECO_DIR=$(ECO_ANSWER_COPIES) eco-copy \
	    $(ECO_ANSWER_COPIES)/unit/b/tree.stamp $(ECO_ANSWER_COPIES)/unit/c/tree.stamp
	$(call eco_answer_stream,stream_b,b,$(ECO_ANSWER_COPIES)/b/rtl,)
	$(call eco_answer_stream,stream_c,c,$(ECO_ANSWER_COPIES)/c/rtl,)
	$(call eco_answer_latency,latency_b,$(ECO_ANSWER_COPIES)/b/rtl,)
	$(call eco_answer_latency,latency_c,$(ECO_ANSWER_COPIES)/c/rtl,)
	$(call eco_answer_mutant,wait_skip_dropped,$(ECO_ANSWER_WAIT_SKIP))
	$(call eco_answer_latency,wait_skip_dropped,$(ECO_ANSWER_DIR)/wait_skip_dropped/rtl,$(ECO_ANSWER_WAIT_SKIP_TEXT))
	$(call eco_answer_mutant,track_open_inverted,$(ECO_ANSWER_TRACK_OPEN))
	$(call eco_answer_stream,track_open_inverted,b,$(ECO_ANSWER_DIR)/track_open_inverted/rtl,$(ECO_ANSWER_TRACK_OPEN_TEXT))
	$(call eco_answer_mutant,first_entry_taken_as_marker,$(ECO_ANSWER_FIRST_ENTRY))
	$(call eco_answer_stream,first_entry_taken_as_marker,b,$(ECO_ANSWER_DIR)/first_entry_taken_as_marker/rtl,$(ECO_ANSWER_FIRST_ENTRY_TEXT))
	@echo "ECO MUTANT ANSWERS PASS: the stream test and latency case G pass on copies b and c, latency case G fails on" \
	    "survivor 21, and the stream test fails on survivors 97 and 108"

# Hand-off views of a routed revision. Another revision gives its own database, netlist and name, for example
# make handoff HANDOFF_NAME=eco_b HANDOFF_ODB=build/eco_b/final.odb HANDOFF_NETLIST=build/eco_b/final.v
HANDOFF_NAME ?= base
HANDOFF_ODB ?= $(ROUTE_DIR)/final.odb
HANDOFF_NETLIST ?= $(ROUTE_DIR)/final.v
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))$(TOP).gds
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) \
    $(HANDOFF_DIR)/pin_table.rst

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@for corner in $(HANDOFF_CORNERS); do grep -q '^  cell ("$(TOP)")' $(HANDOFF_DIR)/$(TOP)_$$corner.lib || \
	    { echo "handoff: $(HANDOFF_DIR)/$(TOP)_$$corner.lib holds no cell $(TOP)"; exit 1; }; done
	@grep -H "^worst slack\|period_min" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/views_$(corner).log)
	@echo "handoff: $(HANDOFF_NAME) views in $(HANDOFF_DIR)"

# The revision by content. The layout is not remade from here, so that a revision without a rule of this
# Makefile (an ECO) takes the same path: build it first.
$(HANDOFF_DIR)/inputs.sha: FORCE
	@for file in $(HANDOFF_ODB) $(HANDOFF_NETLIST) $(HANDOFF_GDS); do test -s $$file || \
	    { echo "handoff: $$file is missing, build the revision first"; exit 1; }; done
	$(call stamp,$(HANDOFF_ODB) $(HANDOFF_NETLIST) $(HANDOFF_GDS),$(MACRO_LIBS) $(foreach corner,$(HANDOFF_CORNERS),$(call corner_libs,$(corner))))

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_NETLIST) $@

# Stand-alone constraints of one mode at one corner: the project's constraints read on the routed netlist with
# the corner's parasitics, in a session of their own as sign-off reads them, and written with literal objects and
# the port budgets resolved to numbers. $(1) mode, $(2) corner, $(3) the project's constraints
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC_SCRIPTS := $(call content,flow/handoff_sdc.tcl) $(call content,$(SIGNOFF_SDC_DIR)/sdc.tcl)
define handoff_sdc
	@echo "handoff: $(1) constraints at $(2), log in $(HANDOFF_DIR)/sdc_$(1)_$(2).log"
	@HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call corner_libs,$(2))" HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(2).spef) HANDOFF_SPEF_NAME=$(TOP)_$(2).spef \
	    HANDOFF_SOURCE_SDC=$(3) HANDOFF_SOURCE_SHA=$$(sha256sum < $(3) | cut -c1-12) HANDOFF_NAME=$(HANDOFF_NAME) \
	    HANDOFF_NETLIST_NAME=$(HANDOFF_NETLIST) HANDOFF_NETLIST_SHA=$$(sha256sum < $(HANDOFF_DIR)/$(TOP).v | cut -c1-12) \
	    HANDOFF_SDC_OUT=$(abspath $@) openroad -threads $(HANDOFF_SDC_THREADS) -no_splash -no_init -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; exit 1; }
	@grep "^handoff sdc:" $(HANDOFF_DIR)/sdc_$(1)_$(2).log
endef

$(HANDOFF_DIR)/$(TOP)_func_%.sdc: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(call content,$(FUNC_SDC)) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,func,$*,$(FUNC_SDC))

$(HANDOFF_DIR)/$(TOP)_shift_%.sdc: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(call content,$(SHIFT_SDC)) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,shift,$*,$(SHIFT_SDC))

# The views' session of one corner on sign-off's parasitics, and on the views' parasitics with the input drive
# put back, to trace a difference between the views' figures and sign-off's. Give the corner and sign-off's
# output folder of the revision, for example
# make handoff-views-check HANDOFF_NAME=eco_b HANDOFF_ODB=build/eco_b/final.odb CHECK_CORNER=SS \
#     SIGNOFF_OUT=build/signoff/wge-eco-b
CHECK_CORNER ?= SS
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
.PHONY: handoff-views-check
handoff-views-check: $(HANDOFF_DIR)/$(TOP)_$(CHECK_CORNER).spef $(HANDOFF_DIR)/views.sdc
	@test -s $(SIGNOFF_OUT)/parasitics/$(CHECK_CORNER).spef || \
	    { echo "handoff views check: no sign-off parasitics in $(SIGNOFF_OUT)/parasitics"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/views_check
	@{ cat $(HANDOFF_DIR)/views.sdc; grep '^set_driving_cell ' $(FUNC_SDC); } > $(HANDOFF_DIR)/views_check/driven.sdc
	@grep -q '^set_driving_cell ' $(HANDOFF_DIR)/views_check/driven.sdc || { echo "handoff views check: no driving cell in $(FUNC_SDC)"; exit 1; }
	@for case in signoff_spef:$(abspath $(SIGNOFF_OUT)/parasitics/$(CHECK_CORNER).spef):$(abspath $(HANDOFF_DIR)/views.sdc) \
	        driven:$(abspath $(HANDOFF_DIR)/$(TOP)_$(CHECK_CORNER).spef):$(abspath $(HANDOFF_DIR)/views_check/driven.sdc); do \
	    name=$${case%%:*}; rest=$${case#*:}; log=$(HANDOFF_DIR)/views_check/$${name}_$(CHECK_CORNER).log; \
	    HANDOFF_CORNER=$(CHECK_CORNER) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LIBS="$(call corner_libs,$(CHECK_CORNER))" \
	        CHECK_SPEF=$${rest%%:*} CHECK_SDC=$${rest#*:} $(call layout,flow/handoff_views_check.tcl,$$log) || { tail -20 $$log; exit 1; }; \
	    grep -q "^worst slack max" $$log && grep -q "^worst slack min" $$log || { echo "handoff views check: no worst slack in $$log"; exit 1; }; \
	    echo "handoff views check: $(HANDOFF_NAME) $(CHECK_CORNER), $$name: $$(grep '^worst slack' $$log | tr '\n' ' ')(log in $$log)"; \
	done
	@echo "handoff views check: $(HANDOFF_NAME) $(CHECK_CORNER), the views' own session: $$(grep '^worst slack' $(HANDOFF_DIR)/views_$(CHECK_CORNER).log | tr '\n' ' ')"

# Functional constraints without the input drive, because the timing model would count the driving cell
# into every arc and the top adds its own drivers
$(HANDOFF_DIR)/views.sdc: $(call content,$(FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $(FUNC_SDC) > $@.new
	@! grep -n 'set_driving_cell' $@.new || { echo "handoff: a set_driving_cell line is left in $@.new"; exit 1; }
	@mv $@.new $@

# LEF abstract, with the generated-file line in place of the program's own first line
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/inputs.sha $(call content,flow/handoff_lef.tcl)
	@echo "handoff: LEF abstract, log in $(HANDOFF_DIR)/lef.log"
	OUT_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	    $(call layout,flow/handoff_lef.tcl,$(HANDOFF_DIR)/lef.log) || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }
	{ echo '# Generated by make handoff with flow/handoff_lef.tcl. Do not edit.'; \
	  sed '1{/generated-by:/d}' $(HANDOFF_DIR)/abstract.lef; } > $@

# Liberty and SPEF of one corner, each corner in a session of its own
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/inputs.sha $(HANDOFF_DIR)/views.sdc \
        $(call content,flow/handoff_views.tcl)
	@echo "handoff: $* corner, log in $(HANDOFF_DIR)/views_$*.log"
	@OUT_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_CORNER=$* \
	    HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/views.sdc) HANDOFF_LIBS="$(call corner_libs,$*)" \
	    $(call layout,flow/handoff_views.tcl,$(HANDOFF_DIR)/views_$*.log) || { tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }
	{ echo '/* Generated by make handoff with flow/handoff_views.tcl, corner $*. Do not edit. */'; \
	  sed '1{/generated-by:/d}' $(HANDOFF_DIR)/$(TOP)_$*.lib.raw; } > $(HANDOFF_DIR)/$(TOP)_$*.lib
	@rm $(HANDOFF_DIR)/$(TOP)_$*.lib.raw

$(HANDOFF_DIR)/pin_table.rst: $(HANDOFF_DIR)/$(TOP).lef $(call content,scripts/pin_table.py)
	$(PYTHON) scripts/pin_table.py write --lef $< --out $@

# Hand-off constraints against the project's own: each mode and corner is timed twice on the hand-off netlist
# and parasitics, once with the project's constraints and once with the hand-off file. In the functional mode
# the slacks must agree within 1 ps. In the shift mode the hand-off file must time every endpoint, which the
# project's shift constraints do not, and its worst slacks must agree with sign-off's, setup within 10 ps and
# hold within 1 ps. Then each bad input, an edit of the functional or the shift SS file or of sign-off's
# figures, must fail with its listed messages. make handoff-sdc-check-eco-a, -eco-b and -eco-c check the ECO
# revisions.
HANDOFF_SDC_CHECK_DIR := $(HANDOFF_DIR)/sdc_check
HANDOFF_SDC_BAD := tests/cases/handoff_sdc_bad
HANDOFF_SDC_BAD_CASES := $(basename $(notdir $(wildcard $(HANDOFF_SDC_BAD)/*.sed)))
HANDOFF_SHIFT_BAD := tests/cases/handoff_sdc_shift_bad
HANDOFF_SHIFT_BAD_CASES := $(basename $(notdir $(wildcard $(HANDOFF_SHIFT_BAD)/*.expect)))
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
.SECONDARY: $(foreach check,$(HANDOFF_SDC_CHECKS),$(HANDOFF_SDC_CHECK_DIR)/project_$(check).figures)

# Worst slacks of sign-off's shift mode for each released revision and corner, which the hand-off shift files
# must meet. The table is committed. After a new layout, run sign-off with --only slack on each revision and
# generate it again, naming the checkout that sign-off read and each run's --out folder:
# make handoff-signoff-table SIGNOFF_ROOT=DIR SIGNOFF_RUNS="base=DIR eco_a=DIR eco_b=DIR eco_c=DIR"
HANDOFF_SIGNOFF_TABLE := handoff/shift_signoff.tsv
SIGNOFF_ROOT ?= .
.PHONY: handoff-signoff-table
handoff-signoff-table:
	@test -n "$(SIGNOFF_RUNS)" || { echo "handoff signoff table: give SIGNOFF_RUNS, REVISION=DIR for each sign-off run"; exit 1; }
	$(PYTHON) scripts/shift_signoff_table.py --root $(SIGNOFF_ROOT) $(addprefix --run ,$(SIGNOFF_RUNS)) --out $(HANDOFF_SIGNOFF_TABLE)

# One timing session of the check: $(1) role (project or handoff), $(2) mode, $(3) corner, $(4) constraints, $(5) log,
# $(6) sign-off's figures if not the committed table
define handoff_sdc_session
	CHECK_ROLE=$(1) CHECK_MODE=$(2) HANDOFF_CORNER=$(3) CHECK_SDC=$(4) \
	    CHECK_FIGURES=$(abspath $(HANDOFF_SDC_CHECK_DIR)/project_$(2)_$(3).figures) HANDOFF_LIBS="$(call corner_libs,$(3))" \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(3).spef) \
	    CHECK_REVISION=$(HANDOFF_NAME) CHECK_SIGNOFF_TABLE=$(abspath $(or $(6),$(HANDOFF_SIGNOFF_TABLE))) \
	    CHECK_NETLIST_SHA=$$(sha256sum < $(HANDOFF_DIR)/$(TOP).v | cut -c1-12) \
	    openroad -threads $(HANDOFF_SDC_THREADS) -no_splash -no_init -exit flow/handoff_sdc_check.tcl > $(5) 2>&1
endef

$(HANDOFF_SDC_CHECK_DIR)/project_func_%.figures: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef \
        $(call content,$(FUNC_SDC)) $(call content,flow/handoff_sdc_check.tcl) $(call content,$(SIGNOFF_SDC_DIR)/sdc.tcl)
	@mkdir -p $(@D)
	@echo "handoff sdc check: func $* with $(FUNC_SDC), log in $(@D)/project_func_$*.log"
	@$(call handoff_sdc_session,project,func,$*,$(FUNC_SDC),$(@D)/project_func_$*.log) || \
	    { grep "^handoff sdc check\|Error" $(@D)/project_func_$*.log; exit 1; }

$(HANDOFF_SDC_CHECK_DIR)/project_shift_%.figures: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef \
        $(call content,$(SHIFT_SDC)) $(call content,flow/handoff_sdc_check.tcl) $(call content,$(SIGNOFF_SDC_DIR)/sdc.tcl)
	@mkdir -p $(@D)
	@echo "handoff sdc check: shift $* with $(SHIFT_SDC), log in $(@D)/project_shift_$*.log"
	@$(call handoff_sdc_session,project,shift,$*,$(SHIFT_SDC),$(@D)/project_shift_$*.log) || \
	    { grep "^handoff sdc check\|Error" $(@D)/project_shift_$*.log; exit 1; }

$(HANDOFF_SDC_CHECK_DIR)/%.pass: $(HANDOFF_SDC_CHECK_DIR)/project_%.figures $(HANDOFF_DIR)/$(TOP)_%.sdc
	@echo "handoff sdc check: $* with $(HANDOFF_DIR)/$(TOP)_$*.sdc, log in $(@D)/$*.log"
	@rm -f $@
	@$(call handoff_sdc_session,handoff,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(abspath $(HANDOFF_DIR)/$(TOP)_$*.sdc),$(@D)/$*.log) || \
	    { grep "^handoff sdc check\|^HANDOFF\|Error" $(@D)/$*.log; exit 1; }
	@grep "^handoff sdc check: .*\(_ps \|compared\|check_setup\|disabled\)" $(@D)/$*.log
	@touch $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_CHECK_DIR)/shift_$(corner).pass): $(call content,$(HANDOFF_SIGNOFF_TABLE))

$(HANDOFF_SDC_CHECK_DIR)/bad_%.failed: $(HANDOFF_SDC_BAD)/%.sed $(HANDOFF_SDC_BAD)/%.expect \
        $(HANDOFF_SDC_CHECK_DIR)/project_func_SS.figures $(HANDOFF_DIR)/$(TOP)_func_SS.sdc
	@echo "handoff sdc check: bad input $(HANDOFF_SDC_BAD)/$*.sed, log in $(@D)/bad_$*.log"
	@rm -f $@
	sed -f $< $(HANDOFF_DIR)/$(TOP)_func_SS.sdc > $(@D)/bad_$*.sdc
	@! cmp -s $(@D)/bad_$*.sdc $(HANDOFF_DIR)/$(TOP)_func_SS.sdc || { echo "handoff sdc check: $< changed nothing"; exit 1; }
	@if $(call handoff_sdc_session,handoff,func,SS,$(abspath $(@D)/bad_$*.sdc),$(@D)/bad_$*.log); then \
	    grep "^handoff sdc check" $(@D)/bad_$*.log; echo "handoff sdc check: the bad input $* passed"; exit 1; fi
	@grep "FAIL" $(@D)/bad_$*.log | head -4
	@while IFS= read -r message; do grep -qF "$$message" $(@D)/bad_$*.log || \
	    { echo "handoff sdc check: the bad input $* did not fail on: $$message"; exit 1; }; done < $(HANDOFF_SDC_BAD)/$*.expect
	@touch $@

# Each bad shift input edits the shift SS file (NAME.sed), sign-off's figures (NAME.table.sed) or both
$(HANDOFF_SDC_CHECK_DIR)/bad_shift_%.failed: $(HANDOFF_SHIFT_BAD)/%.expect $(wildcard $(HANDOFF_SHIFT_BAD)/*.sed) \
        $(HANDOFF_SDC_CHECK_DIR)/project_shift_SS.figures $(HANDOFF_DIR)/$(TOP)_shift_SS.sdc $(call content,$(HANDOFF_SIGNOFF_TABLE))
	@echo "handoff sdc check: bad shift input $*, log in $(@D)/bad_shift_$*.log"
	@rm -f $@
	@cp $(HANDOFF_DIR)/$(TOP)_shift_SS.sdc $(@D)/bad_shift_$*.sdc
	@cp $(HANDOFF_SIGNOFF_TABLE) $(@D)/bad_shift_$*.tsv
	@if test -f $(HANDOFF_SHIFT_BAD)/$*.sed; then sed -f $(HANDOFF_SHIFT_BAD)/$*.sed $(HANDOFF_DIR)/$(TOP)_shift_SS.sdc > $(@D)/bad_shift_$*.sdc; fi
	@if test -f $(HANDOFF_SHIFT_BAD)/$*.table.sed; then sed -f $(HANDOFF_SHIFT_BAD)/$*.table.sed $(HANDOFF_SIGNOFF_TABLE) > $(@D)/bad_shift_$*.tsv; fi
	@! { cmp -s $(@D)/bad_shift_$*.sdc $(HANDOFF_DIR)/$(TOP)_shift_SS.sdc && cmp -s $(@D)/bad_shift_$*.tsv $(HANDOFF_SIGNOFF_TABLE); } || \
	    { echo "handoff sdc check: the bad shift input $* changed nothing"; exit 1; }
	@if $(call handoff_sdc_session,handoff,shift,SS,$(abspath $(@D)/bad_shift_$*.sdc),$(@D)/bad_shift_$*.log,$(@D)/bad_shift_$*.tsv); then \
	    grep "^handoff sdc check" $(@D)/bad_shift_$*.log; echo "handoff sdc check: the bad shift input $* passed"; exit 1; fi
	@grep "FAIL" $(@D)/bad_shift_$*.log | head -4
	@while IFS= read -r message; do grep -qF "$$message" $(@D)/bad_shift_$*.log || \
	    { echo "handoff sdc check: the bad shift input $* did not fail on: $$message"; exit 1; }; done < $(HANDOFF_SHIFT_BAD)/$*.expect
	@touch $@

.PHONY: handoff-sdc-check
handoff-sdc-check: $(foreach check,$(HANDOFF_SDC_CHECKS),$(HANDOFF_SDC_CHECK_DIR)/$(check).pass) \
        $(foreach case,$(HANDOFF_SDC_BAD_CASES),$(HANDOFF_SDC_CHECK_DIR)/bad_$(case).failed) \
        $(foreach case,$(HANDOFF_SHIFT_BAD_CASES),$(HANDOFF_SDC_CHECK_DIR)/bad_shift_$(case).failed)
	@test -n "$(HANDOFF_SDC_BAD_CASES)" || { echo "handoff sdc check: no bad input in $(HANDOFF_SDC_BAD)"; exit 1; }
	@test -n "$(HANDOFF_SHIFT_BAD_CASES)" || { echo "handoff sdc check: no bad input in $(HANDOFF_SHIFT_BAD)"; exit 1; }
	@grep -h "^handoff sdc check: .*\(setup_wns_ps\|hold_wns_ps\|compared\|unconstrained\|with CLK to GCLK\)" \
	    $(foreach check,$(HANDOFF_SDC_CHECKS),$(HANDOFF_SDC_CHECK_DIR)/$(check).log)
	@echo "HANDOFF SDC CHECK PASS: $(HANDOFF_NAME), $(words $(HANDOFF_SDC_CHECKS)) hand-off files agree with the project's constraints or sign-off, and $(words $(HANDOFF_SDC_BAD_CASES) $(HANDOFF_SHIFT_BAD_CASES)) bad inputs fail"

.PHONY: handoff-sdc-check-eco-a handoff-sdc-check-eco-b handoff-sdc-check-eco-c
handoff-sdc-check-eco-a: handoff-eco-a
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_NAME=eco_a HANDOFF_ODB=$(BUILD)/eco_a/final.odb \
	    HANDOFF_NETLIST=$(BUILD)/eco_a/final.v

handoff-sdc-check-eco-b: handoff-eco-b
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_NAME=eco_b HANDOFF_ODB=$(BUILD)/eco_b/final.odb \
	    HANDOFF_NETLIST=$(BUILD)/eco_b/final.v

handoff-sdc-check-eco-c: handoff-eco-c
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_NAME=eco_c HANDOFF_ODB=$(BUILD)/eco_c/final.odb \
	    HANDOFF_NETLIST=$(BUILD)/eco_c/final.v

# Pin order table against the committed LEF abstract and the floorplan's pin script, then the bad cases
PIN_CHECK_DIR := $(BUILD)/pin_check
PINS_BAD := tests/cases/pins_bad
PINS_BAD_MESSAGES := pin fill_tvalid on the left edge, the floorplan has top|pin rb_tlast on M4, the floorplan has M5|$\
    pin core_rst_n at 103.404 um, the floorplan has 103.500 um|pin scan_en is in the table but not placed|$\
    pin ring_clk is placed by the floorplan but missing

.PHONY: pin-check
pin-check: $(FLOORPLAN_DIR)/floorplan.odb
	@rm -rf $(PIN_CHECK_DIR) && mkdir -p $(PIN_CHECK_DIR)
	$(PYTHON) scripts/pin_table.py check --table doc/pin_table.rst --pins $(FLOORPLAN_DIR)/pins.tcl --lef handoff/base/$(TOP).lef
	@echo "pin check: bad input $(PINS_BAD)/pins.tcl, log in $(PIN_CHECK_DIR)/bad.log"
	@if $(PYTHON) scripts/pin_table.py check --table $(PINS_BAD)/pin_table.rst --pins $(PINS_BAD)/pins.tcl \
	    > $(PIN_CHECK_DIR)/bad.log 2>&1; then cat $(PIN_CHECK_DIR)/bad.log; echo "pin check: the bad input passed"; exit 1; fi
	@cat $(PIN_CHECK_DIR)/bad.log
	@messages='$(PINS_BAD_MESSAGES)'; IFS='|'; for message in $$messages; do grep -qF "$$message" $(PIN_CHECK_DIR)/bad.log || \
	    { echo "pin check: the bad input did not fail on: $$message"; exit 1; }; done
	@echo "pin check: bad input $(PINS_BAD)/unparsed.tcl, log in $(PIN_CHECK_DIR)/unparsed.log"
	@if $(PYTHON) scripts/pin_table.py check --table $(PINS_BAD)/pin_table.rst --pins $(PINS_BAD)/unparsed.tcl \
	    > $(PIN_CHECK_DIR)/unparsed.log 2>&1; then cat $(PIN_CHECK_DIR)/unparsed.log; echo "pin check: the unparsed line passed"; exit 1; fi
	@cat $(PIN_CHECK_DIR)/unparsed.log
	@grep -q "unparsed.tcl:4: cannot parse" $(PIN_CHECK_DIR)/unparsed.log || { echo "pin check: the unparsed line failed for another reason"; exit 1; }
	@echo "PIN CHECK PASS: the table matches the LEF abstract and the floorplan, and both bad inputs fail"

# ECO A, ECO B and ECO C on the routed layout. Each patch's RTL is synthesized whole (eco/Makefile), its
# changed cones are found against the routed netlist of the revision before it and copied into that
# revision's database (flow/eco.tcl). ECO A starts from the base layout, ECO B from ECO A, ECO C from ECO B.
ECO_PATCH_DIR ?= $(BUILD)/eco
ECO_BASE_DIR ?= $(ROUTE_DIR)
ECO_SCRIPTS := flow/eco.tcl flow/eco_edits.tcl flow/scan_trace.tcl flow/spares_keep.tcl flow/modes.tcl \
    flow/load.tcl flow/settings.tcl tools/routed_repair.tcl

.PHONY: eco-a eco-b
eco-a: $(BUILD)/eco_a/$(TOP).gds $(BUILD)/eco_a/equiv/report.json $(BUILD)/eco_a/scan_shift.log \
       $(BUILD)/eco_a/xcheck.log $(BUILD)/eco_a/own_checks.log
	@cat $(BUILD)/eco_a/eco.summary
eco-b: $(BUILD)/eco_b/$(TOP).gds $(BUILD)/eco_b/equiv/report.json $(BUILD)/eco_b/scan_shift.log \
       $(BUILD)/eco_b/xcheck.log $(BUILD)/eco_b/own_checks.log
	@cat $(BUILD)/eco_b/eco.summary

# Patched copies of the RTL and the synthesis of each, by the rules of eco/Makefile. The stamp stands for
# both netlists: eco/Makefile includes this file, and a rule here for the netlists themselves would take
# the place of its own and call it again without end.
$(ECO_PATCH_DIR)/synth.stamp: $(call content,$(RTL_LIST) eco/a/rtl.patch eco/b/rtl.patch eco/c/rtl.patch $(FUNC_SDC) tools/synth.tcl)
	$(MAKE) --no-print-directory -f eco/Makefile BUILD=$(BUILD) ECO_DIR=$(ECO_PATCH_DIR) eco-copy eco-synth
	@touch $@

# One ECO: $(1) patch (a or b), $(2) folder of the revision it starts from
define eco_layout
ECO_$(1)_DIR := $(BUILD)/eco_$(1)
ECO_$(1)_RTL := $(addprefix $(ECO_PATCH_DIR)/$(1)/,$(RTL_LIST))
ECO_$(1)_SYNTH := $(ECO_PATCH_DIR)/synth.stamp

# Changed cones and new flops, found against the routed netlist and proved
$$(ECO_$(1)_DIR)/edits.tsv: $(2)/final.odb $(ECO_PATCH_DIR)/synth.stamp $$(call content,scripts/eco_cones.py)
	@mkdir -p $$(@D)
	@echo "eco $(1): cones, log in $$(@D)/cones.log"
	$(PYTHON) scripts/eco_cones.py --old $(2)/final.v --new $(ECO_PATCH_DIR)/synth/$(1)/$(TOP).v \
	    --liberty $(SS_LIBS) $(MACRO_LIBS) --prefix eco_$(1) --inserted-ports scan_out \
	    --edits $$@.new --report $$(@D)/cones.rpt > $$(@D)/cones.log 2>&1 || { tail -5 $$(@D)/cones.log; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$(@D)/cones.log

# The edits in the layout, routed, repaired and filled
$$(ECO_$(1)_DIR)/final.odb: export OUT_DIR = $$(abspath $$(ECO_$(1)_DIR))
$$(ECO_$(1)_DIR)/final.odb: export ECO_START_ODB = $$(abspath $(2)/final.odb)
$$(ECO_$(1)_DIR)/final.odb: export ECO_START_SPEF = $$(abspath $(2)/final.spef)
$$(ECO_$(1)_DIR)/final.odb: export ECO_EDITS = $$(abspath $$(ECO_$(1)_DIR)/edits.tsv)
$$(ECO_$(1)_DIR)/final.odb: export ECO_PREFIX = eco_$(1)
$$(ECO_$(1)_DIR)/final.odb: export SDC_FILE = $$(abspath $(FUNC_SDC))
$$(ECO_$(1)_DIR)/final.odb: export SHIFT_SDC_FILE = $$(abspath $(SHIFT_SDC))
$$(ECO_$(1)_DIR)/final.odb: $$(ECO_$(1)_DIR)/edits.tsv $(2)/final.odb $(2)/final.spef $$(call content,$(ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC))
	@echo "eco $(1): layout, log in $$(@D)/eco.log"
	$$(call layout,flow/eco.tcl,$$(@D)/eco.log) || { tail -20 $$(@D)/eco.log; exit 1; }
	@grep "^eco: cells_\|^eco: setup_\|^eco: hold_" $$(@D)/eco.log
$$(ECO_$(1)_DIR)/final.spef $$(ECO_$(1)_DIR)/final.v: $$(ECO_$(1)_DIR)/final.odb ;
endef

# The checks of one routed ECO revision: $(1) patch
define eco_checks
$$(ECO_$(1)_DIR)/$(TOP).gds: $$(ECO_$(1)_DIR)/final.odb $$(call content,scripts/merge_gds.py)
	$(PYTHON) scripts/merge_gds.py --def $$(ECO_$(1)_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cell-gds $(CELL_GDS) --top $(TOP) --allow-abstract fakeram --gds $$@

# Equivalence of the routed ECO netlist with the patched RTL, with the macros of the base
$$(ECO_$(1)_DIR)/equiv/report.json: private RTL_FILES = $$(ECO_$(1)_RTL)
$$(ECO_$(1)_DIR)/equiv/report.json: $$(ECO_$(1)_DIR)/final.odb $$(ECO_$(1)_SYNTH) $$(call content,tools/tools.mk scripts/drop_ports.py)
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	$$(call equivalence_reference,$$(@D)/in/ref.v,$$(@D)/reference.log)
	$(PYTHON) scripts/drop_ports.py --ports scan_out $$(ECO_$(1)_RENAME) < $$(ECO_$(1)_DIR)/final.v > $$(@D)/in/net.v
	cp -r $(ECO_PATCH_DIR)/synth/$(1)/stages $$(@D)/in/stages
	$$(call equivalence_job,$$(@D)/job.yaml)
	$$(call equivalence,$$$$(realpath $$(@D)),job.yaml,equiv.log) || { tail -20 $$(@D)/equiv.log; exit 1; }
	@tail -3 $$(@D)/equiv.log

# Scan shift simulation through every chain of the ECO netlist, with the bad inputs of scan-shift
$$(ECO_$(1)_DIR)/scan_shift.log: $$(ECO_$(1)_DIR)/final.odb $$(call content,scripts/scan_shift.py)
	@echo "eco $(1): scan shift, log in $$@"
	$(MAKE) --no-print-directory scan-shift BUILD=$(BUILD) SCAN_DIR=$$(ECO_$(1)_DIR)/scan \
	    SCAN_ODB=$$(ECO_$(1)_DIR)/final.odb SCAN_NETLIST=$$(ECO_$(1)_DIR)/final.v \
	    SCAN_CHAINS=$$(ECO_$(1)_DIR)/scan_chains.tsv > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^SCAN SHIFT PASS" $$@

# Four-state reset check on the patched RTL and on the routed ECO netlist, each with its bad input
$$(ECO_$(1)_DIR)/xcheck.log: $$(ECO_$(1)_DIR)/final.odb $$(ECO_$(1)_SYNTH) \
    $$(call content,tests/xcheck/xcheck_tb.sv scripts/netlist_xcheck.py $(XCHECK_BAD_PATCH) $$(ECO_$(1)_WATCH_FILES))
	@echo "eco $(1): four-state checks, log in $$@"
	{ $(MAKE) --no-print-directory xcheck BUILD=$(BUILD) XCHECK_DIR=$$(ECO_$(1)_DIR)/xcheck \
	      RTL_FILES="$$(ECO_$(1)_RTL)" XCHECK_BAD_FILE=$(ECO_PATCH_DIR)/$(1)/rtl/wge_fill.sv $$(ECO_$(1)_WATCH) && \
	  $(MAKE) --no-print-directory xcheck-netlist BUILD=$(BUILD) XNET_DIR=$$(ECO_$(1)_DIR)/xcheck_netlist \
	      XNET_NETLIST=$$(ECO_$(1)_DIR)/final.v $$(ECO_$(1)_NETLIST_WATCH); } > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^XCHECK PASS\|^XCHECK NETLIST PASS" $$@

# The routed ECO revision's timing report on extracted wires, and the base's own checks on it: insertion
# delay of every core clock sink against the cap, and the SLVT share
$$(ECO_$(1)_DIR)/report/final.summary: export OUT_DIR = $$(abspath $$(ECO_$(1)_DIR)/report)
$$(ECO_$(1)_DIR)/report/final.summary: export REPORT_ODB = $$(abspath $$(ECO_$(1)_DIR)/final.odb)
$$(ECO_$(1)_DIR)/report/final.summary: export REPORT_STAGE = final
$$(ECO_$(1)_DIR)/report/final.summary: export REPORT_CLOCKS = propagated
$$(ECO_$(1)_DIR)/report/final.summary: export REPORT_PARASITICS = extracted
$$(ECO_$(1)_DIR)/report/final.summary: export SDC_FILE = $(abspath $(FUNC_SDC))
$$(ECO_$(1)_DIR)/report/final.summary: $$(ECO_$(1)_DIR)/final.odb $$(call content,flow/report.tcl $(FUNC_SDC))
	@mkdir -p $$(@D)
	$$(call layout,flow/report.tcl,$$(@D)/report.log) || { tail -20 $$(@D)/report.log; exit 1; }

$$(ECO_$(1)_DIR)/own_checks.log: $$(ECO_$(1)_DIR)/report/final.summary $$(call content,scripts/check_clock.py scripts/check_slvt.py)
	{ $$(call clock_slvt_checks,$$(ECO_$(1)_DIR)/report/final.latency.tsv,$$(ECO_$(1)_DIR)/final.def); } \
	    > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef
$(eval $(call eco_layout,a,$(ECO_BASE_DIR)))
$(eval $(call eco_layout,b,$(BUILD)/eco_a))
$(eval $(call eco_checks,a))
$(eval $(call eco_checks,b))

# ECO C on the routed revision with both ECOs, by the same rules as ECO A and ECO B. The four-state check of
# its RTL also watches the record that ECO C adds, a register with a reset.
ECO_c_WATCH := XCHECK_WATCH=u_gather.run_filled XCHECK_WATCH_BAD_FILE=$(ECO_PATCH_DIR)/c/rtl/wge_gather.sv \
    XCHECK_WATCH_BAD_PATCH=tests/cases/xcheck_bad/run_filled_no_reset.patch
ECO_c_WATCH_FILES := tests/cases/xcheck_bad/run_filled_no_reset.patch
$(eval $(call eco_layout,c,$(BUILD)/eco_b))

.PHONY: eco-c
eco-c: $(BUILD)/eco_c/$(TOP).gds $(BUILD)/eco_c/equiv/report.json $(BUILD)/eco_c/scan_shift.log \
       $(BUILD)/eco_c/xcheck.log $(BUILD)/eco_c/own_checks.log
	@cat $(BUILD)/eco_c/eco.summary

$(eval $(call eco_checks,c))

# The 1 GHz grade: a copy of revision C's RTL, unchanged, laid out again from synthesis at 1.0 ns in its
# own build folder by the rules above, with its own constraints and layout settings
GRADE_DIR := $(BUILD)/grade
GRADE_SOURCE_DIR := $(GRADE_DIR)/src
GRADE_RTL := $(addprefix $(GRADE_SOURCE_DIR)/,$(RTL_LIST))
GRADE_HANDOFF := $(GRADE_DIR)/handoff/wge_1ghz
# The grade keeps the pins of the base, which every ECO revision kept too
GRADE_PINS := $(FLOORPLAN_DIR)/pins.tcl
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL)" \
    FUNC_SDC=constraints/wge_1ghz_func.sdc SHIFT_SDC=constraints/wge_1ghz_shift.sdc FLOW_SETTINGS=flow/settings_1ghz.tcl \
    PIN_PLACEMENT=$(abspath $(GRADE_PINS))
# The four-state checks also watch the record of ECO C, which the grade keeps as a register with a reset
GRADE_WATCH := XCHECK_WATCH=u_gather.run_filled XCHECK_WATCH_BAD_FILE=$(GRADE_SOURCE_DIR)/rtl/wge_gather.sv \
    XCHECK_WATCH_BAD_PATCH=tests/cases/xcheck_bad/run_filled_no_reset.patch

.PHONY: grade-rtl grade-copy grade grade-place grade-checks grade-handoff grade-handoff-sdc-check
grade-rtl: $(GRADE_SOURCE_DIR)/rtl.stamp
grade-copy: $(GRADE_SOURCE_DIR)/rtl.stamp $(FLOORPLAN_DIR)/floorplan.odb

$(GRADE_SOURCE_DIR)/rtl.stamp: $(call content,$(RTL_LIST) eco/a/rtl.patch eco/b/rtl.patch eco/c/rtl.patch)
	$(MAKE) --no-print-directory -f eco/Makefile BUILD=$(BUILD) ECO_DIR=$(ECO_PATCH_DIR) eco-copy
	@rm -rf $(GRADE_SOURCE_DIR) && mkdir -p $(GRADE_SOURCE_DIR)
	cp -r $(ECO_PATCH_DIR)/c/rtl $(GRADE_SOURCE_DIR)/
	@touch $@

# Synthesis to placement, with the reports and checks that CI runs on the base, and the early sign-off
.PHONY: grade-early
grade-place: grade-copy
	$(GRADE_MAKE) ci-flow
grade-early: grade-place
	$(GRADE_MAKE) early EARLY_CONFIG=signoff/$(TOP)_1ghz.toml

# Synthesis to GDS with the layout's own checks and the equivalence of the routed netlist with the grade's RTL
grade: grade-copy
	$(GRADE_MAKE) layout slack-by-unit

# Four-state checks of the grade's RTL and routed netlist, and the scan shift through every chain
grade-checks: grade
	$(GRADE_MAKE) xcheck XCHECK_BAD_FILE=$(GRADE_SOURCE_DIR)/rtl/wge_fill.sv $(GRADE_WATCH)
	$(GRADE_MAKE) xcheck-netlist
	$(GRADE_MAKE) scan-shift

# Hand-off views of the grade and the check of their constraints
grade-handoff: grade
	$(GRADE_MAKE) handoff HANDOFF_NAME=wge_1ghz
grade-handoff-sdc-check: grade-handoff
	$(GRADE_MAKE) handoff-sdc-check HANDOFF_NAME=wge_1ghz

# Lines of make signoff, each a make of its own after what they share: the base's checks and views, the ECO
# chain with its views, and the grade, which takes the base's pins and the ECO copies of the RTL. The ECO
# syntheses come first, because they make the copies too and two makes must not write them at once.
signoff-base: layout
	$(MAKE) --no-print-directory xcheck xcheck-netlist scan-shift handoff handoff-sdc-check

signoff-ecos: layout $(ECO_PATCH_DIR)/synth.stamp
	$(MAKE) --no-print-directory eco-a handoff-eco-a handoff-sdc-check-eco-a eco-b handoff-eco-b handoff-sdc-check-eco-b \
	    eco-c handoff-eco-c handoff-sdc-check-eco-c

signoff-grade: $(FLOORPLAN_DIR)/floorplan.odb $(ECO_PATCH_DIR)/synth.stamp
	$(MAKE) --no-print-directory grade grade-checks grade-handoff grade-handoff-sdc-check

# Revision D: its layout, its own checks and its views. It reads the grade's copy of revision C's RTL, which the
# grade's line makes, so it starts after that line.
signoff-revd: signoff-grade
	$(MAKE) --no-print-directory revd-layout revd-checks revd-handoff revd-handoff-sdc-check

# The ECO benches' trees, whose make copies the RTL too
signoff-trees: $(ECO_PATCH_DIR)/synth.stamp
	$(MAKE) --no-print-directory eco-trees

# The bench before its aims were derived from the clock periods (BENCH_COMPARE_REF) against the bench now,
# on the RTL of the base, ECO A, eco_b and revision C, each run of each revision's design.json at 1.25 ns.
# The logs must be equal line for line but for the new lines that start with AIM, which print a derivation.
# The comparison script must fail on its bad inputs first (test-checks runs them as well).
BENCH_COMPARE_REF ?= 34adc56
BENCH_COMPARE_DIR := $(BUILD)/bench_compare
BENCH_COMPARE_REVISIONS := base:design.json eco_a:eco/a/design.json eco_b:eco/b/design.json eco_c:eco/c/design.json
.PHONY: bench-compare
bench-compare:
	$(MAKE) --no-print-directory eco-trees
	@rm -rf $(BENCH_COMPARE_DIR) && mkdir -p $(BENCH_COMPARE_DIR)/old
	@! $(PYTHON) scripts/bench_compare.py --table $(BENCH_COMPARE_DIR)/bad.rst --ignore "AIM " \
	    bad=tests/cases/bench_compare_bad/runs.tsv > $(BENCH_COMPARE_DIR)/bad.log 2>&1 || \
	    { cat $(BENCH_COMPARE_DIR)/bad.log; echo "bench compare: the bad input passed"; exit 1; }
	@echo "bench compare: the bad input fails: $$(grep -c 'NOT EQUAL' $(BENCH_COMPARE_DIR)/bad.log) runs not equal"
	git show $(BENCH_COMPARE_REF):tb/wge_tb.sv > $(BENCH_COMPARE_DIR)/old/base.sv
	@previous=base; for copy in a b c; do \
	    git show $(BENCH_COMPARE_REF):eco/$$copy/tb.patch > $(BENCH_COMPARE_DIR)/old/$$copy.patch || exit 1; \
	    cp $(BENCH_COMPARE_DIR)/old/$$previous.sv $(BENCH_COMPARE_DIR)/old/$$copy.sv; \
	    patch -s $(BENCH_COMPARE_DIR)/old/$$copy.sv < $(BENCH_COMPARE_DIR)/old/$$copy.patch || exit 1; previous=$$copy; \
	done
	@printf '%s\n' $(abspath $(RTL_FILES) $(sort $(wildcard models/*.sv)) tests/xcheck/icg_model.sv) > $(BENCH_COMPARE_DIR)/base.rtl.f
	@for copy in a b c; do grep -v '/tb/wge_tb.sv$$' $(ECO_PATCH_DIR)/tree/$$copy/bench.f > $(BENCH_COMPARE_DIR)/eco_$$copy.rtl.f; done
	@status=0; \
	for item in $(BENCH_COMPARE_REVISIONS); do \
	    name=$${item%%:*}; design=$${item#*:}; copy=$${name#eco_}; \
	    if [ $$name = base ]; then new=$(abspath tb/wge_tb.sv); old=$(BENCH_COMPARE_DIR)/old/base.sv; \
	    else new=$(ECO_PATCH_DIR)/tree/$$copy/tb/wge_tb.sv; old=$(BENCH_COMPARE_DIR)/old/$$copy.sv; fi; \
	    mkdir -p $(BENCH_COMPARE_DIR)/$$name; \
	    { cat $(BENCH_COMPARE_DIR)/$$name.rtl.f; echo $$old; } > $(BENCH_COMPARE_DIR)/$$name/old.f; \
	    { cat $(BENCH_COMPARE_DIR)/$$name.rtl.f; echo $$new; } > $(BENCH_COMPARE_DIR)/$$name/new.f; \
	    $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design \
	        > $(BENCH_COMPARE_DIR)/$$name/runs.txt || exit 1; \
	    : > $(BENCH_COMPARE_DIR)/$$name/list.tsv; \
	    while read -r args; do \
	        run=$$(echo "$$args" | sed 's/+vectors=[^ ]*//; s/[+= ]\+/_/g; s/^_//; s/_$$//'); \
	        for bench in old new; do \
	            $(call four_state,$(BENCH_COMPARE_DIR)/$$name/$$bench.f,wge_tb,$$args +period_ns=1.25,$(BENCH_COMPARE_DIR)/$$name/$${run}_$$bench.log); \
	        done; \
	        printf '%s\t%s\t%s\n' "$$args" $(BENCH_COMPARE_DIR)/$$name/$${run}_old.log $(BENCH_COMPARE_DIR)/$$name/$${run}_new.log \
	            >> $(BENCH_COMPARE_DIR)/$$name/list.tsv; \
	    done < $(BENCH_COMPARE_DIR)/$$name/runs.txt; \
	done
	$(PYTHON) scripts/bench_compare.py --table $(BENCH_COMPARE_DIR)/table.rst --ignore "AIM " \
	    $(foreach item,$(BENCH_COMPARE_REVISIONS),$(firstword $(subst :, ,$(item)))=$(BENCH_COMPARE_DIR)/$(firstword $(subst :, ,$(item)))/list.tsv)
	@grep -h "^AIM " $(BENCH_COMPARE_DIR)/*/*_new.log | sed 's/: .*//; s/attempt [0-9]*/attempt N/' | sort | uniq -c

# Phase probes of every aimed reset and access on the grade's RTL with revision C's bench, at 1.25, 1.1 and
# 1.0 ns (1.1 ns puts a fraction of a core cycle in each ring cycle): the cut accesses of access_core_reset,
# empty_core_reset, access_ring_reset and empty_ring_reset with tb/access_phase_probe.sv, and the aimed reads
# and clears of overflow_flag and empty_runs with tb/aim_phase_probe.sv. Each run must pass the bench with
# the given number of aims, each in its phase. Bad inputs: the same aims one core period late at 1.25 ns
# must miss, on each probe. The benches' trees are made after the grade's copy, since both copy the RTL.
GRADE_PROBE_DIR := $(GRADE_DIR)/access_probe
GRADE_PROBE_SOURCES = $(abspath $(GRADE_RTL) $(sort $(wildcard models/*.sv)) tests/xcheck/icg_model.sv \
    $(ECO_PATCH_DIR)/tree/c/tb/wge_tb.sv)
GRADE_PROBE_VECTORS = +vectors=$(ECO_PATCH_DIR)/tree/c/tb/vectors
GRADE_PROBE_PERIODS := 1.25 1.1 1.0
# probe:test:seed:aims
GRADE_PROBE_RUNS := access:access_core_reset:11:7 access:empty_core_reset:11:9 access:access_ring_reset:12:4 \
    access:empty_ring_reset:12:6 aim:overflow_flag:9:17 aim:empty_runs:2:16
.PHONY: grade-access-probe
grade-access-probe: grade-rtl
	$(MAKE) --no-print-directory eco-trees
	@rm -rf $(GRADE_PROBE_DIR) && mkdir -p $(GRADE_PROBE_DIR)
	@printf '%s\n' $(GRADE_PROBE_SOURCES) $(abspath tb/access_phase_probe.sv) > $(GRADE_PROBE_DIR)/access.f
	@printf '%s\n' $(GRADE_PROBE_SOURCES) $(abspath tb/aim_phase_probe.sv) > $(GRADE_PROBE_DIR)/aim.f
	@printf 'period_ns\ttest\tseed\taims\tin_phase\tbench\n' > $(GRADE_PROBE_DIR)/summary.tsv
	@status=0; \
	for period in $(GRADE_PROBE_PERIODS); do for run in $(GRADE_PROBE_RUNS); do \
	    probe=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; rest=$${rest#*:}; seed=$${rest%%:*}; aims=$${rest#*:}; \
	    log=$(GRADE_PROBE_DIR)/$${test}_$$period.log; \
	    $(call four_state,$(GRADE_PROBE_DIR)/$$probe.f,wge_tb,+test=$$test +seed=$$seed $(GRADE_PROBE_VECTORS) +period_ns=$$period,$$log); \
	    inphase=$$(grep -c "^PROBE .*, in phase$$" $$log); bench=$$(grep -q "^BENCH PASS" $$log && echo pass || echo fail); \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$period $$test $$seed $$aims $$inphase "$${bench:-none}" >> $(GRADE_PROBE_DIR)/summary.tsv; \
	    if grep -q "^PROBE PASS: $$aims aimed" $$log && grep -q "^BENCH PASS" $$log; then \
	        echo "grade access probe: $$period ns $$test, $$aims aims in phase, bench passes"; \
	    else \
	        grep "MISSED\|^PROBE F\|^BENCH\|^ERROR" $$log | head -6; \
	        echo "grade access probe: $$period ns $$test FAIL ($$inphase of $$aims aims in phase), log in $$log"; status=1; \
	    fi; \
	done; done; exit $$status
	@echo "grade access probe: bad inputs, the aims one core period late at 1.25 ns"
	@for run in access:access_core_reset:11 aim:overflow_flag:9; do \
	    probe=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; seed=$${rest#*:}; log=$(GRADE_PROBE_DIR)/$${test}_late.log; \
	    $(call four_state,$(GRADE_PROBE_DIR)/$$probe.f,wge_tb,+test=$$test +seed=$$seed $(GRADE_PROBE_VECTORS) +period_ns=1.25 +aim_shift_ns=1.25,$$log); \
	    if grep -q "^PROBE PASS" $$log || ! grep -q "PROBE FAIL" $$log; then echo "grade access probe: the late aims of $$test did not miss"; exit 1; fi; \
	    echo "grade access probe: late $$test: $$(grep -c MISSED $$log) aims missed, $$(grep -o 'PROBE FAIL.*' $$log)"; \
	done
	@column -t $(GRADE_PROBE_DIR)/summary.tsv
	@echo "grade access probe: every run of the grade's bench at each period"
	@printf '%s\n' $(GRADE_PROBE_SOURCES) > $(GRADE_PROBE_DIR)/bench.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("grade/design.json"))["bench"]["plusargs"]))' \
	    > $(GRADE_PROBE_DIR)/runs.txt
	@test -s $(GRADE_PROBE_DIR)/runs.txt || { echo "grade access probe: no bench runs in grade/design.json"; exit 1; }
	@status=0; \
	for period in $(GRADE_PROBE_PERIODS); do while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+vectors=[^ ]*//; s/[+= ]\+/_/g; s/^_//; s/_$$//'); log=$(GRADE_PROBE_DIR)/run_$${name}_$$period.log; \
	    $(call four_state,$(GRADE_PROBE_DIR)/bench.f,wge_tb,$$args +period_ns=$$period,$$log); \
	    if grep -q "^BENCH PASS" $$log; then echo "grade bench: $$period ns $$args: pass"; \
	    else grep -m 3 "^BENCH\|^ERROR" $$log; echo "grade bench: $$period ns $$args FAIL, log in $$log"; status=1; fi; \
	done < $(GRADE_PROBE_DIR)/runs.txt; done; exit $$status
	@echo "GRADE ACCESS PROBE PASS: every aim in its phase at $(GRADE_PROBE_PERIODS) ns, every run of the grade's bench passes at each, and the late aims miss"

# The three survivors of sign-off's mutant check on the grade, answered on the grade's RTL, which is revision C's:
# the same proofs and carry test as for the base (make mutant-proof, make counter-carry), run by a make of
# their own in a tree that holds the grade's RTL in rtl/. The register file of revision C has three more
# inputs, which the carry test's copy ties low (tests/mutants/counter_carry_tb_revision_c.patch).
GRADE_ANSWER_DIR := $(GRADE_DIR)/mutant_answers
.PHONY: grade-mutant-answers
grade-mutant-answers: grade-rtl
	@rm -rf $(GRADE_ANSWER_DIR) && mkdir -p $(GRADE_ANSWER_DIR)/tree/tests
	cp -r $(GRADE_SOURCE_DIR)/rtl $(GRADE_ANSWER_DIR)/tree/rtl
	cp -r tests/mutants $(GRADE_ANSWER_DIR)/tree/tests/mutants
	patch -s -p1 -d $(GRADE_ANSWER_DIR)/tree < tests/mutants/counter_carry_tb_revision_c.patch
	ln -s $(abspath tools) $(GRADE_ANSWER_DIR)/tree/tools
	$(MAKE) --no-print-directory -C $(GRADE_ANSWER_DIR)/tree -f $(abspath Makefile) BUILD=$(abspath $(GRADE_ANSWER_DIR)/build) \
	    mutant-proof counter-carry
	@echo "GRADE MUTANT ANSWERS PASS: on the grade's RTL the two mutants equal their units, the stall counter mutant fails the carry test, and the bad patches differ"

# One array element synthesized alone at 1.25 and at 1.0 ns, for the cells that the accumulate carry costs at
# the grade's period
GRADE_ELEMENT_DIR := $(GRADE_DIR)/element
.PHONY: grade-element
grade-element: grade-rtl
	$(call synthesize_unit,$(GRADE_ELEMENT_DIR)/1250,wge_mac,$(GRADE_SOURCE_DIR)/rtl/wge_mac.sv,eco/unit.sdc) || \
	    { tail -20 $(GRADE_ELEMENT_DIR)/1250/synth.log; exit 1; }
	$(call synthesize_unit,$(GRADE_ELEMENT_DIR)/1000,wge_mac,$(GRADE_SOURCE_DIR)/rtl/wge_mac.sv,constraints/wge_1ghz_unit.sdc) || \
	    { tail -20 $(GRADE_ELEMENT_DIR)/1000/synth.log; exit 1; }
	@for period in 1250 1000; do echo "grade element at $$period ps:"; grep -v '^#' $(GRADE_ELEMENT_DIR)/$$period/results.rpt; done

# Revision D: revision C's area measured before any change. The whole block at the base's synthesis settings,
# counted by unit, by region and by the parts of the array and the flush; one element by function, inside the
# block and alone; the array alone. The element alone is synthesized twice: with the unit constraints of the ECO
# estimates, which clock only clk and so leave the accumulate loop untimed, and with both of its clocks.
REVD_DIR := $(BUILD)/revd
REVD_MEASURE_DIR := $(REVD_DIR)/measure
REVD_ELEMENT := u_array.g_row[3].g_column[3].u_mac.
REVC_RTL = $(addprefix $(GRADE_SOURCE_DIR)/,$(RTL_LIST))
.PHONY: revd-measure
revd-measure: grade-rtl
	$(MAKE) --no-print-directory BUILD=$(REVD_MEASURE_DIR)/block RTL_FILES="$(REVC_RTL)" synth
	$(PYTHON) scripts/area_by_unit.py --netlist $(REVD_MEASURE_DIR)/block/synth/$(TOP).v --top $(TOP) \
	    --liberty $(SS_LIBS) $(MACRO_LIBS) > $(REVD_MEASURE_DIR)/area_by_unit.rpt
	$(PYTHON) scripts/element_functions.py --netlist $(REVD_MEASURE_DIR)/block/synth/$(TOP).v --top $(TOP) \
	    --prefix '$(REVD_ELEMENT)' --liberty $(SS_LIBS) > $(REVD_MEASURE_DIR)/element_in_block.rpt
	$(call synthesize_unit,$(REVD_MEASURE_DIR)/element_one_clock,wge_mac,$(GRADE_SOURCE_DIR)/rtl/wge_mac.sv,eco/unit.sdc) || \
	    { tail -20 $(REVD_MEASURE_DIR)/element_one_clock/synth.log; exit 1; }
	$(call synthesize_unit,$(REVD_MEASURE_DIR)/element_two_clocks,wge_mac,$(GRADE_SOURCE_DIR)/rtl/wge_mac.sv,constraints/wge_d_unit.sdc) || \
	    { tail -20 $(REVD_MEASURE_DIR)/element_two_clocks/synth.log; exit 1; }
	$(call synthesize_unit,$(REVD_MEASURE_DIR)/array,wge_array,$(addprefix $(GRADE_SOURCE_DIR)/rtl/,wge_array.sv wge_mac.sv wge_clock_gate.sv),constraints/wge_d_unit.sdc) || \
	    { tail -20 $(REVD_MEASURE_DIR)/array/synth.log; exit 1; }
	for unit in element_one_clock element_two_clocks; do \
	    $(PYTHON) scripts/element_functions.py --netlist $(REVD_MEASURE_DIR)/$$unit/wge_mac.v --top wge_mac \
	        --liberty $(SS_LIBS) > $(REVD_MEASURE_DIR)/$$unit.rpt || exit 1; done
	$(PYTHON) scripts/area_by_unit.py --netlist $(REVD_MEASURE_DIR)/array/wge_array.v --top wge_array \
	    --liberty $(SS_LIBS) > $(REVD_MEASURE_DIR)/array_alone.rpt
	@cat $(REVD_MEASURE_DIR)/area_by_unit.rpt $(REVD_MEASURE_DIR)/element_in_block.rpt \
	    $(REVD_MEASURE_DIR)/element_one_clock.rpt $(REVD_MEASURE_DIR)/element_two_clocks.rpt
	@grep "^total" $(REVD_MEASURE_DIR)/array_alone.rpt | sed 's/^total/array alone, total/'
	@grep -h "worst slack" $(REVD_MEASURE_DIR)/element_one_clock/results.rpt $(REVD_MEASURE_DIR)/element_two_clocks/results.rpt \
	    $(REVD_MEASURE_DIR)/array/results.rpt

# Revision D: revision C's RTL with revd/rtl.patch, in its own build folder
REVD_SOURCE_DIR := $(REVD_DIR)/src
REVD_RTL := $(addprefix $(REVD_SOURCE_DIR)/,$(RTL_LIST))
REVD_MAKE = $(MAKE) --no-print-directory BUILD=$(REVD_DIR) RTL_FILES="$(REVD_RTL)" FLOW_SETTINGS=flow/settings_revd.tcl \
    PIN_TABLE=doc/pin_table_wge_d.rst PIN_DIE="234.576 181.440" PIN_PLACEMENT=$(abspath $(REVD_DIR))/pins/pin_table_wge_d.tcl
.PHONY: revd-rtl revd-synth revd-area revd-equiv-rtl
revd-rtl: $(REVD_SOURCE_DIR)/rtl.stamp
$(REVD_SOURCE_DIR)/rtl.stamp: $(GRADE_SOURCE_DIR)/rtl.stamp $(call content,revd/rtl.patch)
	@rm -rf $(REVD_SOURCE_DIR) && mkdir -p $(REVD_SOURCE_DIR)
	cp -r $(GRADE_SOURCE_DIR)/rtl $(REVD_SOURCE_DIR)/
	patch -s -p1 -d $(REVD_SOURCE_DIR) < revd/rtl.patch
	@touch $@

revd-synth: revd-rtl
	$(REVD_MAKE) synth

# Area by unit beside revision C's, as the outline counts it (spares not included on either side)
revd-area: revd-synth revd-measure
	$(PYTHON) scripts/area_by_unit.py --netlist $(REVD_DIR)/synth/$(TOP).v --top $(TOP) \
	    --liberty $(SS_LIBS) $(MACRO_LIBS) > $(REVD_DIR)/area_by_unit.rpt
	$(PYTHON) scripts/element_functions.py --netlist $(REVD_DIR)/synth/$(TOP).v --top $(TOP) \
	    --prefix '$(REVD_ELEMENT)' --liberty $(SS_LIBS) > $(REVD_DIR)/element_in_block.rpt
	$(PYTHON) scripts/area_by_unit.py --netlist $(REVD_DIR)/synth/$(TOP).v --against $(REVD_MEASURE_DIR)/block/synth/$(TOP).v \
	    --top $(TOP) --liberty $(SS_LIBS) $(MACRO_LIBS) > $(REVD_DIR)/area_against_revc.rpt
	@cat $(REVD_DIR)/area_against_revc.rpt
	@cat $(REVD_DIR)/element_in_block.rpt

# Revision D's synthesized netlist proved equal to revision C's RTL. This holds only while revision D keeps
# every register of revision C; a removed or retimed register needs a sequential proof instead.
REVD_EQUIV_DIR := $(REVD_DIR)/equiv_revc
revd-equiv-rtl: RTL_FILES = $(abspath $(REVC_RTL))
revd-equiv-rtl: revd-synth grade-rtl
	@rm -rf $(REVD_EQUIV_DIR) && mkdir -p $(REVD_EQUIV_DIR)/in
	$(call equivalence_reference,$(REVD_EQUIV_DIR)/in/ref.v,$(REVD_EQUIV_DIR)/reference.log) || \
	    { tail -20 $(REVD_EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py --ports scan_out < $(REVD_DIR)/synth/$(TOP).v > $(REVD_EQUIV_DIR)/in/net.v
	cp -r $(REVD_DIR)/synth/stages $(REVD_EQUIV_DIR)/in/stages
	$(call equivalence_job,$(REVD_EQUIV_DIR)/job.yaml)
	$(call equivalence,$$(realpath $(REVD_EQUIV_DIR)),job.yaml,equiv.log) || { tail -20 $(abspath $(REVD_EQUIV_DIR))/equiv.log; exit 1; }
	@tail -3 $(REVD_EQUIV_DIR)/equiv.log

# Revision D through placement, in an outline drawn from its own synthesis at 46%
.PHONY: revd-place revd-early
revd-place: revd-rtl
	$(REVD_MAKE) ci-flow
revd-early: revd-place
	$(REVD_MAKE) early EARLY_CONFIG=signoff/$(TOP)_d.toml

# The same proof from a reset of both domains, with no register paired, for changes that remove or retime
# registers. No register is cut free: each design starts from its own reset state.
REVD_EQUIV_RESET_DIR ?= $(REVD_DIR)/equiv_revc_reset
.PHONY: revd-equiv-reset
revd-equiv-reset: RTL_FILES = $(abspath $(REVC_RTL))
revd-equiv-reset: revd-synth grade-rtl
	@rm -rf $(REVD_EQUIV_RESET_DIR) && mkdir -p $(REVD_EQUIV_RESET_DIR)/in
	$(call equivalence_reference,$(REVD_EQUIV_RESET_DIR)/in/ref.v,$(REVD_EQUIV_RESET_DIR)/reference.log) || \
	    { tail -20 $(REVD_EQUIV_RESET_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py --ports scan_out < $(REVD_DIR)/synth/$(TOP).v > $(REVD_EQUIV_RESET_DIR)/in/net.v
	cp -r $(REVD_DIR)/synth/stages $(REVD_EQUIV_RESET_DIR)/in/stages
	$(call equivalence_job_reset,$(REVD_EQUIV_RESET_DIR)/job.yaml)
	$(call equivalence,$$(realpath $(REVD_EQUIV_RESET_DIR)),job.yaml,equiv.log) || { tail -20 $(abspath $(REVD_EQUIV_RESET_DIR))/equiv.log; exit 1; }
	@tail -3 $(REVD_EQUIV_RESET_DIR)/equiv.log

# Revision C's array against revision D's, the unit that revision D's patch changes, by a sequential proof from
# the array's own reset with no register paired and scan held off: revision C's RTL as the reference and a
# netlist of revision D's array as the candidate. It stands for the whole block only while the patch touches no
# file outside the array's sources, which the first step checks. The bad input, a flag register that loads one
# cycle early, must be found different.
REVD_ARRAY_SOURCES := rtl/wge_array.sv rtl/wge_mac.sv rtl/wge_clock_gate.sv
REVD_EQUIV_ARRAY_DIR := $(REVD_DIR)/equiv_array
REVD_ARRAY_BAD_PATCH := tests/cases/revd_array_bad/nan_flag_early.patch
# Proof of revision C's array against a netlist of one copy of revision D's: $(1) folder, $(2) copy's folder
define revd_array_proof
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call unit_reference,wge_array,$(1)/in/ref.v,$(1)/reference.log,$(addprefix $(abspath $(GRADE_SOURCE_DIR))/,$(REVD_ARRAY_SOURCES))) || \
	    { tail -20 $(1)/reference.log; exit 1; }
	$(call unit_netlist,wge_array,$(1)/in/net.v,$(1)/in/stages,$(1)/netlist.log,$(addprefix $(abspath $(2))/,$(REVD_ARRAY_SOURCES))) || \
	    { tail -20 $(1)/netlist.log; exit 1; }
	$(call unit_equivalence_job_reset,$(1)/job.yaml,wge_array,clk,{reset: 1},4,{scan_en: 0})
endef
.PHONY: revd-equiv-array
revd-equiv-array: revd-rtl grade-rtl
	@touched=$$(sed -n 's#^+++ b/##p' revd/rtl.patch | sort -u); \
	for file in $$touched; do echo " $(REVD_ARRAY_SOURCES) " | grep -q " $$file " || \
	    { echo "revd equiv array: revd/rtl.patch changes $$file, outside the array's sources"; exit 1; }; done; \
	echo "revd equiv array: the patch changes $$(echo $$touched | tr '\n' ' ')inside the array's sources"
	$(call revd_array_proof,$(REVD_EQUIV_ARRAY_DIR)/proof,$(REVD_SOURCE_DIR))
	$(call equivalence,$$(realpath $(REVD_EQUIV_ARRAY_DIR)/proof),job.yaml,equiv.log) || \
	    { tail -20 $(REVD_EQUIV_ARRAY_DIR)/proof/equiv.log; exit 1; }
	@tail -1 $(REVD_EQUIV_ARRAY_DIR)/proof/equiv.log
	@rm -rf $(REVD_EQUIV_ARRAY_DIR)/bad_copy && mkdir -p $(REVD_EQUIV_ARRAY_DIR)/bad_copy
	cp -r $(REVD_SOURCE_DIR)/rtl $(REVD_EQUIV_ARRAY_DIR)/bad_copy/
	patch -s -p1 -d $(REVD_EQUIV_ARRAY_DIR)/bad_copy < $(REVD_ARRAY_BAD_PATCH)
	$(call revd_array_proof,$(REVD_EQUIV_ARRAY_DIR)/bad,$(REVD_EQUIV_ARRAY_DIR)/bad_copy)
	$(call equivalence_differs,$$(realpath $(REVD_EQUIV_ARRAY_DIR)/bad),job.yaml,equiv.log)
	@tail -1 $(REVD_EQUIV_ARRAY_DIR)/bad/equiv.log
	@echo "REVD EQUIV ARRAY PASS: revision D's array equals revision C's from reset, and the bad copy differs"

# Four-state check of revision D: no control output unknown after reset, with its bad input
.PHONY: revd-xcheck
revd-xcheck: revd-rtl
	$(REVD_MAKE) xcheck XCHECK_BAD_FILE=$(REVD_SOURCE_DIR)/rtl/wge_fill.sv

# Revision D's layout: clock tree, routing, GDS and the layout's own checks, in its own build folder
.PHONY: revd-layout
revd-layout: revd-rtl
	$(REVD_MAKE) layout slack-by-unit

# Revision C's bench on revision C's RTL and on revision D's, every run of revision D's design description at
# 1.25 ns, log for log
REVD_COMPARE_DIR := $(REVD_DIR)/bench_compare
.PHONY: revd-bench-compare
revd-bench-compare: revd-rtl
	$(MAKE) --no-print-directory eco-trees
	@rm -rf $(REVD_COMPARE_DIR) && mkdir -p $(REVD_COMPARE_DIR)
	cp $(ECO_PATCH_DIR)/tree/c/bench.f $(REVD_COMPARE_DIR)/revc.f
	sed 's#^$(abspath $(ECO_PATCH_DIR))/c/rtl/#$(abspath $(REVD_SOURCE_DIR))/rtl/#' $(REVD_COMPARE_DIR)/revc.f > $(REVD_COMPARE_DIR)/revd.f
	@test $$(grep -c '$(abspath $(REVD_SOURCE_DIR))/rtl/' $(REVD_COMPARE_DIR)/revd.f) -eq $(words $(RTL_LIST)) || \
	    { echo "revd bench compare: revision D's RTL is not in the file list"; exit 1; }
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' revd/design.json \
	    > $(REVD_COMPARE_DIR)/runs.txt
	@: > $(REVD_COMPARE_DIR)/list.tsv; \
	while read -r args; do \
	    run=$$(echo "$$args" | sed 's/+vectors=[^ ]*//; s/[+= ]\+/_/g; s/^_//; s/_$$//'); \
	    for design in revc revd; do \
	        $(call four_state,$(REVD_COMPARE_DIR)/$$design.f,wge_tb,$$args +period_ns=1.25,$(REVD_COMPARE_DIR)/$${run}_$$design.log); \
	    done; \
	    printf '%s\t%s\t%s\n' "$$args" $(REVD_COMPARE_DIR)/$${run}_revc.log $(REVD_COMPARE_DIR)/$${run}_revd.log \
	        >> $(REVD_COMPARE_DIR)/list.tsv; \
	done < $(REVD_COMPARE_DIR)/runs.txt
	$(PYTHON) scripts/bench_compare.py --table $(REVD_COMPARE_DIR)/table.rst revd=$(REVD_COMPARE_DIR)/list.tsv

# Revision D's hand-off views and their constraints check
.PHONY: revd-handoff revd-handoff-sdc-check
revd-handoff: revd-layout
	$(REVD_MAKE) handoff HANDOFF_NAME=wge_d
revd-handoff-sdc-check: revd-handoff
	$(REVD_MAKE) handoff-sdc-check HANDOFF_NAME=wge_d

# Revision D's own checks on its routed netlist: the four-state check and the scan shift through every chain
.PHONY: revd-checks
revd-checks: revd-layout
	$(REVD_MAKE) xcheck-netlist
	$(REVD_MAKE) scan-shift
