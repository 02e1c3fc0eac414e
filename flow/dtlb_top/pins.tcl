# ============================================================================
# pins.tcl  Top port placement by edge, on routing tracks
# ============================================================================

# The pin placer does not handle the rectilinear die (it stacks pins on the
# notch edges and stops on any region constraint), so every port is placed
# here with place_pin. Ports are found by prefix. Where a port connects
# straight to a partition pin, the ports of an edge are ordered like those
# pins, so the wires across the gap do not cross.

set block       [ord::get_db_block]
set half_width  [dict get $::floorplan half_width]
set half_height [dict get $::floorplan half_height]
lassign [dict get $::floorplan place [dict get $::floorplan reqresp]] reqresp_x reqresp_y
set reqresp_master [[$block findInst [dict get $::floorplan reqresp]] getMaster]
set reqresp_top    [expr {$reqresp_y + [ord::dbu_to_microns [$reqresp_master getHeight]]}]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Pins use every second track, which leaves a free track beside each for
# the jogs into the partition pins. ORFS sources this file inside a
# procedure, so the tables are global.
array set ::track     {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
array set ::pin_width {M4 0.024 M5 0.024 M6 0.032}
set ::pin_length 0.192

# Positions {coordinate layer} on the given layers between low and high,
# every step-th track, sorted along the edge
proc edge_slots {layers low high step} {
    global track
    set slots {}
    foreach layer $layers {
        lassign $track($layer) offset pitch
        set first [expr {int(ceil(($low - $offset) / $pitch))}]
        set last  [expr {int(floor(($high - $offset) / $pitch))}]
        for {set index $first} {$index <= $last} {incr index $step} {
            lappend slots [list [format %.3f [expr {$offset + $index * $pitch}]] $layer]
        }
    }
    return [lsort -real -index 0 $slots]
}

# The partition pin that a port's net reaches, as {x y}, or empty
proc partition_pin {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}

# Ports whose names start with one of the prefixes, in bit order
proc ports_by_prefix {prefixes {except {}}} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $except} continue
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Place the ports in order on the slots of one edge. Each port takes the
# free slot nearest to its wanted coordinate, keeping the order and leaving
# enough slots for the ports after it.
proc place_on_edge {ports wanted slots edge fixed} {
    global pin_length pin_width
    set count [llength $ports]
    set total [llength $slots]
    if {$count > $total} {
        error "pins: $count ports for $total slots on the $edge edge"
    }
    set inset [expr {$pin_length / 2}]
    set inner [format %.3f [expr {$fixed - $inset}]]
    set next  0
    foreach port $ports target $wanted {
        set index $next
        while {$index < $total - $count && [lindex $slots $index 0] < $target} {
            incr index
        }
        if {$index > $next && abs([lindex $slots [expr {$index - 1}] 0] - $target) \
                            <= abs([lindex $slots $index 0] - $target)} {
            incr index -1
        }
        lassign [lindex $slots $index] along layer
        switch $edge {
            west        { set location [list $inset $along]; set size [list $pin_length $pin_width($layer)] }
            notch_west  { set location [list $inner $along]; set size [list $pin_length $pin_width($layer)] }
            south       { set location [list $along $inset]; set size [list $pin_width($layer) $pin_length] }
            notch_south { set location [list $along $inner]; set size [list $pin_width($layer) $pin_length] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set next [expr {$index + 1}]
        incr count -1
    }
}

# Ports ordered by a key computed from their partition pin, with the ports
# that reach no partition appended in bit order
proc order_by_partition {ports key} {
    set keyed {}
    set rest {}
    foreach port $ports {
        set pin [partition_pin $port]
        if {$pin eq {}} {
            lappend rest $port
        } else {
            lassign $pin x y
            lappend keyed [list $port [expr $key]]
        }
    }
    set ordered {}
    foreach item [lsort -real -index 1 $keyed] {
        lappend ordered [lindex $item 0]
    }
    return [concat $ordered $rest]
}

# Coordinates that spread count ports evenly over the slots
proc spread {count slots} {
    set step [expr {double([llength $slots] - 1) / max(1, $count - 1)}]
    set wanted {}
    for {set index 0} {$index < $count} {incr index} {
        lappend wanted [lindex $slots [expr {int(round($index * $step))}] 0]
    }
    return $wanted
}

# ----------------------------------------------------------------------------
# Requests on the west edge, beside reqresp
# ----------------------------------------------------------------------------
# About 450 ports on a 44 um edge need both horizontal layers below M7.
set ports  [order_by_partition [ports_by_prefix req_] {$y}]
set slots  [edge_slots {M4 M6} $reqresp_y $reqresp_top 2]
set wanted {}
foreach port $ports {
    set pin [partition_pin $port]
    lappend wanted [expr {$pin eq {} ? $reqresp_y : [lindex $pin 1]}]
}
place_on_edge $ports $wanted $slots west 0
puts "pins: west [llength $ports] ports on [llength $slots] slots"

# ----------------------------------------------------------------------------
# Results on the notch edges, within 40 um of the inner corner
# ----------------------------------------------------------------------------
# Ports 0 to 3 leave on the notch's west edge and ports 4 and 5 on its south
# edge. Bit b of a field belongs to port b / (field width / 6).
set resp_width [dict create resp_valid 1 resp_hit 1 resp_ppn 36 resp_attr 10 resp_fault 1]
set loads  {}
set stores {}
foreach port [ports_by_prefix resp_] {
    regexp {^(\w+?)(?:\[(\d+)\])?$} $port -> field bit
    if {$bit eq {}} { set bit 0 }
    if {$bit / [dict get $resp_width $field] < 4} {
        lappend loads $port
    } else {
        lappend stores $port
    }
}
# The first 4 um of each notch edge stay free. Pins right at the inner
# corner squeeze their wires between the notch obstruction and the buses in
# the spine, where the detailed router left its last violations.
set reach 40.0
set clear 4.0

set ports [order_by_partition $loads {$y - $x}]
set slots [edge_slots M4 [expr {$half_height + $clear}] [expr {$half_height + $reach}] 2]
place_on_edge $ports [spread [llength $ports] $slots] $slots notch_west $half_width
puts "pins: notch west [llength $ports] ports on [llength $slots] slots"

set ports [order_by_partition $stores {$x - $y}]
set slots [edge_slots M5 [expr {$half_width + $clear}] [expr {$half_width + $reach}] 2]
place_on_edge $ports [spread [llength $ports] $slots] $slots notch_south $half_height
puts "pins: notch south [llength $ports] ports on [llength $slots] slots"

# ----------------------------------------------------------------------------
# L2 TLB, AHB-Lite, clocks, resets and scan on the south edge
# ----------------------------------------------------------------------------
# The groups are spread below reqresp and the top logic, west to east.
# core_clk sits alone next to x = W/2, at the foot of the channel that
# takes the clock trunk up to the spine.
set ordered {}
foreach prefix {ahb_ refill_ miss_ fabric_ core_rst scan_} {
    lappend ordered {*}[ports_by_prefix $prefix]
}
set slots [edge_slots M5 [expr {$reqresp_x + 2.0}] [expr {$half_width - 4.0}] 2]
place_on_edge $ordered [spread [llength $ordered] $slots] $slots south 0
puts "pins: south [llength $ordered] ports on [llength $slots] slots"

set slots [edge_slots M5 [expr {$half_width - 1.0}] $half_width 1]
place_on_edge core_clk [list $half_width] $slots south 0
puts "pins: core_clk at x [format %.3f [lindex $slots end 0]]"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}
