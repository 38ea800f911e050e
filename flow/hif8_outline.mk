# Written by flow/outline.py (make outline)
# hif_synth.v: 62727 cells of 10411 um2, macros 22090 um2, utilization 46% at 4:1
export DIE_AREA  = 0.000 0.000 536.058 136.080
export CORE_AREA = 1.080 1.080 534.978 135.000
