# Stereo calibrator build

include flow/config.mk
include tools/tools.mk

.DEFAULT_GOAL := place

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build/flow
SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
FINAL := $(BUILD)/final
EQUIV := $(BUILD)/equivalence
CHECKS := $(BUILD)/checks

# A revision's patched copy of the sources stands in for the checkout with DESIGN_ROOT
DESIGN_ROOT ?= .
export DESIGN_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_ROOT)/design.json'))['top'])")
export DESIGN_FILES := $(addprefix $(if $(filter .,$(DESIGN_ROOT)),,$(DESIGN_ROOT)/),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_ROOT)/design.json'))['files']))"))
export SYNTH_KEEP_MODULES := $(filter $(UNIT_MODULES),$(shell sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $(DESIGN_FILES)))
export SYNTH_DIR := $(SYNTH)
export SYNTH_NETLIST := $(SYNTH)/synth.v
export FLOORPLAN_DB := $(FLOORPLAN)/floorplan.odb

.PHONY: synth floorplan place cts route finish gds views signoff picture check-floorplan check-constraints check-clocks \
        equivalence early ci \
        signoff-sources FORCE

# A stage's input record changes only when the content of its inputs or settings does
define record_inputs
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(dir $@) changed"; fi
endef

LAYOUT_SETTINGS := $(foreach name,$(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/config.mk),$(name)=$($(name)))

# Synthesis
synth: $(SYNTH)/synth.v
	@cat $(SYNTH)/unit_counts.txt

$(SYNTH)/inputs.sha: FORCE
	$(call record_inputs,$(DESIGN_FILES) tools/synth.tcl $(SDC_INPUTS),TOP=$(DESIGN_TOP) PE_COLUMNS=$(PE_COLUMNS) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES) UNGATED=$(SYNTH_UNGATED))

$(SYNTH)/synth.v: $(SYNTH)/inputs.sha scripts/unit_counts.py
	@echo "Synthesis: PE_COLUMNS=$(PE_COLUMNS), $(words $(DESIGN_FILES)) files"
	@rm -rf $(SYNTH)/stages
	$(SYNTHESIZE) > $(SYNTH)/synth.log 2>&1 || { tail -30 $(SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(SYNTH)/synth.log
	python3 scripts/unit_counts.py $(SYNTH)/synth.v --pe-columns $(PE_COLUMNS) > $(SYNTH)/unit_counts.txt

# Floorplan, scan swap and power grid
floorplan: $(FLOORPLAN)/floorplan.odb

$(FLOORPLAN)/inputs.sha: $(SYNTH)/synth.v FORCE
	$(call record_inputs,$(SYNTH)/synth.v flow/floorplan.tcl flow/read_libraries.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC_INPUTS),$(LAYOUT_SETTINGS))

$(FLOORPLAN)/floorplan.odb: $(FLOORPLAN)/inputs.sha
	@echo "Floorplan"
	RESULTS_DIR=$(FLOORPLAN) $(LAYOUT) -log $(FLOORPLAN)/floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -30 $(FLOORPLAN)/floorplan.log; exit 1; }
	@grep -E "^(Floorplan|Scan swap):" $(FLOORPLAN)/floorplan.log | grep -v " at (" || true

# Global placement, scan stitching, timing-driven placement and detailed placement
place: $(PLACE)/placed.def

$(PLACE)/inputs.sha: $(FLOORPLAN)/floorplan.odb FORCE
	$(call record_inputs,$(FLOORPLAN)/floorplan.odb flow/place.tcl flow/spares.tcl flow/read_libraries.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl flow/report_placement.tcl $(SDC_INPUTS),$(LAYOUT_SETTINGS))

$(PLACE)/placed.def: $(PLACE)/inputs.sha
	@echo "Placement"
	RESULTS_DIR=$(PLACE) REPORTS_DIR=$(PLACE)/reports $(LAYOUT) -log $(PLACE)/place.log flow/place.tcl > /dev/null \
	    || { tail -40 $(PLACE)/place.log; exit 1; }
	@grep -E "^Scan stitch:" $(PLACE)/place.log
	@cat $(PLACE)/reports/regions.txt $(PLACE)/reports/worst_paths_by_unit.txt $(PLACE)/reports/summary.txt

# Clock trees, SRAM clock taps, cfg_clk delay and timing repair at both corners
cts: $(CTS)/cts.odb

$(CTS)/inputs.sha: $(PLACE)/placed.def FORCE
	$(call record_inputs,$(PLACE)/placed.odb flow/cts.tcl flow/via_estimates.tcl flow/read_libraries.tcl flow/clock_arrival.tcl flow/buffer_tree.tcl flow/report_timing.tcl $(SDC_INPUTS),$(LAYOUT_SETTINGS))

