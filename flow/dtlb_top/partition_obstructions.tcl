# ============================================================================
# partition_obstructions.tcl  M5 blocked over the partitions, pins left open
# ============================================================================

# The top reads the partitions' route views, which carry no M5 obstruction
# (config.mk), so M5 is blocked here instead. The obstructions cover each
# partition's outline except its M5 supply pins, where the grid's vias land,
# and a window around each M5 signal pin. This runs before the grid, which
# cuts the top's M5 straps at these obstructions.
# The router takes an obstruction for wide metal, which M5 must clear by
# 0.072 um (run T4b left 421 spacing violations at 0.048 um). A window
# leaves that and one pitch more on each side of a signal pin, and reaches
# no deeper than the pins. Reaching a clearance deeper, it let the top's
# wires and vias of other nets end 0.18 um inside the outline, within the
# 40 nm line-end spacing of M5 (M5.S.2) of the partition's own wires that
# end just below its pins (run C1, reqresp's north edge at x 72.40 um).
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set clear [expr {[ord::microns_to_dbu 0.072] + [$m5 getPitch]}]

proc obstruct {block layer x0 y0 x1 y1} {
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        return 1
    }
    return 0
}

set total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    # Supply straps on M5, which run inside the outline
    set straps {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer eq $m5} {
                lappend straps [list [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]]
            }
        }
    }

    # M5 signal pins by the edge they touch, as windows along that edge
    set windows [dict create north {} south {} east {} west {}]
    set depth   [dict create north 0 south 0 east 0 west 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $m5} continue
            set px0 [$rect xMin]
            set py0 [$rect yMin]
            set px1 [$rect xMax]
            set py1 [$rect yMax]
            if {$py1 >= $y1} {
                set edge north
                set reach [expr {$y1 - $py0}]
                set span [list [expr {$px0 - $clear}] [expr {$px1 + $clear}]]
            } elseif {$py0 <= $y0} {
                set edge south
                set reach [expr {$py1 - $y0}]
                set span [list [expr {$px0 - $clear}] [expr {$px1 + $clear}]]
            } elseif {$px1 >= $x1} {
                set edge east
                set reach [expr {$x1 - $px0}]
                set span [list [expr {$py0 - $clear}] [expr {$py1 + $clear}]]
            } elseif {$px0 <= $x0} {
                set edge west
                set reach [expr {$px1 - $x0}]
                set span [list [expr {$py0 - $clear}] [expr {$py1 + $clear}]]
            } else {
                utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] has an M5 pin off the edge"
            }
            dict lappend windows $edge $span
            dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
        }
    }

    # Interior, less a band along each edge that holds pins, cut into
    # columns between the supply straps
    set core_x0 [expr {$x0 + [dict get $depth west]}]
    set core_y0 [expr {$y0 + [dict get $depth south]}]
    set core_x1 [expr {$x1 - [dict get $depth east]}]
    set core_y1 [expr {$y1 - [dict get $depth north]}]
    set count 0
    set from $core_x0
    foreach strap [concat [lsort -integer -index 0 $straps] [list [list $core_x1 $core_x1 0 0]]] {
        lassign $strap open close bottom top
        incr count [obstruct $block $m5 $from $core_y0 [expr {min($open, $core_x1)}] $core_y1]
        incr count [obstruct $block $m5 $open $core_y0 $close [expr {min($bottom, $core_y1)}]]
        incr count [obstruct $block $m5 $open [expr {max($top, $core_y0)}] $close $core_y1]
        set from [expr {max($from, $close)}]
    }

    # Each band is blocked between its pin windows, corners included
    dict for {edge spans} $windows {
        if {![llength $spans]} continue
        set band [dict get $depth $edge]
        switch $edge {
            north { set low $x0; set high $x1 }
            south { set low $x0; set high $x1 }
            east  { set low $core_y0; set high $core_y1 }
            west  { set low $core_y0; set high $core_y1 }
        }
        set from $low
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $high $high]]] {
            lassign $span open close
            set to [expr {min($open, $high)}]
            switch $edge {
                north { incr count [obstruct $block $m5 $from [expr {$y1 - $band}] $to $y1] }
                south { incr count [obstruct $block $m5 $from $y0 $to [expr {$y0 + $band}]] }
                east  { incr count [obstruct $block $m5 [expr {$x1 - $band}] $from $x1 $to] }
                west  { incr count [obstruct $block $m5 $x0 $from [expr {$x0 + $band}] $to] }
            }
            set from [expr {max($from, $close)}]
        }
    }
    puts [format "partition_obstructions: %-10s %4d M5 obstructions" [$inst getName] $count]
    incr total $count
}
if {!$total} {
    utl::error FLW 942 "no partition found for the M5 obstructions"
}
