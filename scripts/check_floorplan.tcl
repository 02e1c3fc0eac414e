# ============================================================================
# check_floorplan.tcl  Floorplan and scan checks of a placed level
# ============================================================================

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
set targets {
    dtlb_bank {
        utilization 54
        top_layer   M5
        chains      {core_clk 2}
        pins        {top {maint_* lookup_* result_* entry_* core_clk core_rst_n scan_*}}
        macros      {fakeram_32x46 2 R0 {right top}}
    }
    dtlb_reqresp {
        utilization 50
        top_layer   M5
        chains      {core_clk 2}
        pins        {left {req_*} top {lookup_* result_* core_clk} right {resp_*}
                     bottom {miss_* refill_* reserve_* core_rst_n scan_*}}
        macros      {}
    }
}
# The placed utilization may exceed the target by up to 8 points (taps,
# port buffers, repair cells) and fall short of it by 1.
set utilization_below 1.0
set utilization_above 8.0

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
    puts "FAIL no floorplan targets for $design"
    exit 1
}
set target [dict get $targets $design]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc report {ok item detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}
proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
report [expr {$::env(CORE_UTILIZATION) == [dict get $target utilization]}] settings:utilization \
    "CORE_UTILIZATION $::env(CORE_UTILIZATION), target [dict get $target utilization]"
report [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] settings:top_layer \
    "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target [dict get $target top_layer]"
report [expr {[join $::env(SCAN_CHAINS)] eq [join [dict get $target chains]]}] settings:chains \
    "SCAN_CHAINS {$::env(SCAN_CHAINS)}, target {[dict get $target chains]}"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set planned [dict get $target utilization]
report [expr {$utilization >= $planned - $utilization_below && $utilization <= $planned + $utilization_above}] \
    utilization [format "%.1f%% placed, %s%% planned" $utilization $planned]

# ----------------------------------------------------------------------------
# Macros, orientation and flush position
# ----------------------------------------------------------------------------
set macro_target [dict get $target macros]
set m4_grid    [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set macro_step [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]
if {[llength $macro_target]} {
    lassign $macro_target master_name count orient sides
    set found [lsearch -all -inline -regexp [lmap inst $macros {[$inst getMaster] getName}] "^$master_name\$"]
    report [expr {[llength $found] == $count && [llength $macros] == $count}] macros:count \
        "[llength $found] $master_name of $count, [llength $macros] macros in all"
    foreach inst $macros {
        set box [$inst getBBox]
        report [expr {[$inst getOrient] eq $orient}] macros:orient "[$inst getName] [$inst getOrient], target $orient"
        report [expr {[$inst getPlacementStatus] in {LOCKED FIRM FIXED}}] macros:status \
            "[$inst getName] [$inst getPlacementStatus]"
        foreach side $sides {
            switch $side {
                right  { set gap [expr {[$core xMax] - [$box xMax]}] }
                left   { set gap [expr {[$box xMin] - [$core xMin]}] }
                top    { set gap [expr {[$core yMax] - [$box yMax]}] }
                bottom { set gap [expr {[$box yMin] - [$core yMin]}] }
            }
            # A macro counts as flush up to one M4 pitch short of the core
            # edge or of the next macro in its stack, because placement moves
            # each SRAM onto the M4 tracks of its pins.
            set flush [expr {$gap >= 0 && $gap < $macro_step}]
            if {!$flush && $side in {top bottom}} {
                foreach other $macros {
                    set other_box [$other getBBox]
                    if {$side eq "top"} {
                        set stack_gap [expr {[$other_box yMin] - [$box yMax]}]
                    } else {
                        set stack_gap [expr {[$box yMin] - [$other_box yMax]}]
                    }
                    if {$other ne $inst && [$other_box xMin] == [$box xMin] && \
                            $stack_gap >= 0 && $stack_gap < $macro_step} {
                        set flush 1
                    }
                }
            }
            report $flush macros:flush_$side "[$inst getName] [um $gap] um from the $side core edge or stack"
        }
    }
} else {
    report [expr {[llength $macros] == 0}] macros:count "[llength $macros] macros, none planned"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders [$inst getName]
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr rows
        }
    }
    report [expr {![llength $intruders] && !$rows}] keep_out \
        "[$macro getName] halo [um $halo_x] x [um $halo_y] um: [llength $intruders] cells, $rows rows inside [lrange $intruders 0 2]"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set wrong {}
