source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib wires.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build 5_1_grt.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route within the routing layers set above; the markers that remain are reported and judged at sign-off
detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1
write_db [file join $build 5_2_route.odb]

# filler in every gap, after routing since the fillers carry only the rails
filler_placement [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports route_antennas.txt]
write_db [file join $build 5_route.odb]
record_routed_shapes [file join $build 5_route.wires]
