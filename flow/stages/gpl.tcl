source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib scan.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build 2_floorplan.odb]
set_dont_use [get_lib_cells [concat $dont_use $slvt_cells]]
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# scan chains by location
source [file join $build 1_synth.synchronizers.tcl]
stitch_scan_chains $synchronizers(sync_2ff) 16 [file join $reports scan_chains.txt]

write_db [file join $build 3_1_gpl.odb]
