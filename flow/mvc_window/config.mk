export DESIGN_NAME = mvc_window
export DESIGN_NICKNAME = mvc_window
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/mvc_window_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/mvc_window_shift.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION_TARGET = 0.52
export MACRO_CHANNEL = 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3
# the corridor beside a 416 um SRAM carries every wire between the logic
# above and below it: at 3.0 global routing after the clock tree left 759
# overflows there, at 2.6 1,107 and at 2.2 none
export WINDOW_ASPECT = 2.2
export ROUTING_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
# clock nets keep off Metal2, whose resistance is four times that of Metal4
export MVC_CLOCK_LAYERS = Metal3-Metal5
export MVC_CLOCK_RC_LAYERS = Metal3 Metal4 Metal5
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX = 600

# placement and repair
export CORNERS = slow fast
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# settings of the stages after placement, hashed by those stages only
include $(dir $(DESIGN_CONFIG))route.mk