$(CTS)/cts.odb: $(CTS)/inputs.sha
	@echo "Clock tree"
	PLACED_DB=$(PLACE)/placed.odb RESULTS_DIR=$(CTS) REPORTS_DIR=$(CTS)/reports $(LAYOUT) -log $(CTS)/cts.log flow/cts.tcl > /dev/null \
	    || { tail -40 $(CTS)/cts.log; exit 1; }
	@grep -E "^Clock tree:" $(CTS)/cts.log

# Global route, repair, antennas, fill and detailed route
route: $(ROUTE)/route.def

$(ROUTE)/inputs.sha: $(CTS)/cts.odb FORCE
	$(call record_inputs,$(CTS)/cts.odb flow/route.tcl flow/read_libraries.tcl flow/clock_arrival.tcl flow/report_timing.tcl $(SDC_INPUTS),$(LAYOUT_SETTINGS))

$(ROUTE)/route.def: $(ROUTE)/inputs.sha
	@echo "Routing"
	CTS_DB=$(CTS)/cts.odb RESULTS_DIR=$(ROUTE) REPORTS_DIR=$(ROUTE)/reports $(LAYOUT) -log $(ROUTE)/route.log flow/route.tcl > /dev/null \
	    || { tail -40 $(ROUTE)/route.log; exit 1; }
	@grep -E "^Route:" $(ROUTE)/route.log
	@cat $(ROUTE)/reports/summary.txt

# GDS, routed picture and hand-off views
finish: gds views $(FINAL)/routed.png

gds: $(FINAL)/final.gds

$(FINAL)/gds.sha: $(ROUTE)/route.def FORCE
	$(call record_inputs,$(ROUTE)/route.def flow/gds.py,$(LAYOUT_SETTINGS))

$(FINAL)/final.gds: $(FINAL)/gds.sha
	@echo "GDS"
	GDS_DEF=$(ROUTE)/route.def GDS_FILE=$@ python3 flow/gds.py > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	@grep "^GDS:" $(FINAL)/gds.log

# The picture follows the record of the GDS inputs, since a revision's make call marks its
# routed DEF as old
$(FINAL)/routed.png: $(FINAL)/gds.sha flow/picture.tcl
	@mkdir -p $(FINAL)
	PICTURE_DEF=$(ROUTE)/route.def PICTURE_FILE=$@ PICTURE_RESOLUTION=2 $(PICTURE) flow/picture.tcl > $(FINAL)/picture.log 2>&1

# Timing views at the kit's three corners, although the layout is repaired at slow and fast
VIEW_CORNERS = slow typ fast
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

views: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/views/$(DESIGN_NAME)_$(corner).lib) $(FINAL)/views/$(DESIGN_NAME)_shift.sdc \
       $(foreach grade,$(CLOCK_GRADES),$(FINAL)/views/$(DESIGN_NAME)_func_$(grade).sdc)

# Parasitics of each corner as the sign-off command extracts them, for the views, the clock
# check and an ECO that starts here
EXTRACT = openroad -exit -no_splash -threads $(THREADS)
EXTRACTED = $(foreach corner,$(VIEW_CORNERS),$(FINAL)/extracted_$(corner).spef)

$(FINAL)/extract.sha: $(ROUTE)/route.def FORCE
	$(call record_inputs,$(ROUTE)/route.def flow/extract.tcl flow/cut_resistance.tcl,$(LAYOUT_SETTINGS))

$(FINAL)/extracted_typ.spef: $(FINAL)/extract.sha
	@echo "Extraction"
	EXTRACT_DEF=$(ROUTE)/route.def EXTRACT_PREFIX=$(FINAL)/extracted $(EXTRACT) flow/extract.tcl > $(FINAL)/extract.log 2>&1 \
	    || { tail -20 $(FINAL)/extract.log; exit 1; }

$(FINAL)/views.sha: $(ROUTE)/route.def $(FINAL)/extracted_typ.spef FORCE
	$(call record_inputs,$(ROUTE)/route.odb $(EXTRACTED) flow/views.tcl flow/read_libraries.tcl $(SDC_INPUTS),$(LAYOUT_SETTINGS))

# The grade's constraints with a copy of the body that leaves out the drivers of the inputs
$(FINAL)/views.sdc: $(FINAL)/views.sha
	grep -v "^set_driving_cell" $(SDC_BODY) > $(FINAL)/views_body.sdc
	sed "s|^source $(SDC_BODY)$$|source $(FINAL)/views_body.sdc|" $(SDC_FILE) > $@
	grep -q "^source $(FINAL)/views_body.sdc$$" $@

