# the kit's extraction rules, one set for every corner, as at sign-off
proc extract_wires {spef} {
    global kit
    extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
    write_spef $spef
}

proc report_corners {path} {
    global corners
    set channel [open $path w]
    foreach corner $corners {
        foreach side {max min} {
            set check [dict get {max setup min hold} $side]
            set worst [sta::worst_slack -scene $corner -$side]
            set total [sta::total_negative_slack -scene $corner -$side]
            set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]]
            set line [format "%s %s worst %.1f ps, tns %.1f ps, %d endpoints" $corner $check \
                $worst $total $failing]
            puts $channel $line
            puts "eco: $line"
        }
    }
    close $channel
    foreach corner $corners {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $path
        }
    }
}

# the constraints first and then the extracted wires of each corner, in the order of the sign-off run
proc time_extracted {spef path} {
    global corners func_sdc
    set ::clock_tree_built 1
    read_constraints $func_sdc
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    report_corners $path
}
