# ============================================================================
# scan_stitch.tcl  Stitch scan chains by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Rough placement
# ----------------------------------------------------------------------------
# The pins are fixed before placement, so the flow skips its placement
# without pins. Stitching needs locations, so a plain wirelength placement is
# run here. The timing-driven placement that follows starts afresh.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [$master getName]]
}

proc input_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# First clock gate above a flop, or none. A level that sets
# SCAN_GROUP_BY_GATE keeps each gate's flops together within a strip. In
# run T5, 337 of the top's 392 hold-padded scan links joined flops under
# different gates, whose branches arrive up to 40 ps apart.
proc clock_gate {inst} {
    set net [input_net $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            return [$gate getName]
        }
        if {![is_repeater [$gate getMaster]]} {
            break
        }
        set net [input_net $gate A]
    }
    return ""
}
set group_by_gate [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)}]

# Clock port behind buffers, inverters and clock gates
proc clock_root {inst} {
    set net [input_net $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [input_net $gate CLK]
        } elseif {[is_repeater $master]} {
            set net [input_net $gate A]
        } else {
            return ""
        }
    }
    return ""
}

# The scan flop whose QN reaches this flop's D through single-fanout
# repeaters only, so that the two shift in functional order, with the number
# of inverters between them
proc feeding_flop {flop} {
    set net [input_net $flop D]
    set inverters 0
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return {}
        }
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [list $inst $inverters]
        }
        if {![is_repeater [$inst getMaster]]} {
            return {}
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inverters
        }
        set net [input_net $inst A]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Functional shift pairs, such as synchronizer stages, stay together and in
# order, so that no chain ends on a synchronizer's first stage. A pair across
# clock domains is not kept: the top's bridge loads core_clk registers
# straight from fabric_clk ones, and that pair put a core_clk flop into the
# fabric_clk chain, which then did not shift.
array unset next_of
array unset has_previous
array unset link_inversions
foreach flop $flops {
    lassign [feeding_flop $flop] previous inverters
    if {$previous ne "" && [clock_root $previous] ne [clock_root $flop]} {
        continue
    }
    if {$previous ne "" && $previous ne $flop && ![info exists next_of($previous)]} {
        set next_of($previous) $flop
        set has_previous($flop) 1
        set link_inversions($flop) $inverters
    }
}