$(FINAL)/views/$(DESIGN_NAME)_shift.sdc: $(FINAL)/views.sdc flow/mode_sdc.tcl $(SHIFT_SDC_FILE)
	@echo "Views: shift constraints"
	MODE_SDC=$(SHIFT_SDC_FILE) MODE_SDC_OUT=$@ ROUTED_DB=$(ROUTE)/route.odb \
	    $(LAYOUT) -log $(FINAL)/views_shift.log flow/mode_sdc.tcl > /dev/null || { tail -20 $(FINAL)/views_shift.log; exit 1; }

# Functional constraints of each grade for the hand-off
$(FINAL)/views/$(DESIGN_NAME)_func_%.sdc: $(FINAL)/views.sdc flow/mode_sdc.tcl flow/constraints/grade_%.sdc $(SDC_BODY)
	@echo "Views: functional constraints at $* MHz"
	MODE_SDC=flow/constraints/grade_$*.sdc MODE_SDC_OUT=$@ ROUTED_DB=$(ROUTE)/route.odb \
	    $(LAYOUT) -log $(FINAL)/views_func_$*.log flow/mode_sdc.tcl > /dev/null || { tail -20 $(FINAL)/views_func_$*.log; exit 1; }

$(FINAL)/views/$(DESIGN_NAME)_%.lib: $(FINAL)/views.sdc
	@echo "Views: $*"
	VIEW_CORNER=$* VIEW_SDC=$< VIEW_SPEF=$(FINAL)/extracted_$*.spef ROUTED_DB=$(ROUTE)/route.odb VIEWS_DIR=$(FINAL)/views \
	    $(LAYOUT) -log $(FINAL)/views_$*.log flow/views.tcl > /dev/null || { tail -20 $(FINAL)/views_$*.log; exit 1; }

# ECO revisions, ahead of the rules that name them
include scripts/eco.mk

# Rebuild the base and the ECO revisions to GDS and the views, run the project's own checks
# of each, then the sign-off command on each level at both grades. The runs go one after
# another unless SIGNOFF_PARALLEL is 2. Two runs side by side with 4 threads each stayed
# within the machine's 47 GB in run 31 (45 GB with 8 threads each earlier). Every step runs,
# and any failure fails the whole.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?= --record
SIGNOFF_THREADS ?= 8
SIGNOFF_PARALLEL ?= 1
LEVELS = $(DESIGN_NAME) $(addprefix $(DESIGN_NAME)_,$(ECO_SOURCES))
CONFIGURATIONS = $(foreach level,$(LEVELS),$(level) $(level)_133)

