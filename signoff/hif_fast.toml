# Release 2.2: the 1.2 GHz grade of release 1.5's function, synthesized at 833 ps from the mended
# four-class RTL (release 1.2's sources with the patches of make fast-sources) and laid out anew on
# release 1.0's outline and pins.
include = "signoff/hif_fast.limits.toml"
design = "eco/fast_design.json"

[files]
synth = "build/fast/synth/hif_synth.v"
def = "build/fast/final/hif_fast_final.def"
gds = "build/fast/final/hif_fast_final.gds"

# TARGETS OF RELEASE 2.2
# Hold at FF keeps the 6 ps that a flat top takes, and the port registers stay within 5% of the
# period (41.7 ps) of the mean arrival.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "port_skew_ns"
max = 0.0417

[[mode]]
name = "func"
sdc = ["constraints/hif_fast.sdc"]
vars = { HIF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hif_fast.sdc"]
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
input_ns = [0.0, 0.167]
output_ns = [0.0, 0.167]

# Supplies are fed only at the bumps: a 40 um grid from the die corner, VDD and VSS in
# alternate columns, two VDD sites beside the sensor for VDD_SNS. Each bump feeds its 16 um
# pad at five points along the M9 strap beneath it.
[power]
sources.VDD = [
    ["M9", 20.0, 14.0], ["M9", 20.0, 17.0], ["M9", 20.0, 20.0], ["M9", 20.0, 23.0], ["M9", 20.0, 26.0],
    ["M9", 20.0, 54.0], ["M9", 20.0, 57.0], ["M9", 20.0, 60.0], ["M9", 20.0, 63.0], ["M9", 20.0, 66.0],
    ["M9", 20.0, 94.0], ["M9", 20.0, 97.0], ["M9", 20.0, 100.0], ["M9", 20.0, 103.0], ["M9", 20.0, 106.0],
    ["M9", 100.0, 14.0], ["M9", 100.0, 17.0], ["M9", 100.0, 20.0], ["M9", 100.0, 23.0], ["M9", 100.0, 26.0],
    ["M9", 100.0, 54.0], ["M9", 100.0, 57.0], ["M9", 100.0, 60.0], ["M9", 100.0, 63.0], ["M9", 100.0, 66.0],
    ["M9", 100.0, 94.0], ["M9", 100.0, 97.0], ["M9", 100.0, 100.0], ["M9", 100.0, 103.0], ["M9", 100.0, 106.0],
    ["M9", 180.0, 14.0], ["M9", 180.0, 17.0], ["M9", 180.0, 20.0], ["M9", 180.0, 23.0], ["M9", 180.0, 26.0],
    ["M9", 180.0, 54.0], ["M9", 180.0, 57.0], ["M9", 180.0, 60.0], ["M9", 180.0, 63.0], ["M9", 180.0, 66.0],
    ["M9", 180.0, 94.0], ["M9", 180.0, 97.0], ["M9", 180.0, 100.0], ["M9", 180.0, 103.0], ["M9", 180.0, 106.0],
    ["M9", 260.0, 14.0], ["M9", 260.0, 17.0], ["M9", 260.0, 20.0], ["M9", 260.0, 23.0], ["M9", 260.0, 26.0],
    ["M9", 340.0, 14.0], ["M9", 340.0, 17.0], ["M9", 340.0, 20.0], ["M9", 340.0, 23.0], ["M9", 340.0, 26.0],
    ["M9", 340.0, 54.0], ["M9", 340.0, 57.0], ["M9", 340.0, 60.0], ["M9", 340.0, 63.0], ["M9", 340.0, 66.0],
    ["M9", 340.0, 94.0], ["M9", 340.0, 97.0], ["M9", 340.0, 100.0], ["M9", 340.0, 103.0], ["M9", 340.0, 106.0],
    ["M9", 420.0, 14.0], ["M9", 420.0, 17.0], ["M9", 420.0, 20.0], ["M9", 420.0, 23.0], ["M9", 420.0, 26.0],
    ["M9", 420.0, 54.0], ["M9", 420.0, 57.0], ["M9", 420.0, 60.0], ["M9", 420.0, 63.0], ["M9", 420.0, 66.0],
    ["M9", 420.0, 94.0], ["M9", 420.0, 97.0], ["M9", 420.0, 100.0], ["M9", 420.0, 103.0], ["M9", 420.0, 106.0],
    ["M9", 500.0, 14.0], ["M9", 500.0, 17.0], ["M9", 500.0, 20.0], ["M9", 500.0, 23.0], ["M9", 500.0, 26.0],
    ["M9", 500.0, 54.0], ["M9", 500.0, 57.0], ["M9", 500.0, 60.0], ["M9", 500.0, 63.0], ["M9", 500.0, 66.0],
    ["M9", 500.0, 94.0], ["M9", 500.0, 97.0], ["M9", 500.0, 100.0], ["M9", 500.0, 103.0], ["M9", 500.0, 106.0],
]
sources.VSS = [
    ["M9", 60.0, 14.0], ["M9", 60.0, 17.0], ["M9", 60.0, 20.0], ["M9", 60.0, 23.0], ["M9", 60.0, 26.0],
    ["M9", 60.0, 54.0], ["M9", 60.0, 57.0], ["M9", 60.0, 60.0], ["M9", 60.0, 63.0], ["M9", 60.0, 66.0],
    ["M9", 60.0, 94.0], ["M9", 60.0, 97.0], ["M9", 60.0, 100.0], ["M9", 60.0, 103.0], ["M9", 60.0, 106.0],
    ["M9", 140.0, 14.0], ["M9", 140.0, 17.0], ["M9", 140.0, 20.0], ["M9", 140.0, 23.0], ["M9", 140.0, 26.0],
    ["M9", 140.0, 54.0], ["M9", 140.0, 57.0], ["M9", 140.0, 60.0], ["M9", 140.0, 63.0], ["M9", 140.0, 66.0],
    ["M9", 140.0, 94.0], ["M9", 140.0, 97.0], ["M9", 140.0, 100.0], ["M9", 140.0, 103.0], ["M9", 140.0, 106.0],
    ["M9", 220.0, 14.0], ["M9", 220.0, 17.0], ["M9", 220.0, 20.0], ["M9", 220.0, 23.0], ["M9", 220.0, 26.0],
    ["M9", 220.0, 54.0], ["M9", 220.0, 57.0], ["M9", 220.0, 60.0], ["M9", 220.0, 63.0], ["M9", 220.0, 66.0],
    ["M9", 220.0, 94.0], ["M9", 220.0, 97.0], ["M9", 220.0, 100.0], ["M9", 220.0, 103.0], ["M9", 220.0, 106.0],
    ["M9", 300.0, 14.0], ["M9", 300.0, 17.0], ["M9", 300.0, 20.0], ["M9", 300.0, 23.0], ["M9", 300.0, 26.0],
    ["M9", 300.0, 54.0], ["M9", 300.0, 57.0], ["M9", 300.0, 60.0], ["M9", 300.0, 63.0], ["M9", 300.0, 66.0],
    ["M9", 300.0, 94.0], ["M9", 300.0, 97.0], ["M9", 300.0, 100.0], ["M9", 300.0, 103.0], ["M9", 300.0, 106.0],
    ["M9", 380.0, 14.0], ["M9", 380.0, 17.0], ["M9", 380.0, 20.0], ["M9", 380.0, 23.0], ["M9", 380.0, 26.0],
    ["M9", 380.0, 54.0], ["M9", 380.0, 57.0], ["M9", 380.0, 60.0], ["M9", 380.0, 63.0], ["M9", 380.0, 66.0],
    ["M9", 380.0, 94.0], ["M9", 380.0, 97.0], ["M9", 380.0, 100.0], ["M9", 380.0, 103.0], ["M9", 380.0, 106.0],
    ["M9", 460.0, 14.0], ["M9", 460.0, 17.0], ["M9", 460.0, 20.0], ["M9", 460.0, 23.0], ["M9", 460.0, 26.0],
    ["M9", 460.0, 54.0], ["M9", 460.0, 57.0], ["M9", 460.0, 60.0], ["M9", 460.0, 63.0], ["M9", 460.0, 66.0],
    ["M9", 460.0, 94.0], ["M9", 460.0, 97.0], ["M9", 460.0, 100.0], ["M9", 460.0, 103.0], ["M9", 460.0, 106.0],
]
sources.VDD_SNS = [
    ["M9", 260.0, 54.0], ["M9", 260.0, 57.0], ["M9", 260.0, 60.0], ["M9", 260.0, 63.0], ["M9", 260.0, 66.0],
    ["M9", 260.0, 94.0], ["M9", 260.0, 97.0], ["M9", 260.0, 100.0], ["M9", 260.0, 103.0], ["M9", 260.0, 106.0],
]

# HAND-OFF VIEWS
# make handoff with the grade's variables writes them into build/fast/handoff, and make
# update-fast-handoff copies them here
[[rebuilt]]
committed = "handoff/release_2.2/hif.lef"
built = "build/fast/handoff/hif.lef"

[[rebuilt]]
committed = "handoff/release_2.2/hif_*_*.lib"
built = "build/fast/handoff/hif_*_*.lib"

[[rebuilt]]
committed = "handoff/release_2.2/hif_*.sdc"
built = "build/fast/handoff/hif_*.sdc"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to pclk flops and back"

[[allow]]
what = "constant_output"
names = ["tx_hdr[7]", "tx_hdr[8]", "tx_hdr[9]", "tx_hdr[10]", "tx_hdr[11]", "tx_hdr[12]", "tx_hdr[14]", "tx_hdr[15]", "tx_hdr[16]", "tx_hdr[17]", "tx_hdr[18]", "tx_hdr[19]", "tx_hdr[23]", "tx_hdr[24]", "tx_hdr[25]", "tx_hdr[26]", "tx_hdr[27]", "tx_hdr[28]", "tx_hdr[31]", "tx_hdr[40]", "tx_hdr[41]", "tx_hdr[42]", "tx_hdr[43]", "tx_hdr[44]", "tx_hdr[45]", "tx_hdr[46]", "tx_hdr[47]", "tx_hdr[48]", "tx_hdr[49]", "tx_hdr[50]", "tx_hdr[51]", "tx_hdr[52]", "tx_hdr[53]", "tx_hdr[54]", "tx_hdr[55]", "tx_hdr[56]", "tx_hdr[57]", "tx_hdr[58]", "tx_hdr[59]", "tx_hdr[60]", "tx_hdr[61]", "tx_hdr[62]", "tx_hdr[63]", "tx_hdr[96]", "tx_hdr[97]"]
reason = "header fields that the 4-DW memory write fixes: Type, reserved bits, NS, AT, the length bits above 64 DW, requester ID, tag and the address's two low bits"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "fc_tc[2]", "pkt_first"]
reason = "registers are word aligned; with four classes a credit return goes to class fc_tc modulo 4; the engine counts a write's beats from pkt_len"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through two clk flops; scan takes it straight from the pin with test_mode high"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asserted at once and released through two pclk flops; scan takes it straight from the pin with test_mode high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.weight_req", "u_regs.table_req", "u_regs.clear_req"]
reason = "APB requests to the core, each a level held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.weight_ack_core", "u_regs.table_ack_core", "u_regs.clear_ack_core"]
reason = "core acknowledges back to APB, each a level held until its request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.error_flags", "u_core_reset.second_stage_n"]
reason = "sticky error flags and the core's reset state, levels read in STATUS, each flag on its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.weight_bundle", "u_regs.table_write_bundle", "u_regs.table_pba_bundle", "u_regs.table_fmask_bundle", "u_regs.table_index_bundle",
        "u_regs.table_dword_bundle", "u_regs.table_wdata_bundle", "u_regs.clear_bundle"]
reason = "APB words held from before their request rises until its acknowledge is seen, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.table_rdata_core"]
reason = "MSI-X table read data loaded in the core in the cycle its acknowledge rises, held until the next request, and taken by APB only on the synchronized acknowledge"
