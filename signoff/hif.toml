include = "signoff/hif.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hif_synth.v"
def = "build/flow/final/hif_final.def"
gds = "build/flow/final/hif_final.gds"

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

# Scan pins carry no data in function; they keep the shift share of the period there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
