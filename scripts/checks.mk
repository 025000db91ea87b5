# Scan shift, four-state and frozen-item checks

ifndef ROUTE
$(error scripts/checks.mk uses the Makefile's build folders, so include it after they are set)
endif

include tools/sim.mk

CHECKS_WORK = build/checks
CHECK_SECONDS ?= 600
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS = $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(MACROS)))

.PHONY: scan-shift four-state four-state-netlist check-frozen

# Scan shift through every chain of a layout netlist, after a self-test on a faulty copy.
# SCAN_ORDER= expects the order traced from the netlist instead of the placement's record.
SCAN_NETLIST ?= $(ROUTE)/route.v
SCAN_ORDER ?= $(PLACE)/scan_order.txt
SCAN_ARGUMENTS = --netlist $(SCAN_NETLIST) $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) \
    --simulator "$(SCAN_SIMULATE)" --cells $(KIT_CELLS) --models $(KIT_MODELS) \
    --work $(CHECKS_WORK)/scan_shift/$(basename $(notdir $(SCAN_NETLIST))) \
    --chains $(SCAN_CHAINS) --config-chain $(CONFIG_SCAN_CHAIN) --timeout $(CHECK_SECONDS)

# The routed netlist is written with the routed DEF
$(ROUTE)/route.v: $(ROUTE)/route.def ;

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --self-test $(SCAN_ARGUMENTS)
	python3 scripts/scan_shift.py $(SCAN_ARGUMENTS)

# Four-state RTL run through both resets, then with one input left unknown, which must fail
FOUR_STATE_WORK = $(CHECKS_WORK)/four_state
FOUR_STATE_FILES = +define+FUNCTIONAL $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_MODELS) \
    $(DESIGN_FILES) tests/four_state/four_state_tb.sv

four-state:
	@mkdir -p $(FOUR_STATE_WORK)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_WORK)/files.f
	@echo "Four-state: idle inputs"
	set -o pipefail; timeout $(CHECK_SECONDS) $(FOUR_STATE_SIMULATE) $(FOUR_STATE_WORK)/files.f 2>&1 \
	    | tee $(FOUR_STATE_WORK)/idle.log
	@grep -q "^FOUR STATE PASS" $(FOUR_STATE_WORK)/idle.log || { echo "Four-state: FAIL, no pass line"; exit 1; }
	@echo "Four-state: axil_arvalid left unknown, which must fail"
	@if timeout $(CHECK_SECONDS) $(FOUR_STATE_SIMULATE) $(FOUR_STATE_WORK)/files.f +bad \
	    > $(FOUR_STATE_WORK)/unknown_input.log 2>&1; then \
	    echo "Four-state: FAIL, the run with an unknown input passed"; exit 1; fi
	@grep -m 4 "^UNKNOWN" $(FOUR_STATE_WORK)/unknown_input.log || true
	@grep "^FOUR STATE FAIL" $(FOUR_STATE_WORK)/unknown_input.log \
	    || { echo "Four-state: FAIL, the run with an unknown input ended without its report"; \
	         tail -20 $(FOUR_STATE_WORK)/unknown_input.log; exit 1; }
	@echo "Four-state: PASS"

# The same run on a level's routed netlist, gates and clock tree included, with the kit's
# models in place of the RTL
FOUR_STATE_NETLIST ?= $(ROUTE)/route.v
FOUR_STATE_NETLIST_WORK = $(CHECKS_WORK)/four_state_netlist
FOUR_STATE_NETLIST_FILES = +define+FUNCTIONAL $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_MODELS) \
    $(FOUR_STATE_NETLIST) tests/four_state/four_state_tb.sv

four-state-netlist: $(FOUR_STATE_NETLIST)
	@mkdir -p $(FOUR_STATE_NETLIST_WORK)
	@printf '%s\n' $(FOUR_STATE_NETLIST_FILES) > $(FOUR_STATE_NETLIST_WORK)/files.f
	@echo "Four-state: $(FOUR_STATE_NETLIST), idle inputs"
	set -o pipefail; timeout $(CHECK_SECONDS) $(FOUR_STATE_NETLIST_SIMULATE) $(FOUR_STATE_NETLIST_WORK)/files.f +netlist 2>&1 \
	    | tee $(FOUR_STATE_NETLIST_WORK)/idle.log
	@grep -q "^FOUR STATE PASS" $(FOUR_STATE_NETLIST_WORK)/idle.log || { echo "Four-state: FAIL, no pass line"; exit 1; }
	@echo "Four-state: axil_arvalid left unknown, which must fail"
	@if timeout $(CHECK_SECONDS) $(FOUR_STATE_NETLIST_SIMULATE) $(FOUR_STATE_NETLIST_WORK)/files.f +netlist +bad \
	    > $(FOUR_STATE_NETLIST_WORK)/unknown_input.log 2>&1; then \
	    echo "Four-state: FAIL, the run with an unknown input passed"; exit 1; fi
	@grep -m 4 "^UNKNOWN" $(FOUR_STATE_NETLIST_WORK)/unknown_input.log || true
	@grep "^FOUR STATE FAIL" $(FOUR_STATE_NETLIST_WORK)/unknown_input.log \
	    || { echo "Four-state: FAIL, the run with an unknown input ended without its report"; \
	         tail -20 $(FOUR_STATE_NETLIST_WORK)/unknown_input.log; exit 1; }
	@echo "Four-state: netlist PASS"

# Macros, Metal5 and TopMetal1 grid, clock-tree cells and pass-through flops of an ECO, which
# the sign-off command's frozen table does not cover. Both routed DEFs must be given.
FROZEN_START ?=
FROZEN_FINAL ?=

check-frozen:
	@if [ -z "$(FROZEN_START)" ] || [ -z "$(FROZEN_FINAL)" ]; then \
	    echo "check-frozen: give the routed DEFs as FROZEN_START=start.def FROZEN_FINAL=final.def"; exit 1; fi
	python3 scripts/check_frozen.py --self-test --start $(FROZEN_START)
	python3 scripts/check_frozen.py --start $(FROZEN_START) --final $(FROZEN_FINAL) $(FROZEN_FLAGS)
