# ============================================================================
# htree.tcl  core_clk H-tree from the port to the partition taps
# ============================================================================

# The port drives a foot buffer, whose trunk runs up to a cluster of branch
# heads in the spine. Each head drives one branch through a mid buffer to
# the tap beside its partition's core_clk pin, and every branch has the same
# Manhattan length. Short branches reach that length by a detour through
# their mid buffer. A sixth head feeds the top's registers.
set block [ord::get_db_block]

set master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
if {$master eq "NULL"} {
    error "htree: no master $::env(HTREE_BUFFER)"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
set port      [$block findBTerm core_clk]
set port_net  [$port getNet]
set port_xy   [centre [$port getBBox]]
set die       [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set half_width  [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# Partitions and their clock pins, and the spine between the partitions
# below H/2 and those above it
set partitions {}
set spine_bottom 0.0
set spine_top    $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL" || [$iterm getNet] ne $port_net} {
        error "htree: $name/core_clk is not on the core_clk net"
    }
    set box [$inst getBBox]
    if {[um [$box yMax]] <= $half_height + 1e-3} {
        set spine_bottom [expr {max($spine_bottom, [um [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [um [$box yMin]])}]
    }
    dict set partitions $name [list $iterm [centre [$iterm getBBox]]]
}
if {[dict size $partitions] != 5} {
    error "htree: expected five partitions, found [dict size $partitions]"
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]

# A cell may stand at a point inside the core, outside the notch and clear
# of every partition by its row halo
set ::keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::keep_out [list [expr {[um [$box xMin]] - 1.5}] [expr {[um [$box yMin]] - 1.5}] \
                             [expr {[um [$box xMax]] + 1.5}] [expr {[um [$box yMax]] + 1.5}]]
}
set core [$block getCoreArea]
set ::core_box [list [expr {[um [$core xMin]] + 1.0}] [expr {[um [$core yMin]] + 1.0}] \
                     [expr {[um [$core xMax]] - 2.0}] [expr {[um [$core yMax]] - 1.0}]]
set ::notch [list [expr {$half_width - 1.5}] [expr {$half_height - 1.5}]]

proc placeable {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    if {$x > [lindex $::notch 0] && $y > [lindex $::notch 1]} {
        return 0
    }
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set ::htree_insts {}
set ::htree_nets  {}

proc htree_buffer {name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
    set inst [odb::dbInst_create $block $master $name]
    set width  [$master getWidth]
    set height [$master getHeight]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {int($x * $dbu) - $width / 2}] [expr {int($y * $dbu) - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend ::htree_insts $inst
    return $inst
}

proc htree_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::htree_nets $net
    return $net
}

proc output_of {inst} {
    return [$inst findITerm Y]
}

proc input_of {inst} {
    return [$inst findITerm A]
}

proc location_of {inst} {
    return [centre [$inst getBBox]]
}

# Taps beside each pin, 2.5 um into the spine
set taps {}
dict for {name entry} $partitions {
    lassign $entry iterm pin
    lassign $pin x y
    set toward [expr {$y < $spine_y ? 2.5 : -2.5}]
    set label [regsub {^u_} $name {}]
    dict set taps $name [htree_buffer htree_tap_$label $x [expr {$y + $toward}]]
}

# Branch heads in the spine, centred between the outermost taps
set tap_x {}
dict for {name entry} $partitions {
    lappend tap_x [lindex $entry 1 0]
}
set root_x [expr {([tcl::mathfunc::min {*}$tap_x] + [tcl::mathfunc::max {*}$tap_x]) / 2}]
set heads {}
set offset -3.0
foreach name [concat [dict keys $partitions] local] {
    set label [regsub {^u_} $name {}]
    dict set heads $name [htree_buffer htree_head_$label [expr {$root_x + $offset}] $spine_y]
    set offset [expr {$offset + 1.2}]
}

set foot [htree_buffer htree_foot [lindex $port_xy 0] 2.5]

# The port keeps its own net, which now reaches only the foot
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}
[input_of $foot] connect $port_net

set trunk [htree_net htree_trunk]
[output_of $foot] connect $trunk
dict for {name head} $heads {
    [input_of $head] connect $trunk
}

# Net names differ from the buffers' names, because the SPEF reader in flat
# timing otherwise takes the net for the instance and leaves it unannotated.
dict for {name tap} $taps {
    set label [regsub {^u_} $name {}]
    set net [htree_net htree_leaf_$label]
    [output_of $tap] connect $net
    [lindex [dict get $partitions $name] 0] connect $net
}

# Top sinks (flops and clock gates) go on the local head
set local [htree_net htree_local]
[output_of [dict get $heads local]] connect $local
set moved 0
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    $iterm connect $local
    incr moved
}
puts "htree: $moved top sinks moved to htree_local"

# ----------------------------------------------------------------------------
# Legal places of heads, taps and foot
# ----------------------------------------------------------------------------
detailed_placement

# The heads abut in their row, with a well tap at the east end. Standing
# 1.2 um apart in the corner channel, where the keep-out leaves no filler
# between them, their six n-wells reached no tap (run C1).
set head_insts [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict values $heads]]
lassign [[lindex $head_insts 0] getLocation] head_x head_y
set head_orient [[lindex $head_insts 0] getOrient]
foreach inst $head_insts {
    $inst setLocation $head_x $head_y
    $inst setOrient $head_orient
    incr head_x [[$inst getMaster] getWidth]
}
set head_tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] htree_head_tap]
$head_tap setLocation $head_x $head_y
$head_tap setOrient $head_orient
$head_tap setPlacementStatus FIRM
puts [format "htree: %d heads abut from x %.3f um in the row at y %.3f um, with their well tap" \
          [llength $head_insts] [um [lindex [[lindex $head_insts 0] getLocation] 0]] [um $head_y]]

