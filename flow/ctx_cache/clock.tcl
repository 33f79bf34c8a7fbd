set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates by location
# each gate moves to the middle of its registers, and a gate whose registers spread over more
# than a cluster's width or count is cloned, one clone for each group of nearby registers, so
# that no gated branch crosses the die behind a single gate
set cluster_width [expr {60 * $dbu}]
set cluster_size 64
set clones 0
set gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    incr gates
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set groups [expr {max(int(ceil(double($count) / $cluster_size)), int(ceil(double($spread) / $cluster_width)))}]
    set groups [expr {max(1, min($groups, $count / 8))}]

    # k-means on the register locations, seeded along x
    set sinks [lsort -integer -index 1 $sinks]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        set seed [lindex $sinks [expr {int(($group + 0.5) * $count / $groups)}]]
        lappend centres [lrange $seed 1 2]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set members [lrepeat $groups {}]
        foreach sink $sinks {
            lassign $sink iterm x y
            set best 0
            set best_distance -1
            for {set group 0} {$group < $groups} {incr group} {
                lassign [lindex $centres $group] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $sink]]
        }
        set centres {}
        foreach group_members $members {
            if {![llength $group_members]} {
                lappend centres {0 0}
                continue
            }
            set sx 0
            set sy 0
            foreach sink $group_members {
                incr sx [lindex $sink 1]
                incr sy [lindex $sink 2]
            }
            lappend centres [list [expr {$sx / [llength $group_members]}] [expr {$sy / [llength $group_members]}]]
        }
    }

    # the gate keeps the first group; each further group gets a clone fed by the same pins
    set group_of_gate [$gate getGroup]
    for {set group 0} {$group < $groups} {incr group} {
        set group_members [lindex $members $group]
        if {![llength $group_members]} {
            continue
        }
        lassign [lindex $centres $group] cx cy
        if {$group == 0} {
            set driver $gate
        } else {
            set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$group]
            foreach pin {CLK ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_$group]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach sink $group_members {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            if {$group_of_gate ne "NULL"} {
                $group_of_gate addInst $driver
            }
            incr clones
        }
        $driver setLocation $cx $cy
        $driver setPlacementStatus PLACED
    }
}
puts "clock: $gates clock gates placed by their registers, $clones clones added"

# enables to the clones
repair_design
detailed_placement

# the kit's clock wire estimate is M1's; the tree is routed on M4 to M7
set_wire_rc -clock -layer M5

# tree for clk and pclk, with the macros hung on the register tree afterwards
set detached [detach_macro_clocks]
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
    -distance_between_buffers 40 -sink_clustering_enable -sink_clustering_max_diameter 30 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 20 -repair_clock_nets
attach_macro_clocks $detached [file join $reports cts_macros.txt]
puts "cts: [lower_branch_registers] registers moved from branch nets to leaves"
set_placement_padding -global -left 0 -right 0
detailed_placement

# registers that the builder left far from their buffer or gate
puts "clock: [split_long_clock_nets 40 BUFx8_ASAP7_75t_L] clock nets split"
detailed_placement

# free against gated registers
# the builder balances the free registers against the gated ones with a chain of delay buffers,
# but global route slows the free tree's long nets about 15 ps more than the gated branches, so
# the chain is cut until the free registers arrive about 10 ps ahead of the gated ones
# the port budgets count from the register nearest the mean arrival, picked when the constraints are
# read, so the wires are loaded before and again after
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc
estimate_parasitics -placement

# tree buffers left at one end of their loads, whose leaf buffers then see slow inputs
lassign [relocate_branch_drivers 100 80 BUFx12_ASAP7_75t_L] moved relays
puts "clock: $moved tree buffers moved to their loads, $relays relay buffers added"
detailed_placement
estimate_parasitics -placement
# the builder's delay buffers left some gated branches 40 to 80 ps late at SS (run repair-place)
puts "clock: [remove_late_delay_buffers clk 10] delay buffers taken out ahead of late registers"
puts "clock: [balance_free_registers clk -10 27] delay buffers taken out of the free registers' chain"
estimate_parasitics -placement

# port registers near the mean arrival
set clk_ports {req* rsp* axi_*}
puts "clock: [move_port_registers clk $clk_ports 35 60 3] port registers moved to leaves nearer the mean arrival"
