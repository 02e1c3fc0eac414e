# ============================================================================
# eco_swap.tcl  Setup repair by threshold-voltage swaps and hold-buffer removal
# ============================================================================

set eco_twin_ok [dict create]

# The SLVT twin of an LVT master with identical geometry, else "". Both
# masters must have the same size and pin shapes, so that the swapped cell's
# wires stay as routed.
proc eco_slvt_twin {master} {
    global eco_twin_ok
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        return ""
    }
    if {[dict exists $eco_twin_ok $name]} {
        return [dict get $eco_twin_ok $name]
    }
    set twin_name ${base}_ASAP7_75t_SL
    set twin [[ord::get_db] findMaster $twin_name]
    set result ""
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]
        && [$twin getHeight] == [$master getHeight]
        && [eco_pin_shapes $twin] eq [eco_pin_shapes $master]} {
        set result $twin_name
    }
    dict set eco_twin_ok $name $result
    return $result
}

proc eco_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc eco_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Clock-tree cells, clock gates, latches and hold buffers stay as they are
proc eco_is_swappable {inst_name master_name} {
    if {[regexp {^(hold[0-9]+|clkbuf|clkload|clock_|clk)} $inst_name]} {
        return 0
    }
    if {[regexp {^(DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $master_name]} {
        return 0
    }
    return 1
}

# Removes one buffer by name, and fails if the resizer removed any other cell.
# The names of the buffer's two nets go to ::eco_merged_nets, because one of
# them goes with the buffer and the other then takes both nets' guides
# (eco.tcl).
set ::eco_merged_nets {}
proc eco_remove_buffer {name} {
    set block [ord::get_db_block]
    if {$name eq "" || [$block findInst $name] eq "NULL"} {
        return 0
    }
    set nets {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] != 2} {
        error "eco_swap: buffer $name has [llength $nets] signal nets, not two"
    }
    lappend ::eco_merged_nets $nets
    set before [llength [$block getInsts]]
    remove_buffers $name
    set after [llength [$block getInsts]]
    if {$before - $after > 1} {
        error "eco_swap: remove_buffers $name removed [expr {$before - $after}] cells"
    }
    return [expr {$before - $after}]
}

# Runs on the routed database with its extracted parasitics. Each round
# works along the worst path to every endpoint within the setup margin.
# Slack and delays are read in ps, the SDC's unit.
proc eco_swap_rounds {rounds setup_margin hold_margin} {
    set block [ord::get_db_block]
    set swapped_total 0
    set removed_total 0
    set unbuffer_on [expr {![info exists ::env(ECO_UNBUFFER)] || $::env(ECO_UNBUFFER)}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $setup_margin]
        if {[llength $ends] == 0} {
            puts "ECO swap: round $round, no endpoint within the $setup_margin ps margin"
            break
        }
        # The path ends are read out before any other timing query, which
        # may free them
        set work {}
        foreach path_end $ends {
            lappend work [list [expr {[$path_end slack] * 1e12}] [lreverse [[$path_end path] pins]]]
        }
        set endpoints [llength $ends]
        unset ends
        set swap [dict create]
        set unbuffer [dict create]
        foreach item $work {
            lassign $item slack pins
            set deficit [expr {$setup_margin - $slack}]
            # Stages along the path: output pin, its cell and its delay
            set stages {}
            set previous ""
            foreach pin $pins {
                set name [get_full_name $pin]
                set slash [string last "/" $name]
                if {$slash > 0 && $previous ne "" && [get_property $pin direction] eq "output"} {
                    set inst_name [string range $name 0 [expr {$slash - 1}]]
                    set delay [expr {[eco_arrival $pin] - [eco_arrival $previous]}]
                    lappend stages [list $inst_name $pin $delay]
                }
                set previous $pin
            }
            # One hold buffer whose output keeps at least 15 ps more hold
            # slack than the hold margin, unless the level leaves the
            # buffers in place (ECO_UNBUFFER = 0). The hold repair after the
            # tree left such buffers on request inputs that now need their
            # delay for setup.
            foreach stage [expr {$unbuffer_on ? $stages : {}}] {
                lassign $stage inst_name pin delay
                if {[regexp {^hold[0-9]+$} $inst_name]
                    && [get_property $pin slack_min] >= $hold_margin + 15.0} {
                    dict set unbuffer $inst_name 1
                    set deficit [expr {$deficit - $delay}]
                    break
                }
            }
            # LVT cells to their SLVT twins, largest stage delay first, until
            # the estimated gain (a fifth of each stage's delay) covers the
            # miss one and a half times. A cell is swapped only where its
            # output keeps 5 ps more hold slack than the hold margin. A
            # launching flop is swapped like any other stage.
            set gain 0.0
            foreach stage [lsort -real -decreasing -index 2 $stages] {
                if {$gain >= 1.5 * $deficit} {
                    break
                }
                lassign $stage inst_name pin delay
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    continue
                }
                set master [$inst getMaster]
                if {![eco_is_swappable $inst_name [$master getName]]} {
                    continue
                }
                set twin [eco_slvt_twin $master]
                if {$twin eq "" || [get_property $pin slack_min] < $hold_margin + 5.0} {
                    continue
                }
                dict set swap $inst_name $twin
                set gain [expr {$gain + 0.2 * $delay}]
            }
        }
        set removed 0
        foreach name [dict keys $unbuffer] {
            incr removed [eco_remove_buffer $name]
        }
        set swapped 0
        dict for {name twin} $swap {
            if {[$block findInst $name] ne "NULL"} {
                replace_cell $name $twin
                incr swapped
            }
        }
        incr swapped_total $swapped
        incr removed_total $removed
        puts [format "ECO swap: round %d, %d endpoints within the margin, %d cells swapped to SLVT, %d hold buffers removed, setup %.1f ps, hold %.1f ps" \
                  $round $endpoints $swapped $removed [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
        if {$swapped == 0 && $removed == 0} {
            break
        }
    }
    puts "ECO swap: $swapped_total cells swapped to SLVT, $removed_total hold buffers removed"
}