array unset units
foreach flop $flops {
    if {[info exists has_previous($flop)]} {
        continue
    }
    set unit [list $flop]
    set current $flop
    while {[info exists next_of($current)]} {
        set current $next_of($current)
        lappend unit $current
    }
    set domain [clock_root $flop]
    set edge   [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
    lappend units($domain,$edge) $unit
}

# SCAN_CHAINS lists the chains by clock domain as pairs of clock port and
# chain count (for example "core_clk 2"), numbered in that order onto
# scan_in[i] and scan_out[i].
set wanted {}
foreach {domain count} $::env(SCAN_CHAINS) {
    dict set wanted $domain $count
}
foreach key [array names units] {
    lassign [split $key ,] domain edge
    if {![dict exists $wanted $domain]} {
        utl::error FLW 911 "[llength $units($key)] scan units on clock '$domain', which has no chain"
    }
    if {$edge eq "fall"} {
        utl::error FLW 916 "falling-edge flops on '$domain' would need their own place in the chain order"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain runs up and down an even number of strips at right angles to the
# edge that holds the scan pins, so that both of its ends lie on that edge.
set die [$block getDieArea]
set dbu [[$db getTech] getDbUnitsPerMicron]
set scan_pin_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set pin_x [expr {([$scan_pin_box xMin] + [$scan_pin_box xMax]) / 2}]
set pin_y [expr {([$scan_pin_box yMin] + [$scan_pin_box yMax]) / 2}]
set distances [list \
    bottom [expr {$pin_y - [$die yMin]}] top [expr {[$die yMax] - $pin_y}] \
    left   [expr {$pin_x - [$die xMin]}] right [expr {[$die xMax] - $pin_x}]]
set pin_edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# Strip pitch near 6 um
set strip_um 6.0
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    utl::error FLW 915 "scan_en has no net to drive the scan enables"
}

set chain_number 0
set chain_report {}
foreach {domain count} $::env(SCAN_CHAINS) {
    set domain_units {}
    if {[info exists units($domain,rise)]} {
        set domain_units $units($domain,rise)
    }

    if {$pin_edge in {bottom top}} {
        set across_axis 0
        set span [expr {[$die dx] / double($dbu)}]
    } else {
        set across_axis 1
        set span [expr {[$die dy] / double($dbu)}]
    }
    set strips_per_chain [expr {2 * max(1, round($span / ($count * 2 * $strip_um)))}]
    set strip_count [expr {$count * $strips_per_chain}]

    set keyed {}
    foreach unit $domain_units {
        lappend keyed [list [lindex [unit_location $unit] $across_axis] $unit]
    }
    set keyed [lsort -integer -index 0 $keyed]

    set total 0
    foreach item $keyed {
        incr total [llength [lindex $item 1]]
    }

    # Strips of equal flop count
    set strips {}
    set strip {}
    set filled 0
    set strip_index 0
    foreach item $keyed {
        set unit [lindex $item 1]
        lappend strip $unit
        incr filled [llength $unit]
        if {$strip_index < $strip_count - 1 && $filled >= ($strip_index + 1) * $total / double($strip_count)} {
            lappend strips $strip
            set strip {}
            incr strip_index
        }
    }
    lappend strips $strip
    while {[llength $strips] < $strip_count} {
        lappend strips {}
    }

    # Away from the pin edge in even strips, back towards it in odd ones
    set along_axis [expr {1 - $across_axis}]
    set outward [expr {$pin_edge in {bottom left} ? "-increasing" : "-decreasing"}]
    set inward  [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set ordered {}
        for {set k 0} {$k < $strips_per_chain} {incr k} {
            set members [lindex $strips [expr {$chain * $strips_per_chain + $k}]]
            set keyed {}
            foreach unit $members {
                lappend keyed [list [lindex [unit_location $unit] $along_axis] $unit]
            }
            set direction [expr {$k % 2 == 0 ? $outward : $inward}]
            set keyed [lsort -integer $direction -index 0 $keyed]
            if {$group_by_gate} {
                set keyed [lsort -index 2 [lmap item $keyed {
                    list {*}$item [clock_gate [lindex $item 1 0]]
                }]]
            }
            foreach item $keyed {
                lappend ordered {*}[lindex $item 1]
            }
        }

        # ------------------------------------------------------------------
        # Stitch
        # ------------------------------------------------------------------
        set scan_in  [$block findBTerm "scan_in\[$chain_number\]"]
        set scan_out [$block findBTerm "scan_out\[$chain_number\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 912 "chain $chain_number has no scan_in or scan_out port"
        }
        if {![llength $ordered]} {
            utl::error FLW 913 "chain $chain_number on $domain has no flops"
        }

        set previous_net [$scan_in getNet]
        set previous_flop ""
        set inversions 0
        foreach flop $ordered {
            [$flop findITerm SE] connect $scan_enable_net
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            if {$previous_flop ne "" && [info exists next_of($previous_flop)] && $next_of($previous_flop) eq $flop} {
                # Shift pair: SI shares the functional D net
                set previous_net [input_net $flop D]
                incr inversions $link_inversions($flop)
            }
            $si connect $previous_net
            set previous_net [[$flop findITerm QN] getNet]
            set previous_flop $flop
            incr inversions
        }

        # scan_out takes the last QN through a buffer of its own
        set out_net [$scan_out getNet]
        set tie [net_driver $out_net]
        if {$tie ne ""} {
            set tie_inst [$tie getInst]
            $tie disconnect
            set still_used 0
            foreach iterm [$tie_inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set still_used 1
                }
            }
            if {!$still_used} {
                odb::dbInst_destroy $tie_inst
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain_number"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $ordered end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        lappend chain_report [format "%-6d %-12s %6d %4d  %s  %s" $chain_number $domain \
            [llength $ordered] [expr {$inversions % 2}] \
            [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
        incr chain_number
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-12s %6s %4s  %s" chain clock flops inv "first and last flop"]
foreach line $chain_report {
    puts $report $line
}
close $report
utl::info FLW 914 "Scan stitch: $chain_number chains over [llength $flops] flops, pin edge $pin_edge"