set unplanned {}
set high {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend high $name
                }
            }
        }
        continue
    }
    set side ""
    dict for {edge patterns} [dict get $target pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        lappend unplanned $name
        continue
    }
    incr checked
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            switch $side {
                top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                left   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                right  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            }
            if {!$on_edge} {
                lappend wrong $name
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high $name
            }
        }
    }
}
report [expr {![llength $unplanned]}] pins:planned "[llength $unplanned] ports in no group [lrange $unplanned 0 4]"
report [expr {![llength $wrong] && $checked}] pins:sides "$checked ports, [llength $wrong] off their edge [lrange $wrong 0 4]"
report [expr {![llength $high]}] pins:layers "[llength $high] pins above [dict get $target top_layer] [lrange [lsort -unique $high] 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
report [expr {!$high_wires}] layers:supply "$high_wires supply shapes above [dict get $target top_layer]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

# Scan loads through repeaters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Flop data loads through repeaters
proc functional_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$inst getName]
                } elseif {[is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Driving port through repeaters
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock port of a flop
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
report [expr {!$plain}] scan:replaced "$plain flops without scan, [llength $flops] scan flops"

set chain 0
set lengths {}
array unset visited
foreach {domain count} [dict get $target chains] {
    for {set k 0} {$k < $count} {incr k} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set port "scan_out\[$chain\]"
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            report 0 scan:chain_$chain "no scan_in\[$chain\]"
            incr chain
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set clocks {}
        set last ""
        set broken ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] == 0} {
                break
            }
            if {[llength $loads] > 1} {
                set broken "fans out to [llength $loads] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            set flop [lindex $loads 0]
            if {[info exists visited($flop)]} {
                set broken "passes [$flop getName] twice"
                break
            }
            set visited($flop) 1
            if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
                set broken "[$flop getName] SE is not on scan_en"
                break
            }
            dict set clocks [clock_port $flop] 1
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {$broken eq "" && ($last eq "" || ![reaches_port $net $port])} {
            set broken "does not end on $port"
        }
        report [expr {$broken eq ""}] scan:chain_$chain "$length flops $broken"
        report [expr {[dict keys $clocks] eq [list $domain]}] scan:domain_$chain "clocks [dict keys $clocks], planned $domain"

        # No chain may end on a flop that feeds another flop through
        # repeaters only, such as a synchronizer's first stage.
        if {$last ne ""} {
            set feeds [lsearch -all -inline -not -exact [functional_loads [[$last findITerm QN] getNet]] [$last getName]]
            report [expr {![llength $feeds]}] scan:end_$chain \
                "last flop [$last getName][expr {[llength $feeds] ? " feeds [lrange $feeds 0 2]" : ""}]"
        }
        lappend lengths $length
        incr chain
    }
}

set stitched [array size visited]
report [expr {$stitched == [llength $flops]}] scan:coverage "$stitched of [llength $flops] scan flops on a chain"
report [expr {$chain == [llength [lsearch -all [lmap bterm [$block getBTerms] {string match scan_in* [$bterm getName]}] 1]]}] \
    scan:count "$chain chains planned"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    report [expr {$spread <= max(2, 0.02 * [tcl::mathfunc::max {*}$lengths])}] scan:balance "lengths $lengths"
}

puts "check_floorplan $design: $failures failed"
exit [expr {$failures ? 1 : 0}]
