set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc to_dbu {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core fixed at RTL freeze, 3:1 and sized for 52% utilization by the frozen netlist
set rows 470
set core_height [expr {$rows * $row_height}]
set core_width [expr {7050 * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# the die keeps 3:1; 2.16 um is a multiple of both the row and the M4 pitch, so macros on the
# south core edge have their pins on track
set margin_y 2.16
set margin_x [expr {3.0 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $kit openRoad make_tracks.tcl]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the core before taps" $cell_area $macro_area [expr {100.0 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# macros by way: low data, tags, high data
set data_master fakeram_256x128
set tag_master fakeram7_256x34
foreach inst [instances_of $data_master] {
    if {![regexp {(low|high)} [$inst getName] -> half] || ![regexp {\[([0-3])\\?\]} [$inst getName] -> way]} {
        error "floorplan: cannot tell the half and way of [$inst getName]"
    }
    set data($half,$way) $inst
}
foreach inst [instances_of $tag_master] {
    if {![regexp {\[([0-3])\\?\]} [$inst getName] -> way]} {
        error "floorplan: cannot tell the way of [$inst getName]"
    }
    set tag($way) $inst
}
if {[array size data] != 8 || [array size tag] != 4} {
    error "floorplan: expected 8 $data_master and 4 $tag_master by way, found [array size data] and [array size tag]"
}

# one row flush with the south core edge, in pairs facing across a channel, backs 2 um apart
set channel 14.0
set gap 2.0
set halo 1.0

# stacked tag macros keep a gap, or the router has no room for the top pin of the lower one
set stack_gap 2.16
set columns [list \
    [list $data(low,0)] [list $data(low,1)] [list $data(low,2)] [list $data(low,3)] \
    [list $tag(0) $tag(1)] [list $tag(2) $tag(3)] \
    [list $data(high,0)] [list $data(high,1)] [list $data(high,2)] [list $data(high,3)]]
set row_width [expr {5 * $channel + 4 * $gap}]
foreach column $columns {
    set row_width [expr {$row_width + [microns [[[lindex $column 0] getMaster] getWidth]]}]
}
set x [expr {round(($core_x0 + $core_x1 - $row_width) / 2 / $site_width) * $site_width}]
set row_x0 $x
set channels {}
set index 0
foreach column $columns {
    set y $core_y0
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [expr {$index % 2 ? "R0" : "MY"}]
        set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $stack_gap}]
    }
    set y [expr {$y - $stack_gap}]
    set x [expr {$x + [microns [[[lindex $column 0] getMaster] getWidth]]}]
    if {$index % 2 == 0} {
        lappend channels [list $x $core_y0 [expr {$x + $channel}] $y]
        set x [expr {$x + $channel}]
    } else {
        set x [expr {$x + $gap}]
    }
    incr index
}
set row_x1 [expr {$x - $gap}]
puts [format "floorplan: macro row %.3f to %.3f um" $row_x0 $row_x1]

# halos keep cells off the macro pins, channels keep room for the wires to them
foreach inst [concat [instances_of $data_master] [instances_of $tag_master]] {
    odb::dbBox_create $inst [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
}
foreach box $channels {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $halo}] $y0 [expr {$x1 - $halo}] $y1] -max_density 50
}

# taps
set tap_distance 25.0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# every layer up to M9 carries straps, since a stack from M5 straight to M8 leaves M6 and M7
# pads as tall as the M8 strap, which break the deck's width and enclosure rules
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# the deck wants wider via spacing above M6 than pdngen draws by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid across the macros' M4 supply stripes
define_pdn_grid -name macros -macro -cells [list $data_master $tag_master] -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# pins on free tracks, clear of the M5 straps that reach the edge
set blocked(north) {}
set blocked(south) {}
set blocked(west) {}
set blocked(east) {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            set span [list [microns [$box xMin]] [microns [$box xMax]]]
            if {[microns [$box yMax]] > $core_y1 - 1.0} {
                lappend blocked(north) $span
            }
            if {[microns [$box yMin]] < $core_y0 + 1.0} {
                lappend blocked(south) $span
            }
        }
    }
}
set pitch(M5) 0.048
set offset(M5) 0.012
set pitch(M4) 0.048
set offset(M4) 0.012

