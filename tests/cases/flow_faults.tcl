# deliberate test faults: each case spoils the floorplan database or its constraints in one way,
# and the flow's own check for it must stop with the message given
source [file join [file dirname [info script]] .. .. flow ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib guides.tcl]

read_cells SS
read_db [file join $build 2_floorplan.odb]
set block [ord::get_db_block]
set fault $::env(FLOW_FAULT)
set sdc [file join $build fault $fault.sdc]
file mkdir [file dirname $sdc]

proc spoiled_sdc {path edit} {
    global func_sdc
    set channel [open $func_sdc]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel [apply [list text $edit] $text]
    close $channel
}

set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}

switch $fault {
    unmatched {
        spoiled_sdc $sdc {string cat $text "set_false_path -to \[get_ports rsp2_valid\]\n"}
        read_constraints $sdc
        set step {read_constraints}
    }
    unconstrained {
        spoiled_sdc $sdc {regsub -all -line {^set_output_delay .*north_outputs$} $text {}}
        read_constraints $sdc
        set step {check_constraints}
    }
    overlap {
        read_constraints $func_sdc
        [lindex $macros 1] setPlacementStatus PLACED
        [lindex $macros 1] setLocation {*}[[lindex $macros 0] getLocation]
        set step {check_macros}
    }
    outside {
        read_constraints $func_sdc
        set inst [lindex $macros 0]
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex [$inst getLocation] 0] 0
        set step {check_macros}
    }
    supply {
        read_constraints $func_sdc
        foreach inst [$block getInsts] {
            if {[string match NAND2* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        set step {check_supply}
    }
    guides {
        # a net whose only guide lies in the die's corner, away from its pins (the ECO stage checks
        # the guides of each net that it joins across a row of buffers taken out)
        read_constraints $func_sdc
        foreach net [$block getNets] {
            if {![$net isSpecial] && [llength [$net getITerms]] >= 2} {
                break
            }
        }
        set layer [[[ord::get_db] getTech] findLayer M2]
        set die [$block getDieArea]
        odb::dbGuide_create $net $layer $layer \
            [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 600}] [expr {[$die yMin] + 600}]] 0
        set step [list require_guides $net]
    }
    pass {
        # an ECO pass that the stage does not have
        set ::env(ECO_PASS) 4
        set step [list source [file join $root flow lib eco_pass.tcl]]
    }
}
set_parasitics
{*}$step
puts "flow_faults: $fault passed the flow's checks"
