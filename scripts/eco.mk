# Patched copies of the sources for the ECO revisions

ECO_REVISIONS = eco1 eco2
ECO_COPIED = rtl tb tests model design.json
ECO_BASE_eco1 = .
ECO_BASE_eco2 = build/eco1/src

.PHONY: eco-sources eco-bench

eco-sources: $(foreach revision,$(ECO_REVISIONS),build/$(revision)/src/patched)

# Copy the previous revision's sources and apply this revision's patches in name order.
# The record of inputs keeps a copy from being remade when only dates change.
define eco_copy
build/$(1)/src.sha: FORCE
	$$(call record_inputs,$$(shell find $$(ECO_COPIED) -type f | sort) $$(wildcard eco/$(1)/*.patch) $$(if $$(filter .,$$(ECO_BASE_$(1))),,$$(ECO_BASE_$(1))/patched),$(1))

build/$(1)/src/patched: build/$(1)/src.sha $(if $(filter .,$(ECO_BASE_$(1))),,$(ECO_BASE_$(1))/patched)
	@echo "ECO $(1): patching a copy of $$(ECO_BASE_$(1))"
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cd $$(ECO_BASE_$(1)) && cp -r $$(ECO_COPIED) $$(CURDIR)/build/$(1)/src/
	for patch in $$(sort $$(wildcard eco/$(1)/*.patch)); do \
	    echo "ECO $(1): $$$$patch"; patch -p1 --no-backup-if-mismatch -d build/$(1)/src < $$$$patch || exit 1; \
	done
	@touch $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_copy,$(revision))))

# Synthesis of each revision's RTL, with the base's settings
ECO_START_eco1 = build/flow/route
ECO_START_eco2 = build/eco1/flow/route
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-synth eco-layout $(addprefix eco-,$(ECO_REVISIONS))

eco-synth: $(foreach revision,$(ECO_REVISIONS),build/$(revision)/flow/synth/synth.v)
eco-layout: $(foreach revision,$(ECO_REVISIONS),build/$(revision)/flow/route/route.def)

define eco_layout
build/$(1)/flow/synth/synth.v: build/$(1)/src/patched FORCE
	@$$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/flow DESIGN_ROOT=build/$(1)/src synth

# Patch the previous revision's routed database with the changed logic
build/$(1)/flow/route/inputs.sha: build/$(1)/flow/synth/synth.v $(ECO_START_$(1))/route.def FORCE
	$$(call record_inputs,build/$(1)/flow/synth/synth.v $(ECO_START_$(1))/route.def scripts/eco_patch.py scripts/netlist_values.py flow/eco.tcl flow/read_libraries.tcl flow/report_timing.tcl $$(SDC_FILE),$$(LAYOUT_SETTINGS))

build/$(1)/flow/route/route.def: build/$(1)/flow/route/inputs.sha
	@echo "ECO $(1): patch from the revised netlist"
	python3 scripts/eco_patch.py --prefix $(1) --start-netlist $(ECO_START_$(1))/route.v \
	    --start-def $(ECO_START_$(1))/route.def --revised build/$(1)/flow/synth/synth.v \
	    --liberty $$(ECO_LIBERTY) --tcl build/$(1)/flow/route/patch.tcl --report build/$(1)/flow/route/patch.txt \
	    | grep -v "^  changed"
	@echo "ECO $(1): placement, routing and timing"
	START_DB=$(ECO_START_$(1))/route.odb ECO_PATCH=build/$(1)/flow/route/patch.tcl RESULTS_DIR=build/$(1)/flow/route \
	    REPORTS_DIR=build/$(1)/flow/route/reports $$(LAYOUT) -log build/$(1)/flow/route/eco.log flow/eco.tcl > /dev/null \
	    || { tail -30 build/$(1)/flow/route/eco.log; exit 1; }
	@grep -E "^ECO:" build/$(1)/flow/route/eco.log
	@cat build/$(1)/flow/route/reports/summary.txt

# GDS, views and picture of the revision, from its routed database
eco-$(1): build/$(1)/flow/route/route.def
	@$$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/flow DESIGN_ROOT=build/$(1)/src \
	    -o build/$(1)/flow/route/route.def -o build/$(1)/flow/route/inputs.sha gds views build/$(1)/flow/final/routed.png
endef
# A revision's own make call builds its synthesis, GDS and views with the base's rules alone
ifndef ECO_INNER
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout,$(revision))))
endif
