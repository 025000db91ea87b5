# Layout settings

export DESIGN_NAME = stereo_calibrator
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export THREADS ?= 8

# Synthesis
export PE_COLUMNS ?= 6
# The layout is built to the 133 MHz grade's functional constraints and signed off at both.
# Each grade's file sets its periods and budgets and reads the one body.
export CLOCK_GRADES = 120 133
export CLOCK_GRADE ?= 133
export SDC_FILE = flow/constraints/grade_$(CLOCK_GRADE).sdc
export SDC_BODY = flow/constraints/func.sdc
SDC_INPUTS = $(SDC_FILE) $(SDC_BODY)
GRADE_SDC_FILES = $(foreach grade,$(CLOCK_GRADES),flow/constraints/grade_$(grade).sdc)
export SHIFT_SDC_FILE = flow/constraints/shift.sdc
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
export UNIT_MODULES = stream_input frame_control matcher band_writer bank_arbiter band_scheduler \
                      band_read sad_array cost_writer minimum_search minimum_second_pass record_stores \
                      fit_unit result_port control_registers disparity_pipe

# Floorplan
# The core is 6,665 sites by 564 rows (3,199.20 x 2,131.92 um), 46% utilization at RTL freeze
export CORE_SITES = 6665
export CORE_ROWS = 564
export CORE_MARGIN = 10
export MACRO_HALO = 20
export MACRO_EDGE_SPACE = 20
export PAIR_CHANNEL = 100
export BACK_TO_BACK_GAP = 10
export CENTER_CHANNEL = 480
export CORRIDOR_WIDTH = 70
export INPUT_WIDTH = 460
export STAGE_DEPTH = 250
export PIN_NET_FANOUT = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MIN_CLOCK_LAYER = Metal4
export MACRO_COUNT = 13

# Power grid
export RAIL_LAYER = Metal1
export STRAP_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal1
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 75.6
export CORE_STRAP_WIDTH = 2.0
export CORE_STRAP_PITCH = 60.48
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 40.32
export MACRO_STRAP_OFFSET = 10
export METAL5_FREE_SHARE = 0.80

# Placement
export PLACE_DENSITY = 0.47
export REGION_DENSITY_LIMIT = 0.50
export UTILIZATION_LIMIT = 60
export SCAN_CHAINS = 8
export CONFIG_SCAN_CHAIN = 7
export SCAN_COLUMN_WIDTH = 60
export SYNCHRONIZER_CELLS = u_core_reset.* u_cfg_reset.*
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_GRID = 40
export SCAN_ENABLE_LEAF_BUFFER = sg13g2_buf_2
export SCAN_ENABLE_BUFFER = sg13g2_buf_8
export PLACE_SEED = 1
export TIE_FANOUT = 8

# Spare cells, one island for each SPARE_PITCH square of the logic regions and one in each
# pair channel (doc/physical.rst, section Spare cells)
export SPARE_PITCH = 400
export SPARE_REGIONS = input writer cost records fit center east
export SPARE_GATES = sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nand2_1 \
                     sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 \
                     sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLK_FLOPS = 2
export SPARE_CFG_REGIONS = east
export SPARE_CFG_FLOPS = 2

# Clock tree and timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.1
export SRAM_CLOCK_ADVANCE = 0.7
export SRAM_CLOCK_ADVANCE_MAX = 0.95
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_LEAF_BUFFER = sg13g2_buf_8
export SRAM_LEAF_REACH = 160
export CLOCK_DELAY_BUFFER = sg13g2_buf_4
export CLOCK_DELAY_STEP = 0.1
export RESET_TREE_MIN_LOADS = 32
export RESET_LEAF_BUFFER = sg13g2_buf_2
export RESET_BUFFER = sg13g2_buf_8
export RESET_ROOT_BUFFER = sg13g2_buf_16
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
# The ECO stage repairs on global-route estimates, which read 0.33 ns better than the sign-off
# extraction on the first ECO's changed paths (runs/10_eco.rst), and 0.55 ns better on eco1's
# grant path on the gated base (runs/14_clock_gating.rst)
export ECO_SETUP_MARGIN = 0.8

# Routing
export METAL2_ADJUSTMENT = 0.65
export METAL3_ADJUSTMENT = 0.5
export UPPER_ADJUSTMENT = 0.15
export GLOBAL_ROUTE_SETUP_LIMIT = -0.3
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Equivalence
export EQUIVALENCE_WALL_SECONDS = 300
