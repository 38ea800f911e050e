# ARGUMENTS: output folder, threads, sources (rtl/*.sv if none)
# ENVIRONMENT: HIF_SYNTH_SDC, HIF_SYNTH_LEAK_PRICE (see below)
set out_dir [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 8}]
set sources [lrange $argv 2 end]
if {$out_dir eq ""} {
    error "synth.tcl: name the output folder"
}
if {![llength $sources]} {
    set sources [lsort [glob rtl/*.sv]]
}
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# LVT comes first, so it sets the units (ps, fF) and gives the flops and clock buffers.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}

# Macros last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $kit/$macro.lib
}
read_liberty views/hif_sensor.lib

# CELLS
# The platform bars the weakest sizes. Flops stay DFFHQN, whose QN output maps one to one onto
# the scan flop SDFH when the flow swaps them, so DFFHQx4 (Q output, no scan twin), negative-edge
# flops and latches are barred. SLVT keeps only combinational cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}

# SLVT counts as four times the area of its LVT twin, so it only goes where a path needs it.
# Port budgets count from the mean clock arrival at the registers, so no tree depth is added at
# the ports (latency 0). Paths between registers get 5% more derate than layout, as margin.
# A grade that needs more SLVT sets a lower price in HIF_SYNTH_LEAK_PRICE.
set leak_price [expr {[info exists ::env(HIF_SYNTH_LEAK_PRICE)] ? $::env(HIF_SYNTH_LEAK_PRICE) : 3.0}]
set_layout_estimate -figures [list leak_price $leak_price latency 0 derate 0.05]

# DESIGN
read_rtl -top hif {*}$sources

# The link table (512 x 9) is built from flops
set_memory_limit 8192

# Registers keep their names, polarity and number, so the checks against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# HIF_SYNTH_SDC names a grade's own constraints
set sdc [expr {[info exists ::env(HIF_SYNTH_SDC)] ? $::env(HIF_SYNTH_SDC) : "constraints/hif.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# The instantiated clock gates stay, including any that constants hold open
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Register enables become clock gates, in place of a hold multiplexer on every bit
set_clock_gating -cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L} -min_bits 4

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/hif_synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
report_memories > $out_dir/memories.rpt

# VT REPORT
set counts [dict create LVT 0 SLVT 0 RVT 0 macro 0]
set areas [dict create LVT 0.0 SLVT 0.0 RVT 0.0 macro 0.0]
set buffers 0
set ties 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match *_ASAP7_75t_SL $ref]} {
        set flavour SLVT
    } elseif {[string match *_ASAP7_75t_L $ref]} {
        set flavour LVT
    } elseif {[string match *_ASAP7_75t_R $ref]} {
        set flavour RVT
    } else {
        set flavour macro
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match TIE* $ref]} {
        incr ties
    }
}
set standard [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set report [open $out_dir/vt.rpt w]
puts $report [format "%-8s %8s %12s %8s" flavour cells area_um2 share]
foreach flavour {LVT SLVT RVT macro} {
    set share [expr {$flavour eq "macro" ? "-" : [format "%.1f%%" [expr {100.0 * [dict get $counts $flavour] / $standard}]]}]
    puts $report [format "%-8s %8d %12.1f %8s" $flavour [dict get $counts $flavour] [dict get $areas $flavour] $share]
}
puts $report ""
puts $report "standard cells             $standard"
puts $report "without buffers and ties   [expr {$standard - $buffers - $ties}]"
puts $report "standard cell area um2     [format %.1f [expr {[dict get $areas LVT] + [dict get $areas SLVT] + [dict get $areas RVT]}]]"
close $report

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $standard}]
if {$slvt_share > 25.0} {
    error "synth.tcl: SLVT is [format %.1f $slvt_share]% of the cells, above the 25% limit"
}
