include $(dir $(DESIGN_CONFIG))config.mk

# 1.2 GHZ GRADE
# Release 1.0's settings, outline and pins, with the changes below.

# POWER GRID
# The grade draws about 196 mW against 164, and M8 carries no signals, so its straps widen to
# the layer's largest width.
export HIF_M8_WIDTH = 2.0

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
