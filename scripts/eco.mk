# Patched copies of the sources for the ECO revisions

# Placement ECOs, then the metal-only change on eco2's routed database
ECO_REVISIONS = eco1 eco2
METAL_ECO_REVISIONS = eco3
ECO_SOURCES = $(ECO_REVISIONS) $(METAL_ECO_REVISIONS)
ECO_COPIED = rtl tb tests model design.json
ECO_BASE_eco1 = .
ECO_BASE_eco2 = build/eco1/src
ECO_BASE_eco3 = build/eco2/src

.PHONY: eco-sources eco-bench

eco-sources: $(foreach revision,$(ECO_SOURCES),build/$(revision)/src/patched)

# Copy the previous revision's sources and apply this revision's patches in name order.
# The record of inputs keeps a copy from being remade when only dates change.
define eco_copy
build/$(1)/src.sha: FORCE
	$$(call record_inputs,$$(shell find $$(ECO_COPIED) -type f | sort) scripts/eco.mk $$(wildcard eco/$(1)/*.patch) $$(if $$(filter .,$$(ECO_BASE_$(1))),,$$(ECO_BASE_$(1))/patched),$(1))

build/$(1)/src/patched: build/$(1)/src.sha $(if $(filter .,$(ECO_BASE_$(1))),,$(ECO_BASE_$(1))/patched)
	@echo "ECO $(1): patching a copy of $$(ECO_BASE_$(1))"
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cd $$(ECO_BASE_$(1)) && cp -r $$(ECO_COPIED) $$(CURDIR)/build/$(1)/src/
	for patch in $$(sort $$(wildcard eco/$(1)/*.patch)); do \
	    echo "ECO $(1): $$$$patch"; patch -p1 --no-backup-if-mismatch -d build/$(1)/src < $$$$patch || exit 1; \
	done
	python3 -c "import json, sys; \
	design = json.load(open('build/$(1)/src/design.json')); \
	prefix = lambda paths: ['build/$(1)/src/' + path for path in paths]; \
	design['files'] = prefix(design['files']); design['bench']['files'] = prefix(design['bench']['files']); \
	design['model'] = 'build/$(1)/src/' + design['model']; \
	json.dump(design, open('build/$(1)/design.json', 'w'), indent=2)"
	@touch $$@
endef
$(foreach revision,$(ECO_SOURCES),$(eval $(call eco_copy,$(revision))))

# Each revision's testbench on its patched sources
eco-bench: eco-sources
	@for revision in $(ECO_SOURCES); do \
	    signoff run signoff/$(DESIGN_NAME)_$$revision.toml --only design,bench -j $(THREADS) \
	        --out build/signoff/$${revision}_bench || exit 1; \
	done

# Synthesis of each revision's RTL, with the base's settings
ECO_START_eco1 = build/flow/route
ECO_START_eco2 = build/eco1/flow/route
ECO_START_eco3 = build/eco2/flow/route
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The metal-only revision is synthesized with the base's settings. Its patch search maps the
# changed cones onto spare cells, looks only at the units that its RTL change touches, and ORs
# a new term into an input whose old logic stays. Its stage patches the database, routes the
# changed nets on Metal2 to Metal4 in a second session from the DEF in which every other net
# is held as special wiring, and splices their wiring into the patched DEF.
ECO_STAGE_eco1 = flow/eco.tcl
ECO_STAGE_eco2 = flow/eco.tcl
ECO_STAGE_eco3 = flow/eco_metal.tcl flow/eco_metal_route.tcl scripts/splice_def.py flow/eco_metal_finish.tcl
ECO_DONT_USE_eco1 = $(DONT_USE_CELLS)
ECO_DONT_USE_eco2 = $(DONT_USE_CELLS)
ECO_DONT_USE_eco3 = $(DONT_USE_CELLS)
ECO_PATCH_FLAGS_eco3 = --spares --units u_control_registers u_result_port
ECO_EQUIVALENCE_MODE_eco3 = reset
# The registers that earlier revisions added stay out of gating too, because the start's tree
# has no gate for them (eco1's 3-bit counter is below the 4-bit minimum and never gated)
ECO_UNGATED_BEFORE_eco3 = build/eco1/new_registers.txt build/eco2/new_registers.txt
export METAL_ECO_TOP_LAYER = Metal4
# A new net longer than the planned reach of a drive-1 spare gets a spare buf_4 at its source
# (doc/physical.rst, section Spare cells)
export SPARE_BUFFER_REACH = 200
ECO_FROZEN_FLAGS_eco3 = --spares=used

.PHONY: eco-synth eco-layout eco-prove $(addprefix eco-,$(ECO_REVISIONS)) $(addprefix eco-equivalence-,$(ECO_REVISIONS)) \
        $(addprefix eco-checks-,$(ECO_REVISIONS))

eco-synth: $(foreach revision,$(ECO_SOURCES),build/$(revision)/flow/synth/synth.v)
eco-layout: $(foreach revision,$(ECO_SOURCES),build/$(revision)/flow/route/route.def)

define eco_layout
# A first synthesis finds the registers that the revision adds, and the second keeps them out
# of clock gating, since the start's clock tree is frozen and no gate may be added
build/$(1)/flow/synth/synth.v: build/$(1)/src/patched $(ECO_START_$(1))/route.def FORCE
	@$$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/probe DESIGN_ROOT=build/$(1)/src \
	    DONT_USE_CELLS="$$(ECO_DONT_USE_$(1))" synth > /dev/null
	python3 scripts/new_registers.py --start $(ECO_START_$(1))/route.v --revised build/$(1)/probe/synth/synth.v \
	    > build/$(1)/new_registers.txt
	@$$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/flow DESIGN_ROOT=build/$(1)/src \
	    DONT_USE_CELLS="$$(ECO_DONT_USE_$(1))" \
	    SYNTH_UNGATED="$$$$(echo $$$$(cat $$(ECO_UNGATED_BEFORE_$(1)) build/$(1)/new_registers.txt))" synth

# Patch the previous revision's routed database with the changed logic
# Parasitics of the start, extracted as sign-off extracts them
build/$(1)/start/extract.sha: $(ECO_START_$(1))/route.def FORCE
	$$(call record_inputs,$(ECO_START_$(1))/route.def flow/extract.tcl flow/cut_resistance.tcl,$(1))

build/$(1)/start/start_typ.spef: build/$(1)/start/extract.sha
	EXTRACT_DEF=$(ECO_START_$(1))/route.def EXTRACT_PREFIX=build/$(1)/start/start $$(EXTRACT) flow/extract.tcl > build/$(1)/start/extract.log 2>&1 \
	    || { tail -20 build/$(1)/start/extract.log; exit 1; }

build/$(1)/flow/route/inputs.sha: build/$(1)/flow/synth/synth.v $(ECO_START_$(1))/route.def build/$(1)/start/start_typ.spef FORCE
	$$(call record_inputs,build/$(1)/flow/synth/synth.v $(ECO_START_$(1))/route.def $$(foreach corner,slow typ fast,build/$(1)/start/start_$$(corner).spef) flow/cut_resistance.tcl scripts/eco_patch.py scripts/netlist_values.py flow/corner_estimates.tcl flow/via_estimates.tcl $$(ECO_STAGE_$(1)) tools/eco_layout.sh tools/eco_repair.tcl tools/eqcheck.sh flow/read_libraries.tcl flow/report_timing.tcl $$(SDC_INPUTS),$$(LAYOUT_SETTINGS) $$(ECO_PATCH_FLAGS_$(1)) $$(ECO_EQUIVALENCE_MODE_$(1)) $$(SPARE_BUFFER_REACH) $$(if $$(filter $(1),$$(METAL_ECO_REVISIONS)),$$(METAL_ECO_TOP_LAYER)))

build/$(1)/flow/route/route.def: build/$(1)/flow/route/inputs.sha
	START_PARASITICS=build/$(1)/start/start SYNTH_DIR=build/$(1)/flow/synth ECO_LIBERTY=$$(ECO_LIBERTY) \
	    ECO_STAGE="$$(ECO_STAGE_$(1))" ECO_PATCH_FLAGS="$$(ECO_PATCH_FLAGS_$(1))" \
	    EQUIVALENCE_LAYOUT_MODE=$$(or $$(ECO_EQUIVALENCE_MODE_$(1)),settled) \
	    $$(ECO_LAYOUT) $(1) $(ECO_START_$(1)) build/$(1)/flow/route
	@cat build/$(1)/flow/route/reports/summary.txt

# GDS, views and picture of the revision, from its routed database
eco-$(1): build/$(1)/flow/route/route.def
	@$$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/flow DESIGN_ROOT=build/$(1)/src \
	    DONT_USE_CELLS="$$(ECO_DONT_USE_$(1))" \
	    -o build/$(1)/flow/route/route.def -o build/$(1)/flow/route/inputs.sha gds views build/$(1)/flow/final/routed.png

# Equivalence of the revision's routed netlist with its synthesized netlist and its RTL.
# Registers are free, because the resynthesis may drop registers as unused that the start
# layout keeps.
eco-equivalence-$(1):
	@EQUIVALENCE_REGISTERS=free EQUIVALENCE_LAYOUT_MODE=$$(or $$(ECO_EQUIVALENCE_MODE_$(1)),settled) \
	    $$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/flow \
	    DESIGN_ROOT=build/$(1)/src DONT_USE_CELLS="$$(ECO_DONT_USE_$(1))" \
	    -o build/$(1)/flow/synth/synth.v eco-prove ECO_NETLIST=build/$(1)/flow/route/route.v

# The project's own checks of the revision's built layout (make eco-NAME first): scan shift
# on its netlist, with the chains traced from it, frozen items, clocks, four-state runs of the
# RTL and the netlist, and equivalence
eco-checks-$(1):
	@failed=""; \
	for step in "scan-shift SCAN_ORDER=" "check-frozen FROZEN_START=$(ECO_START_$(1))/route.def FROZEN_FINAL=build/$(1)/flow/route/route.def FROZEN_FLAGS=$$(ECO_FROZEN_FLAGS_$(1))" \
	        check-clocks four-state four-state-netlist; do \
	    echo "=== $(1): $$$$step"; \
	    if $$(MAKE) --no-print-directory ECO_INNER=1 BUILD=build/$(1)/flow DESIGN_ROOT=build/$(1)/src \
	        DONT_USE_CELLS="$$(ECO_DONT_USE_$(1))" CHECKS_WORK=build/$(1)/checks -o build/$(1)/flow/route/route.def -o build/$(1)/flow/route/inputs.sha $$$$step; \
	    then echo "Signoff: $(1) $$$${step%% *} passed"; else echo "Signoff: $(1) $$$${step%% *} failed"; failed="$$$$failed $$$${step%% *}"; fi; \
	done; \
	$(if $(filter $(1),$(METAL_ECO_REVISIONS)),echo "=== $(1): masks"; \
	if $$(MAKE) --no-print-directory eco-masks-$(1); then echo "Signoff: $(1) masks passed"; \
	else echo "Signoff: $(1) masks failed"; failed="$$$$failed masks"; fi;) \
	echo "=== $(1): equivalence"; \
	if $$(MAKE) --no-print-directory eco-equivalence-$(1); then echo "Signoff: $(1) equivalence passed"; \
	else echo "Signoff: $(1) equivalence failed"; failed="$$$$failed equivalence"; fi; \
	if [ -n "$$$$failed" ]; then echo "Signoff: $(1) failed:$$$$failed"; exit 1; fi
endef
eco-prove:
	$(PROVE) $(ECO_NETLIST) $(EQUIV)

# Masks that a metal-only revision changes, layer by layer, from the two GDS files
.PHONY: $(addprefix eco-masks-,$(METAL_ECO_REVISIONS))
$(addprefix eco-masks-,$(METAL_ECO_REVISIONS)): eco-masks-%:
	$(PYTHON_EXE) scripts/gds_layers.py --metal-only --start $(ECO_START_$*)/../final/final.gds \
	    --final build/$*/flow/final/final.gds | tee build/$*/masks.txt

# A revision's own make call builds its synthesis, GDS and views with the base's rules alone
ifndef ECO_INNER
$(foreach revision,$(ECO_SOURCES),$(eval $(call eco_layout,$(revision))))
endif
