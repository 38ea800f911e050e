export DESIGN_NAME     = hif
export DESIGN_NICKNAME = hif
export PLATFORM        = asap7

HIF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export HIF_FLOW_DIR = $(HIF_ROOT)/flow

# INPUTS
HIF_NETLIST ?= $(HIF_ROOT)/build/synth/hif_synth.v
HIF_SDC     ?= $(HIF_ROOT)/constraints/hif.sdc
HIF_VIEWS   ?= $(HIF_ROOT)/views
export SYNTH_NETLIST_FILES = $(HIF_NETLIST)
export SDC_FILE            = $(HIF_SDC)
# Leaves scan_en and test_mode free in the constraints, so that hold repair covers shift too
export HIF_SCAN_FREE       = 1

# LIBRARIES
# LVT gives the flops, taps, fillers and clock gates; SLVT is for paths that need it.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

HIF_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(HIF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(HIF_VIEWS)/hif_sensor.lef
export ADDITIONAL_LIBS = $(foreach macro,$(HIF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(HIF_VIEWS)/hif_sensor.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*|hif_sensor

# The platform sets this list after the design's settings, so it is overridden here.
# DFFHQx4 has no scan twin, and the scan flops must stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# RUN
export NUM_CORES = 8
export OR_SEED   = 7

# FLOORPLAN
HIF_OUTLINE ?= $(HIF_FLOW_DIR)/outline.mk
include $(HIF_OUTLINE)
export POST_FLOORPLAN_TCL = $(HIF_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(HIF_FLOW_DIR)/pins.tcl
export HIF_PIN_ORDER_DIR  = $(HIF_FLOW_DIR)/pins
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export HIF_PIN_LAYERS     = M5 M4

# Strip plan along x, as fractions of the core width: west lane groups, control cluster, east lane groups
export HIF_UTILIZATION   = 0.46
export HIF_LANE_SPLIT    = 0.265 0.735
export HIF_CHANNEL       = 12.0
export HIF_SENSOR_THIRD  = 0.3333 0.6667
export HIF_SENSOR_HALO   = 5.0
export MACRO_PLACEMENT_TCL = $(HIF_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.81
# The placer keeps cells off the macros by the same halo as the rows, so the 12 um channels stay
# open for the registers and hold buffers at the SRAM pins.
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# POWER GRID
export PDN_TCL      = $(HIF_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(HIF_FLOW_DIR)/bump_pads.tcl
export HIF_BUMP_PITCH = 40.0
export HIF_BUMP_PAD   = 16.0

# PLACEMENT
# A target density near the free rows' own share spreads the logic along the lanes. Denser
# targets gathered it around the cluster, where the south edge then overflowed.
export PLACE_DENSITY        = 0.40
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL  = $(HIF_FLOW_DIR)/place_latency.tcl
export HIF_PLACE_CLOCK_LATENCY = 330
export POST_GLOBAL_PLACE_TCL = $(HIF_FLOW_DIR)/scan_stitch.tcl
export HIF_SCAN_CHAINS      = 20
export HIF_SCAN_FANOUT      = 24
export HIF_LOCKUP_CELL      = DLLx1_ASAP7_75t_L
export HIF_SCAN_BUFFER      = BUFx4_ASAP7_75t_L

# CLOCK TREE
# Port registers must lie within 30 ps of the mean arrival, so the tree may spend no skew on
# timing.
export PRE_CTS_TCL            = $(HIF_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HIF_FLOW_DIR)/post_cts.tcl
export HIF_SDC_PATH           = $(HIF_SDC)
# Hold is repaired to its margin on global routes, whose clock wires are nearer the final ones.
# Behind the tree only hold misses are mended.
export HOLD_SLACK_MARGIN      = 10
export HIF_CTS_HOLD_MARGIN    = 0
# SRAM clock pins join the tree afterwards on trees of their own, clocked early by this share of
# the registers' latency. Delay cells also bring pclk to the latency of clk for shift mode.
export HIF_SRAM_CLOCK_SHARE   = 0.24
export HIF_SRAM_CLOCK_BUFFER  = BUFx6f_ASAP7_75t_L
export HIF_CLOCK_DELAY_CELL   = BUFx2_ASAP7_75t_L
export HIF_PORT_BUFFER        = BUFx4_ASAP7_75t_L

# ROUTING
# M1 holds the cells' own pins, so signal routing starts on M2, within the specification's M1 to M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(HIF_FLOW_DIR)/grt_layers.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -verbose
export POST_GLOBAL_ROUTE_TCL = $(HIF_FLOW_DIR)/shift_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(HIF_ROOT)/tools/routed_repair.tcl
export HIF_ROUTED_HOLD_MARGIN = 5

# FINISHING
export PRE_FINAL_REPORT_TCL = $(HIF_FLOW_DIR)/final_rc.tcl
