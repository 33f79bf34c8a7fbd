source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
set_thread_count 4

set database [file join $build 3_place.odb]
if {[info exists ::env(SCAN_DATABASE)]} {
    set database $::env(SCAN_DATABASE)
}
set netlist [file join $root build scanshift 3_place.v]
if {[info exists ::env(SCAN_PLACED_NETLIST)]} {
    set netlist $::env(SCAN_PLACED_NETLIST)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
