# The 1.2 GHz grade of the block: the constraints of the 1.0 GHz releases with the core clock at
# 833 ps in function mode, and the bounds that count in core periods taken at that period.

# MODE
set sdc_mode func
if {[info exists ::HIF_MODE]} {
    set sdc_mode $::HIF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "hif_fast.sdc: unknown mode $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 833
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The layout flow sets HIF_SCAN_FREE and leaves scan_en and test_mode free in function mode, so
# that hold repair also sees the shift paths. Sign-off never sets it.
set scan_free [expr {[info exists ::env(HIF_SCAN_FREE)] && $::env(HIF_SCAN_FREE)}]
if {$sdc_mode eq "shift"} {
    # In shift the scan flops take scan_in and the reset synchronizers are bypassed
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {!$scan_free} {
    # In function the tester holds scan_en and test_mode low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {pkt_* tx_* fc_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" {apb_* sensor_alarm}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs and the sensor have one typical view for every corner
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 hif_sensor} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT CLOCKS
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk]
set apb_ports [at_mean_arrival pclk]

if {$sdc_mode eq "func"} {

    # NORTH: PACKET CORE CHANNEL
    set north_in [get_ports -filter "direction == input" pkt_*]
    set_input_delay {*}$core_ports -max 400 $north_in
    set_input_delay {*}$core_ports -min 0 $north_in
    set_output_delay {*}$core_ports -max 400 [get_ports pkt_ready]
    set_output_delay {*}$core_ports -min 0 [get_ports pkt_ready]

    # SOUTH: TRANSMIT PORT AND CREDIT RETURN
    set south_in [get_ports -filter "direction == input" {tx_* fc_*}]
    set south_out [get_ports -filter "direction == output" {tx_* fc_*}]
    set_input_delay {*}$core_ports -max 450 $south_in
    set_input_delay {*}$core_ports -min 0 $south_in
    set_output_delay {*}$core_ports -max 450 $south_out
    set_output_delay {*}$core_ports -min 0 $south_out

    # EAST: APB AND ALARM
    set east_in [get_ports -filter "direction == input" apb_*]
    set east_out [get_ports -filter "direction == output" {apb_* sensor_alarm}]
    set_input_delay {*}$apb_ports -max 5000 $east_in
    set_input_delay {*}$apb_ports -min 0 $east_in
    set_output_delay {*}$apb_ports -max 5000 $east_out
    set_output_delay {*}$apb_ports -min 0 $east_out

    # RESETS
    # The zero delays only anchor the bound below
    set_input_delay {*}$core_ports 0 [get_ports rst_n]
    set_input_delay {*}$apb_ports 0 [get_ports presetn]
    # Both resets assert asynchronously and are released through two-stage synchronizers, so a
    # recovery check against the pins would mean nothing. Assertion must still reach the
    # synchronizers within one core period.
    set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # Hold is not timed from an asynchronous reset pin
    set_false_path -hold -from [get_ports {rst_n presetn}]

    # SCAN PORTS
    # The chains carry no data in function. Their pins keep the share of the period that they
    # have in shift (20%, 167 ps), so no exception is needed on paths that exist only once the chains
    # are stitched. A chain end in the APB domain falls under the crossing bound below.
    set scan_in [get_ports scan_in*]
    set scan_out [get_ports scan_out*]
    set_input_delay {*}$core_ports -max 167 $scan_in
    set_input_delay {*}$core_ports -min 0 $scan_in
    set_output_delay {*}$core_ports -max 167 $scan_out
    set_output_delay {*}$core_ports -min 0 $scan_out

    # CLOCK CROSSINGS
    # Every crossing is a two-flop synchronizer or a data bundle held stable under a synchronized
    # request, so the data path only has to settle within one core period of either clock.
    set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # As above, from the APB domain into the core
    set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    # The clocks are asynchronous, so no hold relation exists between them
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # As above, from the APB domain into the core
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

} else {

    # SHIFT: EVERY PORT AGAINST ITS OWN DOMAIN
    # Both tester clocks pulse on the same edge, so paths between the domains are timed as
    # synchronous and every chain that changes domain needs its lockup latch.
    set apb_side [get_ports -filter "direction == input" {apb_* presetn}]
    set core_side [get_ports -filter "direction == input" {pkt_* tx_* fc_* rst_n scan_in* scan_en test_mode}]
    set apb_out [get_ports -filter "direction == output" {apb_* sensor_alarm}]
    set core_out [get_ports -filter "direction == output" {pkt_* tx_* fc_* scan_out*}]
    set_input_delay {*}$core_ports -max 2000 $core_side
    set_input_delay {*}$core_ports -min 0 $core_side
    set_output_delay {*}$core_ports -max 2000 $core_out
    set_output_delay {*}$core_ports -min 0 $core_out
    set_input_delay {*}$apb_ports -max 2000 $apb_side
    set_input_delay {*}$apb_ports -min 0 $apb_side
    set_output_delay {*}$apb_ports -max 2000 $apb_out
    set_output_delay {*}$apb_ports -min 0 $apb_out
}
