# The check that the ECO stage makes on the guides of each net that it joins across a row of buffers
# taken out: every pin of the net lies within one global routing cell of one of its guides (a pin's
# centre can stand just across a cell's edge: on run relay-pass's layout a buffer's output stood 75
# units above the guide that reached it). A guide is one or more cells, so its shorter side is a cell.
proc require_guides {net} {
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set reached 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set cell [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            if {$x >= [$box xMin] - $cell && $x <= [$box xMax] + $cell && $y >= [$box yMin] - $cell
                    && $y <= [$box yMax] + $cell} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            error "guides: no guide of [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
