source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]
source [file join $root flow lib handoff.tcl]
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views [file join $build handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
    set views $::env(HANDOFF_DIR)
}
set report [file join $root build signoff $design report.json]
if {[info exists ::env(SIGNOFF_REPORT)]} {
    set report $::env(SIGNOFF_REPORT)
}
set tolerance 5.0
if {[info exists ::env(HANDOFF_TOLERANCE_PS)]} {
    set tolerance $::env(HANDOFF_TOLERANCE_PS)
}

proc figure {name value} {
    global mode corner
    puts [format "FIGURE %s_%s_%s_ps %.1f" $name $mode $corner $value]
    return $value
}

set status [catch {
    set netlist [file join $views $design.v]
    set spef [file join $views ${design}_$corner.spef]
    set sdc [file join $views ${design}_$mode.sdc]
    foreach path [list $netlist $spef $sdc $report] {
        if {![file exists $path]} {
            error "$path does not exist"
        }
    }

    # sign-off's figures for this mode and corner
    set channel [open $report]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    set expected {}
    foreach side {setup hold} {
        set key ${side}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
            error "$report has no figure $key"
        }
        dict set expected $side [expr {[dict get $figures $key] * 1000.0}]
    }

    # the final netlist with its parasitics, timed as sign-off times it
    source [file join $kit liberty_suppressions.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach file [handoff_liberty $corner] {
        read_liberty $file
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $spef

    report_parasitic_annotation -report_unannotated
    set found [dict create \
        setup [figure setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]] \
        hold [figure hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]]]

    # port paths by interface, against the mean arrival, for comparison with the timing model
    puts [format "mean arrival %s %s: clk %.1f ps, pclk %.1f ps" $mode $corner [mean_clock_arrival clk] [mean_clock_arrival pclk]]
    foreach {interface direction patterns} [handoff_interfaces] {
        set ports [get_ports -filter "direction == $direction" $patterns]
        set selection [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
        foreach {side check} {max setup min hold} {
            set worst [worst_path $side {*}$selection]
            if {[llength $worst]} {
                lassign $worst slack path
                figure port_${interface}_${check} $slack
                puts "  at [get_full_name [$path pin]] from [get_full_name [get_property $path startpoint]]"
            }
        }
    }

    set faults {}
    foreach side {setup hold} {
        set gap [expr {[dict get $found $side] - [dict get $expected $side]}]
        puts [format "%s %s %s: %.1f ps here, %.1f ps in sign-off, %+.1f ps apart" $side $mode $corner \
            [dict get $found $side] [dict get $expected $side] $gap]
        if {abs($gap) > $tolerance} {
            lappend faults [format "%s slack %.1f ps is %.1f ps from sign-off's %.1f ps, more than %.1f ps" \
                $side [dict get $found $side] [expr {abs($gap)}] [dict get $expected $side] $tolerance]
        }
    }
    if {[llength $faults]} {
        error [join $faults "; "]
    }
} message]

if {$status} {
    puts "FAIL handoff_timing $mode $corner: $message"
    exit 1
}
puts "PASS handoff_timing $mode $corner"
