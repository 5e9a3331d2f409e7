export DESIGN_NAME = mvc_top
export DESIGN_NICKNAME = mvc_top
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# the window is read from its Liberty view only
export VERILOG_FILES = $(filter-out %/mvc_window.sv,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/mvc_top_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/mvc_top_shift.sdc

# line buffers and the window partition, from its routed database (or the
# views of its placed or clock-tree database, for an early look)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
WINDOW_VIEWS ?= final
WINDOW = $(PROJECT_DIR)/build/mvc_window/$(WINDOW_VIEWS)/mvc_window
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(WINDOW).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(WINDOW)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(WINDOW)_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(WINDOW)_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PROJECT_DIR)/build/mvc_window/final/6_final.gds

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_MARGIN = 20.0
# 62 Metal2 pitches, so that every partition's pins stay on the top's tracks
export PARTITION_CHANNEL = 29.76
export MACRO_CHANNEL = 40
# strip below the fourth partition
export STRIP_HEIGHT = 640
# between the line buffers in their row
export LINE_BUFFER_CHANNEL = 40
export KEEPOUT = 250
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
# clock nets keep off Metal2, whose resistance is four times that of Metal4
export MVC_CLOCK_LAYERS = Metal3-TopMetal1
# The clock wire estimate takes Metal4 and Metal5: on top-t14's routed trunk
# it came within 0.013 ns of the extracted arrival at three partition clock
# pins, where Metal3 to Metal5 read 0.16 to 0.52 ns late (probe-3).
export MVC_CLOCK_RC_LAYERS = Metal4 Metal5
# Estimates on global-route wires take 1.6 times the platform's capacitance
# on Metal4 and Metal5 (flow/lib.tcl, mvc_scale_wire_capacitance): two-pin
# nets over 50 fF came out of top-t21's route at 1.64 times their
# global-route estimate at the median
export MVC_WIRE_CAP_SCALE = 1.6
export MVC_WIRE_CAP_SCALE_LAYERS = Metal4 Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export SCAN_CHAINS = 24
export SCAN_CHAIN_MAX = 600
# the divider's flop is clocked ahead of the clk_core tree, so lockups stand on both sides of it
export SCAN_OWN_DOMAINS = u_clock_reset.u_ctl_divider.phase*
export SCAN_DOMAIN_ORDER = clk_mem u_clock_reset.u_ctl_divider.phase* clk_core u_clock_reset.u_ctl_divider.u_clock_mux clk_vout

# placement and repair
export MVC_DONT_TOUCH = u_clock_reset.u_ctl_divider.u_clock_mux u_clock_reset.u_ctl_divider.phase*
export CORNERS = slow fast
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# settings of the stages after placement, hashed by those stages only
include $(dir $(DESIGN_CONFIG))route.mk
