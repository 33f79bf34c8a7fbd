# Makes the ECO stage's edits on the routed database, which no extraction has touched, and writes
# the database of the stage. The edits change masters of the same footprint and pins only.
source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib wires.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build 5_route.odb]
require_routed_shapes [file join $build 5_route.wires] "the routed database"

set block [ord::get_db_block]
set channel [open [file join $build 5_3_eco_edits.txt]]
set edits 0
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no cell $name or master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco_apply: $master_name does not have the footprint of [$old getName] at $name"
    }
    if {![$inst swapMaster $master]} {
        error "eco_apply: $name could not take $master_name"
    }
    incr edits
}
close $channel
puts "eco_apply: $edits cells changed master"

require_routed_shapes [file join $build 5_route.wires] "the edited database"
global_connect
check_placement -verbose
write_db [file join $build 5_3_eco.odb]
