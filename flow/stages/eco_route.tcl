source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build 5_3_eco_edits.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the end of the ECO's incremental global route took the wires off every net that it saw change, so
# the nets left without wires are counted here; the detailed route passes over the whole die however
# few they are
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires"
if {$unrouted} {
    detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
}

filler_placement [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports eco_antennas.txt]
write_db [file join $build 5_3_eco.odb]
