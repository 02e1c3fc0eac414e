# ============================================================================
# clock_relocate.tcl  Tree buffers moved back beside their loads
# ============================================================================
# The tree builder puts each of its buffers at a branch point of its own
# geometric tree, which for a gated group spread along the channels above
# and below reqresp lies over reqresp. Legalization then took the buffers to
# the nearest free rows, in the channels west and east of reqresp, up to
# 108 um from their registers (run C1: clkbuf_2_2_0_u_maintenance.refill_clk
# at (6.4, 43.7) um drove 8 registers at y 106 um), and 66 clock pins came
# out over the clock slew limit at TT, worst 115.5 ps.
#
# Every buffer of the builder that is driven by another of its buffers is
# moved to the median of its loads, leaves first, and out of any partition
# by its row halo. The root of each tree stays where the builder put it,
# and a clock gate whose root stands more than 20 um away is swapped for
# the ICGx4 of its threshold voltage. A dummy load of the builder goes with
# its driver.

namespace eval clock_relocate {
    variable moved_limit 10.0
    variable split_distance 30.0
    # The rows' halo around the partitions (MACRO_ROWS_HALO_X and _Y,
    # which the tree stage does not see)
    variable halo 1.08
}

proc clock_relocate::um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_relocate::pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [um $x] [um $y]]
}

proc clock_relocate::median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc clock_relocate::is_tree_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}

# A point clear of every partition by its row halo, moved out across the
# nearest edge
proc clock_relocate::clear_of_partitions {x y} {
    variable halo
    set clear [expr {$halo + 1.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $clear}]
        set y0 [expr {[um [$box yMin]] - $clear}]
        set x1 [expr {[um [$box xMax]] + $clear}]
        set y1 [expr {[um [$box yMax]] + $clear}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
    }
    return [list $x $y]
}

proc clock_relocate::run {} {
    variable moved_limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Tree buffers driven by a tree buffer, with their loads and dummy loads
    set movable {}
    foreach inst [$block getInsts] {
        if {![is_tree_buffer $inst]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
        lappend movable $inst
    }

    # A clock gate whose subtree root stands far from it drives that wire
    # with a stronger gate of the same function (ICGx1 gave 228 ps of slew
    # and 125 ps of delay into a 45 um wire, run C2a)
    foreach inst [$block getInsts] {
        if {![is_tree_buffer $inst]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {![regexp {^ICGx1_(ASAP7_75t_.*)$} [[$gate getMaster] getName] -> suffix]} continue
        lassign [pin_xy $driver] gx gy
        lassign [pin_xy $input] rx ry
        if {abs($gx - $rx) + abs($gy - $ry) < 20.0} continue
        set stronger [[ord::get_db] findMaster ICGx4_$suffix]
        if {$stronger eq "NULL"} continue
        $gate swapMaster $stronger
        puts [format "clock_relocate: %s to %s, %.1f um from its root" [$gate getName] [$stronger getName] \
                  [expr {abs($gx - $rx) + abs($gy - $ry)}]]
    }

    # Leaves first: a pass moves each buffer to the median of its loads as
    # they stand, so that the buffers above follow in the next passes
    set moves [dict create]
    for {set pass 0} {$pass < 6} {incr pass} {
        set changed 0
        foreach inst $movable {
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            set xs {}
            set ys {}
            set dummies {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[string match clkload* [$load getName]]} {
                    lappend dummies $load
                    continue
                }
                lassign [pin_xy $iterm] x y
                lappend xs $x
                lappend ys $y
            }
            if {![llength $xs]} continue
            lassign [clear_of_partitions [median $xs] [median $ys]] x y
            set box [$inst getBBox]
            set from_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            set from_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            if {abs($x - $from_x) + abs($y - $from_y) < $moved_limit} continue
            set master [$inst getMaster]
            $inst setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] \
                              [expr {int($y * $dbu) - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            foreach dummy $dummies {
                $dummy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
                $dummy setPlacementStatus PLACED
            }
            if {![dict exists $moves [$inst getName]]} {
                dict set moves [$inst getName] [list $from_x $from_y]
            }
            incr changed
        }
        if {!$changed} break
    }
    # A register that the builder clustered with others far away gets a
    # copy of its leaf buffer beside it, driven from the leaf's own input,
    # so that the long wire ends on a buffer at the leaf's level and not on
    # the register (run C1: partition_rst_n at the inner corner, 136 um from
    # its leaf, whose six other loads lie together). A buffer in series
    # after the leaf put such a register 100 ps after the rest (first try
    # of this stage).
    variable split_distance
    set split 0
    foreach inst $movable {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]} {
                set leaf 0
            }
        }
        if {!$leaf} continue
        set box [$inst getBBox]
        set bx [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set by [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        foreach iterm [$net getITerms] {
            # Registers only: a clock gate's own arrival is set by the
            # balancing in post_cts.tcl
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [pin_xy $iterm] x y
            if {abs($x - $bx) + abs($y - $by) < $split_distance} continue
            lassign [clear_of_partitions $x $y] x y
            set master [$inst getMaster]
            set copy [odb::dbInst_create $block $master clkbuf_split_$split]
            $copy setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] \
                              [expr {int($y * $dbu) - [$master getHeight] / 2}]
            $copy setPlacementStatus PLACED
            set out [odb::dbNet_create $block clknet_split_$split]
            $out setSigType CLOCK
            [$copy findITerm A] connect [[$inst findITerm A] getNet]
            [$copy findITerm Y] connect $out
            $iterm disconnect
            $iterm connect $out
            puts [format "clock_relocate: %s/CLK at (%.1f, %.1f) um, %.1f um from %s, on a copy of it" \
                      [[$iterm getInst] getName] $x $y [expr {abs($x - $bx) + abs($y - $by)}] [$inst getName]]
            incr split
        }
    }
    detailed_placement
    dict for {name from} $moves {
        set box [[$block findInst $name] getBBox]
        puts [format "clock_relocate: %-48s (%.1f, %.1f) to (%.1f, %.1f) um" $name {*}$from \
                  [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
    puts "clock_relocate: [dict size $moves] of [llength $movable] tree buffers moved, $split registers split off"
}
