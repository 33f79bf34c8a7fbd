# The ECO stage runs in passes. The first decides on the wires of the detailed route and makes its
# edits on the detailed route's database; the second decides the last edits on the wires of the
# first pass's own route, where the edits of the first pass no longer stand on estimates, and makes
# them on the first pass's database. ECO_PASS names the pass (the first when unset); each pass has
# its own databases, edits, reports and cell names:
#   pass 1: 5_route.odb -> 5_3_eco.odb, reports eco_*.txt, cells eco_*
#   pass 2: 5_3_eco.odb -> 5_4_eco.odb, reports eco_*_2.txt, cells eco_*_p2_*
# The third pass changes thresholds only (flow/ctx_cache/eco.tcl): its edits keep every cell's
# footprint and pins, so that it routes nothing and the second pass's wires stay as they are.
#   pass 3: 5_4_eco.odb -> 5_5_eco.odb, reports eco_*_3.txt, no cells inserted
set eco_pass 1
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne ""} {
    set eco_pass $::env(ECO_PASS)
}
if {$eco_pass ni {1 2 3}} {
    error "eco: ECO_PASS is '$eco_pass', where the stage has passes 1, 2 and 3"
}
set eco_in [lindex {5_route 5_3_eco 5_4_eco} [expr {$eco_pass - 1}]]
set eco_out [lindex {5_3_eco 5_4_eco 5_5_eco} [expr {$eco_pass - 1}]]
set eco_suffix [expr {$eco_pass == 1 ? "" : "_$eco_pass"}]
set eco_tag [expr {$eco_pass == 1 ? "" : "_p$eco_pass"}]
# the database of the last pass, which the final stage takes
set eco_last 5_5_eco
