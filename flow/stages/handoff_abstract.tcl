source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
set_thread_count $threads

set handoff [file join $build handoff]
file mkdir $handoff
read_db [file join $build 6_final.odb]
set lef [file join $handoff $design.lef]
write_abstract_lef -bloat_occupied_layers $lef.partial

# M9 carries only the supply straps, which are the block's pins, so the blanket obstruction that
# the writer puts on every occupied layer is taken off M9 to leave them open to the chip grid
set channel [open $lef.partial]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set layer ""
foreach line $lines {
    if {[regexp {^  (OBS|PIN (\S+))$} $line -> header pin]} {
        set section [expr {$header eq "OBS" ? "OBS" : $pin}]
    } elseif {[regexp {^  END} $line]} {
        set section ""
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$section in {VDD VSS}} {
            dict lappend supply_layers $section $layer
        }
    }
    if {$section eq "OBS" && $layer eq "M9" && [regexp {^\s+(LAYER|RECT)} $line]} {
        continue
    }
    lappend kept $line
}
foreach net {VDD VSS} {
    if {![dict exists $supply_layers $net] || [lsort -unique [dict get $supply_layers $net]] ne "M9"} {
        error "abstract: $net has no pin on M9 alone"
    }
}
set channel [open $lef.partial w]
puts -nonewline $channel [join $kept \n]
close $channel
file rename -force $lef.partial $lef
