# ============================================================================
# post_cts.tcl  Local tree padding and timing repair after the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/stage_report.tcl
source [file join [file dirname [info script]] htree_report.tcl]

set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# The tree builder's buffers go back beside their loads first, since the
# balancing below measures the groups as they will be built
source [file join [file dirname [info script]] clock_relocate.tcl]
clock_relocate::run
estimate_parasitics -placement

# Mean arrival at the partitions' pins and at the top's registers
proc slow_means {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst getName]/core_clk
        }
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get [htree_arrival $pin] slow]}]
    }
    lassign [::clock_arrival::measure core_clk] name registers means
    return [list [sta::time_sta_ui [expr {$total / [llength $pins]}]] \
                 [sta::time_sta_ui [dict get $means slow]]]
}

# ----------------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------------
# The tree builder does not balance the subtrees behind the clock gates
# against the registers on the local net, which left them 30 to 60 ps apart
# and cost hold buffers on every scan link and input between groups. Each
# group is first delayed at its root to within half a buffer of the latest.
# A group is the set of registers behind one clock gate, or the ungated ones.
proc clock_group {iterm} {
    set net [$iterm getNet]
    set root $iterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$inst getName] [$inst findITerm CLK]]
        }
        if {[string match htree_* [$inst getName]]} {
            return [list ungated $root]
        }
        set root [$inst findITerm A]
        if {$root eq "NULL"} {
            return {}
        }
        set net [$root getNet]
    }
    return {}
}

proc group_means {groups} {
    sta::worst_slack_cmd max
    set means {}
    dict for {name members} $groups {
        set total 0.0
        foreach pin [lindex $members 1] {
            set total [expr {$total + [dict get [htree_arrival $pin] slow]}]
        }
        dict set means $name [sta::time_sta_ui [expr {$total / [llength [lindex $members 1]]}]]
    }
    return $means
}

set groups [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [clock_group $iterm] name root
    if {$name eq ""} continue
    if {![dict exists $groups $name]} {
        dict set groups $name [list $root {}]
    }
    dict set groups $name [list $root [concat [lindex [dict get $groups $name] 1] [list [get_full_name $pin]]]]
}

# The target is the partitions' register arrival (their pin plus
# TOP_PARTITION_LATENCY) less TOP_LOCAL_ROUTE_ALLOWANCE, by which the
# routed local tree comes out later than this stage's estimate. Run T9 gave
# 393.9 ps estimated here and 418.9 ps routed, against 384.8 ps for
# reqresp's registers. Groups are delayed up to the latest group or to the
# target, whichever is earlier, and a group that is already later than the
# target keeps its arrival. Balancing every group to the latest one, as up
# to T9, put the top's registers 34 ps after the partitions' once routed.
# A buffer's delay is taken as 15 ps until the first one is measured.
lassign [slow_means] partition_pin latency
set target [expr {$partition_pin + $::env(TOP_PARTITION_LATENCY) - $::env(TOP_LOCAL_ROUTE_ALLOWANCE)}]
set balance_cell $::env(HTREE_BALANCE_BUFFER)
set means [group_means $groups]
set latest [tcl::mathfunc::min $target [tcl::mathfunc::max {*}[dict values $means]]]
puts [format "post_cts: groups balanced to %.1f ps at the slow corner (target %.1f ps)" $latest $target]
set step 15.0
dict for {name members} $groups {
    set root [lindex $members 0]
    set count 0
    while {[dict get $means $name] + $step / 2.0 < $latest && $count < 8} {
        lassign [$root getAvgXY] found x y
        set before [dict get $means $name]
        set root_pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
        insert_buffer -buffer_cell $balance_cell -load_pins $root_pin \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                           [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name clock_balance -net_name clock_balance_out
        estimate_parasitics -placement
        set means [group_means $groups]
        set step [expr {max(5.0, [dict get $means $name] - $before)}]
        incr count
    }
    puts [format "post_cts: group %-48s %4d registers, %d x %s, %.1f ps at the slow corner" \
              $name [llength [lindex $members 1]] $count $balance_cell [dict get $means $name]]
}
foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}

# ----------------------------------------------------------------------------
# Local tree padding
# ----------------------------------------------------------------------------
# The top's registers arrive with the partitions' registers, taken at
# their pin plus TOP_PARTITION_LATENCY less the routing allowance. Buffers
# are added behind the local head until the mean is within half a buffer of
# that. The head is dont_touch, so each buffer goes in ahead of the net's
# loads.
lassign [slow_means] partition_pin latency
set target [expr {$partition_pin + $::env(TOP_PARTITION_LATENCY) - $::env(TOP_LOCAL_ROUTE_ALLOWANCE)}]
puts [format "post_cts: partition pins %.1f ps, top registers %.1f ps, target %.1f ps at the slow corner" \
          $partition_pin $latency $target]

set head [$block findInst htree_head_local]
lassign [$head getLocation] head_x head_y
set head_x [expr {double($head_x) / [$block getDbUnitsPerMicron]}]
set head_y [expr {double($head_y) / [$block getDbUnitsPerMicron]}]
# A pad is taken as 50 ps until one is measured. With no estimate, a
# shortfall of 1.1 ps drew one BUFx4 that put the top's registers 52.3 ps
# late (run C1, 360.0 to 412.3 ps).
set step 50.0
set pads 0
while {$latency + $step / 2.0 < $target && $pads < 32} {
    set loads [get_pins -of_objects [get_nets htree_local] -filter "direction == input"]
    insert_buffer -buffer_cell $::env(HTREE_PAD_BUFFER) -load_pins $loads \
        -location [list $head_x [expr {$head_y - 2.0}]] -buffer_name htree_pad -net_name htree_pad_out
    estimate_parasitics -placement
    lassign [slow_means] partition_pin padded
    set step [expr {$padded - $latency}]
    set latency $padded
    incr pads
}
foreach net [$block getNets] {
    if {[string match htree_pad* [$net getName]]} {
        $net setSigType CLOCK
    }
}
foreach inst [$block getInsts] {
    if {[string match htree_pad* [$inst getName]] || [string match clock_balance* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts [format "post_cts: %d x %s, top registers %.1f ps at the slow corner" \
          $pads $::env(HTREE_PAD_BUFFER) $latency]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# SDC_FILE is unset by this stage. With the tree built, the port delays
# count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_stage tree
report_htree tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
if {$::env(TOP_REPAIR_TIMING)} {
    repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_htree cts
