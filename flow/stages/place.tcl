source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build 3_1_gpl.odb]
set_dont_use [get_lib_cells [concat $dont_use $slvt_cells]]
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# port buffers and electrical repair
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# the scan outputs are constant under case analysis, which buffer_ports skips as well; each buffer
# drives a long wire to the east edge, which was over a BUFx2's load limit in shift
for {set chain 0} {$chain < 16} {incr chain} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_out_$chain] \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain
}
estimate_parasitics -placement

# repair_design leaves nets under case analysis alone, so the scan enables are released while it
# buffers their trees and held at 0 again for the func reports
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup repair at the slow corner, where SLVT becomes available; its share is checked afterwards
unset_dont_use [get_lib_cells $slvt_cells]
set_dont_use [get_lib_cells $dont_use]
repair_timing -setup -setup_margin 20 -max_passes 10
report_vt_share [file join $reports place_vt.txt]

# detailed placement, which takes the channels' partial blockages for hard ones
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supply
check_constraints
write_db [file join $build 3_place.odb]

# reports at the slow corner
estimate_parasitics -placement
utl::redirectFileBegin [file join $reports place_timing.txt]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# congestion from a trial global route
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file [file join $reports place_congestion.rpt] -verbose
set log [utl::teeStringEnd]
set channel [open [file join $reports place_congestion.txt] w]
puts $channel $log
close $channel

# layout picture
set def [file join $build 3_place.def]
write_def $def
exec klayout -zz -r [file join $root flow lib picture.py] -rd layout=$def \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd picture=[file join $build place.png] -rd width=2400
