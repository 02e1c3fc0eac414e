# ============================================================================
# keep_out_hard.tcl  Hard row segments over the corner keep-outs
# ============================================================================

# Each row inside the spine's keep-out gets hard segments between its fixed
# cells. The soft blockages of keep_out.tcl keep global placement out, but
# the detailed placer ignores them, and in run T4b repair buffers and
# legalized cells still landed in the spine on both sides of the corner, in
# the channel from reqresp to bank 2 and in the strip beside bank 1. A hard
# blockage over a tap cell or an H-tree buffer fails the placement check
# (DPL-0033), so the segments stop at the fixed cells.
# The channel between reqresp and bank 2 stays soft, because it is a dead
# end 92 um long, and a repair buffer over reqresp then had no legal site
# within the detailed placer's reach (DPL-0036 on wire2057).

proc keep_out_clear {} {
    set block [ord::get_db_block]
    set removed 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && ![$blockage isSystemReserved] && [$blockage getInstance] eq "NULL"} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    puts "keep_out_hard: $removed hard segments removed"
}

proc keep_out_harden {} {
    set block [ord::get_db_block]

    # The spine's keep-out is the soft blockage that ends on the die's
    # centre line, at the inner corner of the L
    set centre [expr {[[$block getDieArea] yMax] / 2}]
    set areas {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && ![$blockage isSystemReserved] && [[$blockage getBBox] yMax] == $centre} {
            set box [$blockage getBBox]
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Cells that the detailed placer must leave where they are
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set count 0
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        foreach row [$block getRows] {
            set box [$row getBBox]
            set ry0 [$box yMin]
            set ry1 [$box yMax]
            if {$ry0 < $ay0 || $ry1 > $ay1} continue
            set x0 [expr {max($ax0, [$box xMin])}]
            set x1 [expr {min($ax1, [$box xMax])}]
            if {$x1 <= $x0} continue

            set cuts {}
            foreach cell $fixed {
                lassign $cell cx0 cy0 cx1 cy1
                if {$cy1 <= $ry0 || $cy0 >= $ry1 || $cx1 <= $x0 || $cx0 >= $x1} continue
                lappend cuts [list $cx0 $cx1]
            }
            set start $x0
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cx0 cx1
                if {$cx0 > $start} {
                    odb::dbBlockage_create $block $start $ry0 $cx0 $ry1
                    incr count
                }
                set start [expr {max($start, $cx1)}]
            }
            if {$x1 > $start} {
                odb::dbBlockage_create $block $start $ry0 $x1 $ry1
                incr count
            }
        }
    }
    puts "keep_out_hard: $count hard segments over [llength $areas] keep-outs"
}
