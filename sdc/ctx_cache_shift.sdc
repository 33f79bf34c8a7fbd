set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift: every scan flip-flop takes SI, the clock gates are open, and the tester drives the resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have a typical view only, so their own delays carry twice the margin
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# request and response ports
set request_inputs [get_ports -filter "direction == input" {req0_* req1_*}]
set north_outputs [get_ports {req0_ready req1_ready rsp0_* rsp1_*}]
set_input_delay {*}$core -max 450 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 450 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# axi master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 560 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 560 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# apb slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports, chain 15 on pclk
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [concat scan_en scan_mode [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# resets, clocked so that check_setup sees every input
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# the resets bypass their synchronizers and are held by the tester, so their paths keep a bound only
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# apb crossing into clk: the request toggle and the transfer that it qualifies, held stable
# until the acknowledge returns, so a bound of one shift period replaces the synchronous check
set apb_requests [get_cells {apb.request_toggle_reg apb.write_hold_reg apb.address_hold* apb.wdata_hold* apb.strobe_hold*}]
set_max_delay 10000 -ignore_clock_latency -from $apb_requests -to [get_clocks clk]
set_false_path -hold -from $apb_requests -to [get_clocks clk]

# apb crossing into pclk: the acknowledge toggle and the read data and error held with it
set apb_answers [get_cells {apb.acknowledge_toggle_reg apb.rdata_hold* apb.error_hold_reg}]
set_max_delay 10000 -ignore_clock_latency -from $apb_answers -to [get_clocks pclk]
set_false_path -hold -from $apb_answers -to [get_clocks pclk]
