source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]
source [file join $root flow lib handoff.tcl]

set corner $::env(HANDOFF_CORNER)
set views [file join $build handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
    set views $::env(HANDOFF_DIR)
}
set work [file join $build handoff_check $corner]
file mkdir $work

set failed 0
proc verdict {name faults} {
    global failed corner
    if {[llength $faults]} {
        incr failed
        foreach fault $faults {
            puts "FAIL $name $corner: $fault"
        }
    } else {
        puts "PASS $name $corner"
    }
}

proc figure {name format value} {
    global corner
    puts [format "FIGURE %s_%s $format" $name $corner $value]
    return $value
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# {name {direction width msb lsb}} of each port in the module header that write_verilog writes
proc netlist_ports {path module} {
    set channel [open $path]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^module $module " $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
            dict set ports $name [list $direction [expr {$msb eq "" ? 0 : $msb - $lsb + 1}] $msb $lsb]
        } elseif {$inside && [regexp {^\s*(wire|[A-Za-z]\S*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

proc port_bits {ports} {
    set bits {}
    dict for {name port} $ports {
        lassign $port direction width msb lsb
        if {$width == 0} {
            lappend bits $name
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
    }
    return [lsort $bits]
}

proc difference {left right} {
    set missing {}
    foreach item $left {
        if {$item ni $right} {
            lappend missing $item
        }
    }
    return $missing
}

proc listed {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown {, }]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

set status [catch {
    set lef [file join $views $design.lef]
    set model [file join $views ${design}_$corner.lib]
    set netlist [file join $views $design.v]
    set sdc [file join $views ${design}_func.sdc]
    set faults {}
    foreach path [list $lef $model $netlist $sdc] {
        if {![file exists $path]} {
            lappend faults "$path does not exist"
        }
    }
    verdict views $faults
    if {[llength $faults]} {
        error "views missing"
    }
    set ports [netlist_ports $netlist $design]
    set bits [port_bits $ports]
    figure netlist_ports %d [llength $bits]

    # the model's corner, by its conditions against the kit's library of that corner
    set text [read_text $model]
    set kit_header [exec sh -c {zcat -f "$0" | head -200} [lindex [dict get $liberty $corner] 0]]
    set faults {}
    foreach condition {nom_voltage nom_temperature} {
        if {![regexp "\\n\\s*$condition\\s*:\\s*(\[-0-9.\]+)" $kit_header -> expected]} {
            error "the kit's $corner library gives no $condition"
        }
        if {![regexp "\\n\\s*$condition\\s*:\\s*(\[-0-9.\]+)" $text -> found]} {
            lappend faults "the model gives no $condition"
        } elseif {abs($found - $expected) > 1e-6} {
            lappend faults "the model's $condition is $found, and the kit's $corner library gives $expected"
        }
    }
    if {![regexp "library \\(${design}_$corner\\)" $text]} {
        lappend faults "the model's library is not named ${design}_$corner"
    }
    verdict corner $faults

    # abstract
    read_lef $tech_lef
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "$lef has no macro $design"
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    figure lef_area_um2 %.3f [expr {$width * $height}]
    set signal_pins {}
    set edges {north 0 south 0 east 0 west 0}
    set off_edge {}
    set pin_layers {}
    set faults {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            figure lef_${name}_straps %d [llength $boxes]
            if {$layers ne "M9"} {
                lappend faults "supply pin $name is on [join $layers {, }], not on M9 alone"
            }
            continue
        }
        lappend signal_pins $name
        foreach layer $layers {
            dict incr pin_layers $layer
        }
        set box [lindex $boxes 0]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        if {$y1 >= $height - 1e-3} {
            dict incr edges north
        } elseif {$y0 <= 1e-3} {
            dict incr edges south
        } elseif {$x1 >= $width - 1e-3} {
            dict incr edges east
        } elseif {$x0 <= 1e-3} {
            dict incr edges west
        } else {
            lappend off_edge $name
        }
    }
    foreach net {VDD VSS} {
        if {[$master findMTerm $net] eq "NULL"} {
            lappend faults "no supply pin $net"
        }
    }
    verdict supply_pins $faults

    set signal_pins [lsort $signal_pins]
    figure lef_pins %d [llength $signal_pins]
    dict for {edge count} $edges {
        figure lef_pins_$edge %d $count
    }
    puts "pin layers $corner: $pin_layers"
    set faults {}
    set missing [difference $bits $signal_pins]
    set extra [difference $signal_pins $bits]
    if {[llength $missing]} {
        lappend faults "[llength $missing] ports of the netlist have no pin: [listed $missing]"
    }
    if {[llength $extra]} {
        lappend faults "[llength $extra] pins are no port of the netlist: [listed $extra]"
    }
    if {[llength $off_edge]} {
        lappend faults "[llength $off_edge] pins touch no edge: [listed $off_edge]"
    }
    verdict lef_pins $faults

    set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    puts "obstructions $corner: [join $obstructed { }]"
    set faults {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $obstructed} {
            lappend faults "no obstruction on $layer"
        }
    }
    verdict obstructions $faults

    # model
    read_liberty $model
    set cell [get_lib_cells ${design}_$corner/$design]
    set model_area [figure liberty_area_um2 %.3f [get_property $cell area]]
    set model_pins [lsort [lmap {line name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] { set name }]]
    figure liberty_pins %d [llength $model_pins]
    set faults {}
    set missing [difference $bits $model_pins]
    set extra [difference $model_pins $bits]
    if {[llength $missing]} {
        lappend faults "[llength $missing] ports of the netlist have no pin: [listed $missing]"
    }
    if {[llength $extra]} {
        lappend faults "[llength $extra] pins are no port of the netlist: [listed $extra]"
    }
    if {abs($model_area - $width * $height) > 0.01} {
        lappend faults [format "area %.3f um2 against %.3f um2 in the abstract" $model_area [expr {$width * $height}]]
    }
    verdict liberty_pins $faults

    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
    }
    figure liberty_arcs %d [llength [$cell timing_arc_sets]]
    dict for {role count} $roles {
        figure liberty_arcs_[string map {{ } _} $role] %d $count
    }
    set faults {}
    foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
        if {![dict exists $roles $role]} {
            lappend faults "no $role arc"
        }
    }
    verdict liberty_arcs $faults

    # the block alone in a wrapper, under the func constraints at its ports
    set wrapper [file join $work wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
        lassign $port direction width msb lsb
        puts $channel [expr {$width ? "  $direction \[$msb:$lsb\] $name;" : "  $direction $name;"}]
    }
    puts $channel "  $design block ([join [lmap name [dict keys $ports] { string cat .$name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    source [file join $kit liberty_suppressions.tcl]
    foreach file [dict get $liberty $corner] {
        read_liberty $file
    }
    read_verilog $wrapper
    link_design ${design}_wrapper

    # the exceptions on the block's own registers stand for paths that the model holds already, and
    # with their cells missing here they would widen to every path into a clock, so they are left out
    set paragraphs [split [regsub -all {\n\n+} [string trim [read_text $sdc]] \x00] \x00]
    set kept {}
    foreach paragraph $paragraphs {
        if {[regexp {\mget_cells\M} $paragraph]} {
            puts "left out: [lindex [split $paragraph \n] 0]"
        } else {
            lappend kept $paragraph
        }
    }
    set wrapper_sdc [file join $work wrapper_func.sdc]
    set channel [open $wrapper_sdc w]
    puts $channel [join $kept \n\n]
    close $channel
    set ::clock_tree_built 1
    read_sdc $wrapper_sdc

    # the model's arcs carry the block's own derates
    set_timing_derate -early -cell_delay 1.0 [get_cells block]
    set_timing_derate -late -cell_delay 1.0 [get_cells block]

    # port paths by interface, against the clock at the block's pin
    set faults {}
    foreach {interface direction patterns} [handoff_interfaces] {
        set ports [get_ports -filter "direction == $direction" $patterns]
        set selection [expr {$direction eq "input" ? [list -to [get_pins [lmap port $ports { string cat block/ [get_full_name $port] }]]] : [list -to $ports]}]
        foreach {side check} {max setup min hold} {
            set worst [worst_path $side {*}$selection]
            if {![llength $worst]} {
                lappend faults "no $check path at $interface"
                continue
            }
            lassign $worst slack path
            figure port_${interface}_${check}_ps %.1f $slack
            puts "  at [get_full_name [$path pin]] from [get_full_name [get_property $path startpoint]]"
        }
    }
    verdict port_paths $faults
} message]

if {$status} {
    puts "FAIL handoff_macro $corner: $message"
    exit 1
}
if {$failed} {
    exit 1
}
puts "PASS handoff_macro $corner"
