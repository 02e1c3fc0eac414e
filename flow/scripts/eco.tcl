# ============================================================================
# eco.tcl  Timing ECO on a routed database
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The global-route guides of every net, from eco_guides.tcl (see Guides
# below), read first so that a missing or damaged file stops the round at once
if {![info exists ::env(ECO_GUIDES)] || ![file readable $::env(ECO_GUIDES)]} {
    error "ECO: no guide file (ECO_GUIDES, written by eco_guides.tcl)"
}
set file [open $::env(ECO_GUIDES)]
set guided [dict create]
set number 0
foreach line [split [string trim [read $file]] \n] {
    incr number
    if {[catch {llength $line} count] || $count != 10
        || ![string is integer -strict [lindex $line 3]]} {
        error "ECO: line $number of $::env(ECO_GUIDES) not understood: $line"
    }
    dict lappend guided [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $guided]} {
    error "ECO: $::env(ECO_GUIDES) holds no guide"
}

# Extracted parasitics, read once for each corner. The nets that the
# resizer changes are timed from their global route (see Guides below).
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read ahead of the extraction, it was
# picked from a tree without wires, and the bank's worst slack read 9 ps
# better than with the extracted tree.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# A partition's Liberty view has one clock-to-output arc per pin, taken
# from the pin's latest path, which the top then derates early for hold.
# At FF it comes out later than the earliest path: 214.3 ps in the view
# against 196.4 ps flat on reqresp's miss_vpn[12] (runs T9 and F3), so the
# top's hold repair saw 18 ps that flat timing did not. ECO_VIEW_EARLY_DERATE
# replaces the early derate on the partitions' arcs (0.87 for that pin).
if {[info exists ::env(ECO_VIEW_EARLY_DERATE)]} {
    set views {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend views [$inst getName]
        }
    }
    if {[llength $views]} {
        set_timing_derate -early -cell_delay $::env(ECO_VIEW_EARLY_DERATE) [get_cells $views]
        puts "ECO: early derate $::env(ECO_VIEW_EARLY_DERATE) on the views of [join $views {, }]"
    }
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------
# A net loses its wires when any of its pins belongs to a new, resized or
# moved cell. Every other net keeps its routing. A cell swapped to another
# threshold voltage of the same size keeps its layout (the swap stage below
# checks the pin shapes), so the signature names the master without its
# threshold-voltage suffix.
proc footprint_name {master_name} {
    regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name {} base
    return $base
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [footprint_name [[$inst getMaster] getName]] \
                          [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [list [$wire length] [$wire count]]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set pins_before  [dict create]
set wires_before [dict create]
foreach net [signal_nets] {
    dict set pins_before  [$net getName] [net_signature $net]
    dict set wires_before [$net getName] [wire_signature $net]
}
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
    }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Threshold-voltage swaps and hold-buffer removal, where the level asks for
# them. They run ahead of the incremental global route, which stops on a
# removed buffer (GRT-0703, no segment connects to the pin position). The
# nets that they join are routed again like every changed net.
if {[info exists ::env(ECO_SWAP_ROUNDS)]} {
    source $eco_dir/eco_swap.tcl
    eco_swap_rounds $::env(ECO_SWAP_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
# The resizer times each net that it changes from that net's global route
# (est::set_parasitics_src detailed_routing), and every other net from the
# extraction. Without wire parasitics it timed them bare (EST-0027): on the
# bank at a 1,020 ps clock one round read -9.9 ps where its extraction read
# -98.8 ps (run C10). A placement estimate re-estimated every net of a
# resized cell and read far too well (run C9).
# The guides in the database date from before the last detailed routing,
# which gives new and swapped cells their pin access points. A later session
# takes a pin from those points, at times in a gcell that the stored guides
# do not reach, and round two on the bank stopped in repair_design with
# RSZ-0074. The router routes no net that has wires, so every guide is laid
# again from a global route made in a session of its own (eco_guides.tcl),
# and the wires stay as they are. With that, three rounds on the bank read
# -6.5, -0.43 and -0.45 ps where their extractions read -5.2, -0.45 and
# -0.47 ps (run E1). The swaps above keep the layout, and with it their
# extraction, so they come first. The guide file was read at the start.
set tech [ord::get_db_tech]
# A hold buffer that the swaps removed joined its two nets into one, which
# takes the guides of both; they meet at the buffer's place.
set joined [dict create]
if {[info exists ::eco_merged_nets]} {
    foreach pair $::eco_merged_nets {
        lassign $pair first second
        foreach {gone kept} [list $first $second $second $first] {
            if {[$block findNet $gone] eq "NULL" && ![dict exists $joined $gone]} {
                dict set joined $gone $kept
            }
        }
    }
}
proc eco_surviving_net {block joined name} {
    set seen {}
    while {[$block findNet $name] eq "NULL"} {
        if {![dict exists $joined $name] || $name in $seen} {
            return NULL
        }
        lappend seen $name
        set name [dict get $joined $name]
    }
    return [$block findNet $name]
}
set laid [dict create]
dict for {name guides} $guided {
    set net [eco_surviving_net $block $joined $name]
    if {$net eq "NULL"} {
        error "ECO: the guide file names a net '$name' that the database lacks"
    }
    dict lappend laid [$net getName] {*}$guides
}
set replaced 0
dict for {name guides} $laid {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1 congested term jumper
        set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
        set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                     [odb::Rect x $x0 $y0 $x1 $y1] $congested]
        $new setIsConnectedToTerm $term
        $new setIsJumper $jumper
        incr replaced
    }
}
# A signal net with wires and no new guide would keep stale ones
set stale {}
foreach net [signal_nets] {
    if {![dict exists $laid [$net getName]] && [llength [$net getGuides]]} {
        lappend stale [$net getName]
    }
}
if {[llength $stale]} {
    error "ECO: [llength $stale] nets keep guides that the new global route did not lay, [lrange $stale 0 4]"
}
puts "ECO: $replaced guides of [dict size $laid] nets laid again from $::env(ECO_GUIDES), [dict size $joined] nets joined to another by a removed buffer"
# The router takes its routes from the new guides here; without this call
# it had none, and repair_design stopped with RSZ-0074 on the first net
# that it walked
if {![grt::have_routes]} {
    error "ECO: the global router found no routes in the new guides"
}
# The extraction must still hold for every net
report_worst_slack -max
est::set_parasitics_src detailed_routing

remove_fillers
global_route -start_incremental

set margins {}
foreach {name flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
    if {[info exists ::env($name)]} {
        lappend margins $flag $::env($name)
    }
}
# The HB delay cells are buffers to the resizer. The top frees them for
# hold, and its first ECO put two HB1xp67 on a gate's enable wire to mend
# its slew, which cost 45 ps of setup. They serve hold repair only.
set delay_cells [get_lib_cells -quiet */HB*]
set_dont_use $delay_cells

# The resizer times a net that it creates by its own estimate until the
# net is routed globally, and only a later pass sees the global route. At
# the top one pass left a new repeater on the maint_vmid[3] broadcast at
# 323.9 ps of slew by the global route of its output net and 371.9 ps once
# routed (run C15b), and a second pass sized it up to 253.1 ps. Repair
# therefore runs at least twice, and stops once a pass leaves no violation.
proc eco_design_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_design {*}$margins
    set left [eco_design_violations]
    puts "ECO: slew and capacitance repair pass $pass leaves $left violations"
    if {$pass >= 2 && $left == 0} {
        break
    }
}
# The resizer's own setup repair, unless the level bounds it to a number of
# passes or leaves it out (ECO_SETUP_PASSES = 0), with the level's extra
# flags (ECO_SETUP_FLAGS)
set setup_passes {}
if {[info exists ::env(ECO_SETUP_PASSES)]} {
    set setup_passes [list -max_passes $::env(ECO_SETUP_PASSES)]
}
set setup_flags {}
if {[info exists ::env(ECO_SETUP_FLAGS)]} {
    set setup_flags $::env(ECO_SETUP_FLAGS)
}
# Buffer removal is left out, because with the global-route source the
# resizer stops on it (GRT-0013, the router cannot merge the two nets)
if {$setup_passes ne {-max_passes 0}} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal {*}$setup_passes {*}$setup_flags
}
unset_dont_use $delay_cells
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold buffers come with new nets as well
set_dont_use $delay_cells
if {[eco_design_violations]} {
    repair_design {*}$margins
}
unset_dont_use $delay_cells
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
puts "ECO: [eco_design_violations] slew and capacitance violations after repair"