signoff: gds views $(addprefix eco-,$(ECO_SOURCES))
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for step in bench-extra scan-shift four-state four-state-netlist check-floorplan check-clocks; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "Signoff: $$step passed"; \
	    else echo "Signoff: $$step failed"; failed="$$failed $$step"; fi; \
	done; \
	for revision in $(ECO_SOURCES); do \
	    $(MAKE) --no-print-directory eco-checks-$$revision || failed="$$failed $$revision-checks"; \
	done; \
	set -- $(CONFIGURATIONS); \
	while [ $$# -gt 0 ]; do \
	    batch=""; \
	    for slot in $$(seq $(SIGNOFF_PARALLEL)); do [ $$# -gt 0 ] && { batch="$$batch $$1"; shift; }; done; \
	    for configuration in $$batch; do \
	        echo "=== signoff: $$configuration"; \
	        signoff run signoff/$$configuration.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$configuration \
	            > $(SIGNOFF_OUT).$$configuration.log 2>&1 & \
	    done; \
	    wait; \
	    for configuration in $$batch; do \
	        tail -3 $(SIGNOFF_OUT).$$configuration.log; \
	        grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT).$$configuration.log || failed="$$failed $$configuration"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "Signoff: failed:$$failed"; exit 1; fi; \
	echo "Signoff: every level passed"

# Clock arrivals and SRAM pin slack on each corner's parasitics of flow/extract.tcl, as the
# sign-off command and the hand-off views have them, one session for each mode and corner
CLOCK_REPORTS := $(FINAL)/clocks
CLOCK_RUNS = func_slow func_typ func_fast shift_slow shift_typ shift_fast

$(CLOCK_REPORTS)/inputs.sha: $(ROUTE)/route.def $(FINAL)/extracted_typ.spef FORCE
	$(call record_inputs,$(ROUTE)/route.odb $(EXTRACTED) flow/clock_report.tcl flow/clock_arrival.tcl flow/read_libraries.tcl $(SDC_INPUTS) $(SHIFT_SDC_FILE),$(CLOCK_RUNS) $(LAYOUT_SETTINGS))

$(CLOCK_REPORTS)/done: $(CLOCK_REPORTS)/inputs.sha
	@echo "Clock reports: $(CLOCK_RUNS)"
	@for run in $(CLOCK_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    sdc=$$([ $$mode = func ] && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc CLOCK_SPEF=$(FINAL)/extracted_$$corner.spef \
	        ROUTED_DB=$(ROUTE)/route.odb REPORTS_DIR=$(CLOCK_REPORTS) \
	        $(LAYOUT) -log $(CLOCK_REPORTS)/$$run.log flow/clock_report.tcl > /dev/null & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	if [ $$failed = 1 ]; then for run in $(CLOCK_RUNS); do tail -5 $(CLOCK_REPORTS)/$$run.log; done; exit 1; fi
	@touch $@

# Clock targets that the sign-off command does not measure: SRAM clock advance, the insertion
# delay of both trees and the register gap at the ports, on the extracted parasitics
check-clocks: $(CLOCK_REPORTS)/done
	python3 scripts/check_clocks.py --self-test --reports $(CLOCK_REPORTS) --router-reports $(ROUTE)/reports

picture: $(PLACE)/placed.png

$(PLACE)/placed.png: $(PLACE)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=2 $(PICTURE) flow/picture.tcl > $(PLACE)/picture.log 2>&1

# Placed cells coloured by unit
.PHONY: unit-picture
unit-picture: $(PLACE)/placed_units.png

$(PLACE)/placed_units.png: $(PLACE)/placed.def flow/unit_picture.py
	python3 flow/unit_picture.py $< $@ > $(PLACE)/unit_picture.log 2>&1 || { tail -20 $(PLACE)/unit_picture.log; exit 1; }
	@tail -1 $(PLACE)/unit_picture.log

# Clock gates whose registers span a pair channel and another group, on the placed design
.PHONY: report-gate-channels
report-gate-channels: $(PLACE)/placed.def
	PLACED_DB=$(PLACE)/placed.odb $(LAYOUT) -log $(PLACE)/gate_channels.log flow/gate_channels.tcl > /dev/null
	@grep "^Gate channels" $(PLACE)/gate_channels.log

# The project's own check of the floorplan and scan targets
check-floorplan: $(PLACE)/placed.def
	python3 scripts/check_floorplan.py --self-test --config flow/config.mk
	python3 scripts/check_floorplan.py --def $(PLACE)/placed.def --netlist $(PLACE)/placed.v \
	    --config flow/config.mk

# Both modes' constraints on the placed design, stopping at a line that matches nothing
check-constraints: $(CHECKS)/constraints.done

$(CHECKS)/constraints.done: $(PLACE)/placed.def $(GRADE_SDC_FILES) $(SDC_BODY) $(SHIFT_SDC_FILE) $(CONSTRAINT_CHECK)
	@mkdir -p $(CHECKS)
	@for sdc in $(GRADE_SDC_FILES) $(SHIFT_SDC_FILE); do \
	    echo "Constraints: $$sdc"; \
	    CHECK_SDC=$$sdc PLACED_DB=$(PLACE)/placed.odb $(LAYOUT_STRICT) -log $(CHECKS)/$$(basename $$sdc .sdc).log \
	        $(CONSTRAINT_CHECK) > /dev/null || { tail -20 $(CHECKS)/$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	@touch $@

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence: $(EQUIV)/passed

$(EQUIV)/passed: $(PLACE)/placed.def $(SYNTH)/synth.v $(PROVE) $(wildcard tools/*.yaml)
	$(PROVE) $(PLACE)/placed.v $(EQUIV)

# signoff's early checks on the placed DEF, at both grades
early: $(PLACE)/placed.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE)/placed.def --out build/signoff/early
	signoff run signoff/$(DESIGN_NAME)_133.toml --early $(PLACE)/placed.def --out build/signoff/early_133

signoff-sources:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/sources

# Continuous integration: every step runs and is timed, and any failure fails the whole
ci:
	@mkdir -p $(BUILD)
	@failed=""; \
	for step in signoff-sources bench-extra eco-bench synth floorplan place check-constraints check-floorplan equivalence early picture; do \
	    start=$$(date +%s); \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; failed="$$failed $$step"; fi; \
	    echo "CI: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI: failed:$$failed"; exit 1; fi; \
	echo "CI: every step passed"

# Runs of the second testbench: frame sequences and stream timing that the main bench
# does not reach, and a status read at a core reset
.PHONY: bench-extra
bench-extra:
	BUILD=$(BUILD)/extra tests/extra/run.sh

# Scan shift and four-state simulations
include scripts/checks.mk

