# Written by flow/outline.py (make outline)
# hif_synth.v: 50014 cells of 8362 um2, macros 22090 um2, utilization 46% at 4:1
export DIE_AREA  = 0.000 0.000 519.426 131.760
export CORE_AREA = 1.080 1.080 518.346 130.680
