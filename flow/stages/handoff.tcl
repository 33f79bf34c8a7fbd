source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib handoff.tcl]
set_thread_count $threads

# one corner a session, since a model written with several corners loaded mixes their delays
set corner $::env(HANDOFF_CORNER)
set handoff [file join $build handoff]
file mkdir $handoff
source [file join $kit liberty_suppressions.tcl]
foreach file [handoff_liberty $corner] {
    read_liberty $file
}
read_db [file join $build 6_final.odb]

# parasitics with the kit's extraction rules, which are the same at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
set spef [file join $handoff ${design}_$corner.spef]
write_spef $spef.partial
file rename -force $spef.partial $spef

# a load set by the constraints is timed wrongly until the parasitics are read again
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef

set model [file join $handoff ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $model.partial

# the writer gives the area of the cells and the supplies as plain inputs, so the model takes the
# outline's area, which the block covers at the top, and pg pins at the corner's supply
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
set channel [open $model.partial]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text -> volts]} {
    error "handoff: $model.partial has no nom_voltage"
}
set edits [list \
    {\n  nom_voltage +: [0-9.]+;\n} "&  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" \
    {\n    area : [0-9.]+ *\n} [format "\n    area : %.3f;\n" $area] \
    {\n    pin\("VDD"\) \{\n[^\}]*\}\n} "\n    pg_pin(\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : VDD;\n    }\n" \
    {\n    pin\("VSS"\) \{\n[^\}]*\}\n} "\n    pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    }\n"]
foreach {pattern replacement} $edits {
    if {[regsub $pattern $text $replacement text] != 1} {
        error "handoff: $model.partial does not match $pattern once"
    }
}
set channel [open $model.partial w]
puts -nonewline $channel $text
close $channel
file rename -force $model.partial $model