# Cells that were there before, of the same size, stay put while the new and
# resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name]
        && [footprint_name [dict get $old_masters $name]] eq [footprint_name [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

set changed {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
}

puts "ECO: [llength $changed] nets to route again"
# The changed nets are routed globally even where their gcells overflow,
# and the detailed router settles them. On reqresp, whose M2 and M3 are
# 73% used, the first round's 150 changed nets stopped here with GRT-0116
# after the resizer had reached +0.2 ps (run C11).
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set violations 0
if {[llength $changed]} {
    set start [clock seconds]

    # The router can stop with DRT-1231 on a pin that it finds without an
    # access point, on a net that the round did not touch (in reqresp's first
    # round at the final RTL, the SE pin of an unchanged miss-queue flop whose
    # neighbours and nets were all unchanged). The wires of every net on the
    # named cell are then taken out, so that the router connects them again
    # from its own access points, and the route runs again, at most three
    # times. The router's messages are caught to find the cell, and printed.
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set output [utl::redirectStringEnd]
        puts $output
        if {!$failed} {
            break
        }
        if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have} $output -> cell_name]} {
            error "ECO: detailed routing stopped: $message"
        }
        set cell [$block findInst $cell_name]
        if {$cell eq "NULL"} {
            error "ECO: detailed routing stopped on a pin of '$cell_name', which the database lacks"
        }
        set freed {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                lappend freed [$net getName]
                if {[$net getName] ni $changed} {
                    lappend changed [$net getName]
                }
            }
        }
        puts "ECO: detailed routing stopped on a pin of $cell_name, so its nets ([join $freed {, }]) are routed again"
    }
    set violations [detailed_route_num_drvs]
    puts "ECO: detailed routing took [expr {[clock seconds] - $start}] s"
}
puts "ECO: $violations detailed routing violations"

# Nets whose wires the router changed beyond those it was given
set rewired 0
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $wires_before $name] && $name ni $changed
        && [dict get $wires_before $name] ne [wire_signature $net]} {
        incr rewired
    }
}
puts "ECO: $rewired untouched nets have new wires"

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0} {
    error "ECO routing left $violations violations"
}
