source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib clock.tcl]
set_thread_count $threads

# setup is repaired at SS, and hold at SS and FF, in one session
read_corners {SS FF}
read_db [file join $build 3_place.odb]
set_dont_use [get_lib_cells $dont_use]
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# clock gates and tree, by the block's own clock file
source [file join $root flow ctx_cache clock.tcl]

# propagated clocks, with the port budgets taken from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc
estimate_parasitics -placement

# the specification's clock pin slew of 60 ps holds at TT, which is about 1.4 times faster than SS
set strengthened [strengthen_slow_leaves 60 BUFx16f_ASAP7_75t_L]
puts "cts: $strengthened leaf buffers strengthened"
detailed_placement
estimate_parasitics -placement
write_db [file join $build 4_1_tree.odb]
report_clock_arrivals clk [file join $reports cts_arrivals.txt]
utl::redirectFileBegin [file join $reports cts_tree.txt]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::redirectFileEnd

# slew and load of the enable nets, then setup at SS in func
repair_design
repair_timing -setup -setup_margin 20 -max_passes 10
report_vt_share [file join $reports cts_vt.txt]

# hold at SS and FF with scan_en held: the shift paths end on SI pins, whose checks are timed with
# it at 0, while the scan_en nets themselves are constant in both sign-off modes; the kit's delay
# cells, which the small-cell pattern bars, are freed for this repair only
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# a delay cell that lands on a long net drives it slowly (HB4xp67 at 371 ps in run tree-balance)
repair_design

detailed_placement
global_connect
check_placement -verbose
check_supply
check_constraints
write_db [file join $build 4_cts.odb]

# reports
estimate_parasitics -placement
utl::redirectFileBegin [file join $reports cts_timing.txt]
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
set worst [report_clock_pins {SS FF} [file join $reports cts_clock_pins.txt]]
puts [format "cts: worst clock pin slew %.1f ps" $worst]
