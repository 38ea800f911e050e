# Stand-in for the gate-level runs of the 1.2 GHz grade that the locked bench cannot pass at
# 833 ps (signoff/pending): the grade's synthesized and final netlists under the same bench at
# release 1.2's 1.0 ns, whose RTL the grade's equals. Run only as
# signoff run signoff/stand_in/hif_fast_1ns.toml --only gatesim --out build/signoff/hif_fast_1ns
include = "signoff/hif_alarm_enable.limits.toml"
design = "eco/alarm_design.json"

[files]
synth = "build/fast/synth/hif_synth.v"
def = "build/fast/final/hif_fast_final.def"
gds = "build/fast/final/hif_fast_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hif.sdc"]
vars = { HIF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hif.sdc"]
vars = { HIF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "hif_sensor"
lef = "views/hif_sensor.lef"
lib = { slow = "views/hif_sensor.lib", typical = "views/hif_sensor.lib", fast = "views/hif_sensor.lib" }
model = ["models/hif_sensor_stim.sv", "models/hif_sensor.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 20 chains after placement"

