source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib clock.tcl]
set_thread_count $threads

read_corners {SS FF}
read_db [file join $build 4_cts.odb]
set_dont_use [get_lib_cells $dont_use]
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
# half of M2 is kept for pin access, where most of the detailed route's markers were (run repair-place)
set_global_routing_layer_adjustment M2 0.5

# global route, which stops on overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_file [file join $reports grt_congestion.rpt] -verbose

# the port budgets count from the register nearest the mean arrival, picked when the constraints are
# read, so they are read again with the routed wires loaded
estimate_parasitics -global_routing
read_constraints $func_sdc
estimate_parasitics -global_routing
report_clock_arrivals clk [file join $reports grt_arrivals.txt]
utl::redirectFileBegin [file join $reports grt_before_repair.txt]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
utl::redirectFileEnd

# repair with global route parasitics, rerouting what moved; the scan enable trees are repaired
# with their case analysis lifted, as at placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10 -max_passes 10

# hold again with the routed clock nets, which spread the arrivals further than the estimate
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_design
report_vt_share [file join $reports grt_vt.txt]

# leaves that the routed wire slowed
set strengthened [strengthen_slow_leaves 60 BUFx16f_ASAP7_75t_L]
puts "grt: $strengthened leaf buffers strengthened"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports grt_congestion_repair.rpt]

# the incremental route moves the wires of the nets whose cells the legaliser moved, and a net that
# runs far to several loads can then break the slew limit at its far loads (537 ps at the enables of
# a victim buffer entry's word gates in run tree-pass, against 58 ps at the driver); repair_design
# sees them on the new routes, with a margin for the detailed route, and the buffers are routed in
# a second incremental round
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports grt_congestion_slew.rpt]

# the kit has no antenna rules, so this confirms that there is nothing to repair
repair_antennas
check_antennas -report_file [file join $reports grt_antennas.txt]

global_connect
check_placement -verbose
check_supply
write_db [file join $build 5_1_grt.odb]

estimate_parasitics -global_routing
utl::redirectFileBegin [file join $reports grt_timing.txt]
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
