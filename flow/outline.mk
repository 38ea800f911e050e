# hif_synth.v: 48604 cells of 8196 um2, macros 22090 um2, utilization 46% at 4:1
export DIE_AREA  = 0.000 0.000 517.698 131.490
export CORE_AREA = 1.080 1.080 516.618 130.410