foreach inst $::htree_insts {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Branch length and mid buffers
# ----------------------------------------------------------------------------
# Every branch is as long as the longest head-to-tap distance. Each mid
# buffer sits where the branch comes nearest to that length, and then
# where its two halves come nearest to each other. Where the partitions
# leave no room for an even detour (bank 1), the halves differ.
set length 0.0
dict for {name tap} $taps {
    set distance [manhattan [location_of [dict get $heads $name]] [location_of $tap]]
    set length [expr {max($length, $distance)}]
}
set length [expr {ceil($length)}]

set mids {}
dict for {name tap} $taps {
    set from [location_of [dict get $heads $name]]
    set to   [location_of $tap]
    set best {}
    set best_cost inf
    lassign $::core_box x0 y0 x1 y1
    for {set x [expr {ceil($x0)}]} {$x <= $x1} {set x [expr {$x + 1.0}]} {
        for {set y [expr {ceil($y0)}]} {$y <= $y1} {set y [expr {$y + 1.0}]} {
            set first  [manhattan $from [list $x $y]]
            set second [manhattan [list $x $y] $to]
            set cost [expr {3.0 * abs($first + $second - $length) + abs($first - $second)}]
            if {$cost < $best_cost - 1e-6 && [placeable $x $y]} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
    }
    set label [regsub {^u_} $name {}]
    set mid [htree_buffer htree_mid_$label {*}$best]
    dict set mids $name $mid

    set branch [htree_net htree_branch_$label]
    [output_of [dict get $heads $name]] connect $branch
    [input_of $mid] connect $branch
    set span [htree_net htree_span_$label]
    [output_of $mid] connect $span
    [input_of $tap] connect $span
}

detailed_placement
foreach inst $::htree_insts {
    $inst setPlacementStatus FIRM
}
global_connect

# ----------------------------------------------------------------------------
# Wires and protection
# ----------------------------------------------------------------------------
# Width stays at the minimum, because the deck bars M6 and M7 wires of an
# even multiple of it (M6.W.3, M7.W.3). Spacing is doubled, except on nets that
# reach into the inner corner, which holds the branch heads too. The buses
# to banks 2 and 3 and the notch's result ports fill it, and the global
# router dropped the rule there anyway (GRT-0273), one net after each round
# of congestion iterations.
if {[$block findNonDefaultRule htree] eq "NULL"} {
    create_ndr -name htree -spacing {M6:M7 0.064}
}
set corner [list [expr {$half_width - 8.0}] [expr {$spine_bottom - 15.0}] \
                 [expr {$half_width + 30.0}] $spine_top]

proc crosses {net box} {
    lassign $box x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] > $x0 && [tcl::mathfunc::min {*}$xs] < $x1
                  && [tcl::mathfunc::max {*}$ys] > $y0 && [tcl::mathfunc::min {*}$ys] < $y1}]
}

set trunk_nets [list $port_net]
foreach net $::htree_nets {
    if {[$net getName] ne "htree_local"} {
        lappend trunk_nets $net
    }
}
set spaced {}
foreach net $trunk_nets {
    if {![crosses $net $corner]} {
        assign_ndr -ndr htree -net [$net getName]
        lappend spaced [$net getName]
    }
}
puts "htree: double spacing on [join $spaced {, }]"
set_dont_touch [get_cells [lmap inst $::htree_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "htree: root %.2f %.2f, spine %.2f to %.2f, branch length %.1f um" \
          $root_x $spine_y $spine_bottom $spine_top $length]
puts [format "htree: trunk %.1f um" [manhattan [location_of $foot] [location_of [dict get $heads local]]]]
dict for {name tap} $taps {
    set head [location_of [dict get $heads $name]]
    set mid  [location_of [dict get $mids $name]]
    set end  [location_of $tap]
    puts [format "htree: %-10s head (%.2f %.2f) mid (%.2f %.2f) tap (%.2f %.2f) halves %.1f + %.1f um" \
              $name {*}$head {*}$mid {*}$end [manhattan $head $mid] [manhattan $mid $end]]
}
