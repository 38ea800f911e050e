include $(dir $(DESIGN_CONFIG))config.mk

# 1.2 GHZ GRADE
# Release 1.0's settings, outline and pins, with the changes below.

# POWER GRID
# The grade draws about 196 mW against 164. M8 carries no signals, so its straps take the layer's
# largest width, 2.0 um, 1.0 um apart, the spacing that the layer asks between wide straps. The
# pitch of 10.2 um keeps each VSS strap 2.4 um from the next VDD_SNS bar over the sensor: the
# grid drops a core strap nearer than about 2 um to a bar, and the VSS straps must cross the
# sensor's VSS pins. Each net gets 1.3 times the M8 metal of the 1.0 GHz grid.
export HIF_M8_WIDTH = 2.0
export HIF_M8_SPACING = 1.0
export HIF_M8_PITCH = 10.2
# Three VDD_SNS bars then cross the sensor, at 67.0, 77.2 and 87.4 um, and three VSS straps
export HIF_M8_OFFSET = 4.72

# CLOCK TREE
# Each chain takes a few clock leaves at a time latest first, so that shift hops between gated
# branches need no hold cells.
export HIF_SCAN_LEAF_ORDER = late_first
export HIF_SCAN_LEAF_WINDOW = 4
# Hold is repaired on global routes only, once the SRAM and pclk trees are balanced
export HIF_CTS_HOLD_REPAIR = 0

# PLACEMENT
# Release 1.2's spare clusters, placed with the logic after the first global placement
export POST_GLOBAL_PLACE_TCL = $(HIF_FLOW_DIR)/global_place_spares.tcl

# HOLD CELLS
# Hold repair may take the delay cells HB1xp67 to HB4xp67, which the platform's *xp* pattern bars
# with the weak gates. One gives the delay of two to three BUFx2.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67* INVxp67* NAND2xp67* NOR2xp67* OAI31xp67* ICG* DFFHQx4*

# ROUTING
# A delay cell in front of each reset synchronizer's reset pins, for its removal check in shift
export POST_GLOBAL_ROUTE_TCL = $(HIF_FLOW_DIR)/fast_global_route.tcl
export HIF_RESET_DELAY_CELL  = HB4xp67_ASAP7_75t_L
