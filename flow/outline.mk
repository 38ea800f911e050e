# hif_synth.v: 77000 cells of 11285 um2, macros 22090 um2, utilization 46% at 4:1
export DIE_AREA  = 0.000 0.000 543.726 137.700
export CORE_AREA = 1.080 1.080 542.646 136.620
