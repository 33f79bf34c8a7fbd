source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib scan.tcl]
set_thread_count $threads

# netlist
read_cells SS
set netlist [file join $build 1_synth.v]
refuse_withdrawn $withdrawn [list $netlist] "the netlist"
read_verilog $netlist
link_design $design
set_dont_use [get_lib_cells [concat $dont_use $slvt_cells]]

# scan flip-flops, so that the outline counts them
source [file join $build 1_synth.synchronizers.tcl]
swap_scan_flops $synchronizers(reset_sync) [file join $reports scan_swap.txt]

# outline, macros, pins, taps and power grid
source [file join $root flow ctx_cache floorplan.tcl]
global_connect

read_constraints $func_sdc
check_constraints
check_macros
set_parasitics
check_supply

report_design_area
utl::redirectFileBegin [file join $reports floorplan.txt]
report_design_area
utl::redirectFileEnd
write_db [file join $build 2_floorplan.odb]
