# CLOCK LATENCY AT PLACEMENT
# Port budgets count from the registers' mean clock arrival, and bounds from the reset pins
# ignore the tree. With ideal clocks a path from rst_n to an output then looks a tree's latency
# shorter than it will be, so timing-driven placement takes the expected latency as a source
# latency of both clocks. Only this step sees it; the constraints that the flow writes do not.
set_clock_latency -source $::env(HIF_PLACE_CLOCK_LATENCY) [get_clocks {clk pclk}]
