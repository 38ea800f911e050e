include $(dir $(DESIGN_CONFIG))fast_config.mk

# EIGHT-CLASS DERIVATIVE
# Release 2.0's settings at 1.0 GHz, in the derivative's own outline (flow/hif8_outline.mk), which
# the make targets pass in. The derivative draws about as much current as the 1.2 GHz grade, so
# it takes the grade's power grid, hold cells, scan leaf order and spare placement.

# SPARE CELLS
# The longer strip takes one more cluster than release 1.2's plan
export HIF_SPARE_COUNTS = 50 490 60