proc free_tracks {layer edge low high} {
    global blocked pitch offset
    set tracks {}
    set first [expr {int(ceil(($low - $offset($layer)) / $pitch($layer)))}]
    for {set k $first} {$offset($layer) + $k * $pitch($layer) <= $high} {incr k} {
        set position [expr {$offset($layer) + $k * $pitch($layer)}]
        set clear 1
        foreach span $blocked($edge) {
            lassign $span x0 x1
            if {$position > $x0 - $pitch($layer) && $position < $x1 + $pitch($layer)} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $position
        }
    }
    return $tracks
}

proc place_pin_row {pins layer edge tracks first step} {
    global die_width die_height
    set size [expr {$layer eq "M5" ? {0.024 0.48} : {0.48 0.024}}]
    set index $first
    foreach pin $pins {
        if {$index < 0 || $index >= [llength $tracks]} {
            error "floorplan: no free track for $pin on the $edge edge"
        }
        set position [lindex $tracks $index]
        switch $edge {
            north { set location [list $position [expr {$die_height - 0.24}]] }
            south { set location [list $position 0.24] }
            west { set location [list 0.24 $position] }
            east { set location [list [expr {$die_width - 0.24}] $position] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index $step
    }
}

proc ports {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]
}

# north: data bits of both ports interleaved over the centre, clk and rst_n amid them
set interleaved {}
for {set bit 0} {$bit < 224} {incr bit} {
    lappend interleaved req0_data\[$bit\] req1_data\[$bit\] rsp0_data\[$bit\] rsp1_data\[$bit\]
}
set centre [concat [lrange $interleaved 0 447] clk rst_n [lrange $interleaved 448 end]]
set west_flank {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend west_flank req0_id\[$bit\] req1_id\[$bit\] rsp0_id\[$bit\] rsp1_id\[$bit\]
}
foreach bit {0 1} {
    lappend west_flank req0_op\[$bit\] req1_op\[$bit\] rsp0_op\[$bit\] rsp1_op\[$bit\]
}
set east_flank {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend east_flank req0_wmask\[$bit\] req1_wmask\[$bit\]
}
foreach bit {0 1} {
    lappend east_flank rsp0_status\[$bit\] rsp1_status\[$bit\]
}
lappend east_flank req0_valid req1_valid req0_ready req1_ready rsp0_valid rsp1_valid
set north_step 4
set tracks [free_tracks M5 north $core_x0 $core_x1]
set middle [lsearch -bisect -real $tracks [expr {($core_x0 + $core_x1) / 2}]]
set first [expr {$middle - [llength $centre] / 2 * $north_step - [llength $west_flank] * $north_step}]
place_pin_row [concat $west_flank $centre $east_flank] M5 north $tracks $first $north_step

# south: axi read channels west of the macro row, write channels east of it
set south_step 2
set read_pins [concat [ports axi_ar*] [ports axi_r*]]
set write_pins [concat [ports axi_aw*] [ports axi_w*] [ports axi_b*]]
set tracks [free_tracks M5 south $core_x0 [expr {$row_x0 - $halo}]]
place_pin_row $read_pins M5 south $tracks [expr {[llength $tracks] - [llength $read_pins] * $south_step}] $south_step
set tracks [free_tracks M5 south [expr {$row_x1 + $halo}] $core_x1]
place_pin_row $write_pins M5 south $tracks 0 $south_step

# west: apb and its clock and reset; east: scan
set side_step 4
set west_pins [concat pclk presetn [ports apb_*]]
set tracks [free_tracks M4 west $core_y0 $core_y1]
set first [expr {([llength $tracks] - [llength $west_pins] * $side_step) / 2}]
place_pin_row $west_pins M4 west $tracks $first $side_step
set east_pins [ports scan_*]
set tracks [free_tracks M4 east $core_y0 $core_y1]
set first [expr {([llength $tracks] - [llength $east_pins] * $side_step) / 2}]
place_pin_row $east_pins M4 east $tracks $first $side_step

set_routing_layers -signal $signal_layers -clock $clock_layers
