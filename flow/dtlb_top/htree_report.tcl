# ============================================================================
# htree_report.tcl  Tap arrivals, insertion and register latency
# ============================================================================

# Arrivals are taken midway between early and late, as sign-off measures
# them, at every corner of the session. The partitions' registers are
# counted at their pins plus TOP_PARTITION_LATENCY.
source /opt/signoff/sdc.tcl

# The search runs first, since a pin's paths are read only once it has.
proc htree_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} {
        return {}
    }
    return [dict get $times core_clk]
}

proc report_htree {stage} {
    set latency $::env(TOP_PARTITION_LATENCY)
    set block [ord::get_db_block]
    set lines {}
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [$inst getName]
        }
    }
    lassign [::clock_arrival::measure core_clk] name pins means

    foreach corner [sta::scenes] {
        set arrivals {}
        set inputs {}
        lappend lines [format "%-6s %-5s %-12s %-24s %9s %9s %9s" $stage $corner partition tap \
                           "in (ps)" "out (ps)" "pin (ps)"]
        foreach partition [lsort $partitions] {
            set label [regsub {^u_} $partition {}]
            set times {}
            foreach pin [list htree_tap_$label/A htree_tap_$label/Y $partition/core_clk] {
                set arrival [htree_arrival $pin]
                if {$arrival eq {}} break
                lappend times [sta::time_sta_ui [dict get $arrival $corner]]
            }
            if {[llength $times] != 3} {
                lappend lines "$stage $corner $partition: no propagated arrival"
                continue
            }
            lappend arrivals [lindex $times 2]
            lappend inputs [lindex $times 0]
            lappend lines [format "%-6s %-5s %-12s %-24s %9.1f %9.1f %9.1f" $stage $corner $partition \
                               htree_tap_$label {*}$times]
        }
        if {![llength $arrivals]} continue
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

        set top_times {}
        dict for {pin corners} $pins {
            lappend top_times [sta::time_sta_ui [dict get $corners $corner]]
        }
        set top_low  [tcl::mathfunc::min {*}$top_times]
        set top_high [tcl::mathfunc::max {*}$top_times]
        set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]

        set first [expr {min($top_low, $low + $latency)}]
        set last  [expr {max($top_high, $high + $latency)}]
        set first_tap [tcl::mathfunc::min {*}$inputs]
        set last_tap  [tcl::mathfunc::max {*}$inputs]
        lappend lines [format "FIGURE %-6s %-5s htree pin_to_tap min %.1f max %.1f spread %.1f ps" \
                           $stage $corner $first_tap $last_tap [expr {$last_tap - $first_tap}]]
        lappend lines [format "FIGURE %-6s %-5s htree pin_to_partition mean %.1f min %.1f max %.1f spread %.1f ps" \
                           $stage $corner $mean $low $high [expr {$high - $low}]]
        lappend lines [format "FIGURE %-6s %-5s top registers mean %.1f min %.1f max %.1f ps over %d, target %.1f ps" \
                           $stage $corner $top_mean $top_low $top_high [llength $top_times] [expr {$mean + $latency}]]
        lappend lines [format "FIGURE %-6s %-5s hierarchy first %.1f last %.1f skew %.1f ps (partitions at pin + %.0f ps)" \
                           $stage $corner $first $last [expr {$last - $first}] $latency]
    }

    set stream [open $::env(REPORTS_DIR)/htree_$stage.rpt w]
    foreach line $lines {
        puts $line
        puts $stream $line
    }
    close $stream
}
