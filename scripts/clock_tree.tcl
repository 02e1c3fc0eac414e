# ============================================================================
# clock_tree.tcl  H-tree taps, insertion delay and skew across the levels
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# Limits in ps
set tap_limit       15.0
set insertion_limit 595.0
set skew_limit      100.0

# The midway arrival, between the early and the late one, is the arrival
# without derate under the SDC's symmetric 5% derates.
proc midway {times} {
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ----------------------------------------------------------------------------
# Registers reached by a clock
# ----------------------------------------------------------------------------
set arrivals [register_arrivals]

set clocked {}
foreach clock {core_clk fabric_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] $clock
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set unmeasured {}
dict for {name clock} $clocked {
    if {$clock eq "core_clk" && ![dict exists $arrivals $name]} {
        lappend unmeasured $name
    }
}
verdict [expr {![llength $unclocked] && ![llength $unmeasured]}] clock_reach \
    "[dict size $arrivals] core_clk register pins measured, [llength $unclocked] registers without a clock, [llength $unmeasured] core_clk registers without a rising arrival"
foreach name [lrange [concat $unclocked $unmeasured] 0 9] {
    puts "     not measured $name"
}
if {![dict size $arrivals]} {
    abort clock_reach "no core_clk register has a propagated arrival"
}

# ----------------------------------------------------------------------------
# H-tree taps
# ----------------------------------------------------------------------------
# A tap's arrival is read at the first cells inside its partition, where the
# partition's own tree starts. It is measured whatever drives the pin, so
# that a partition clocked off the tree also shows in the spread.
set taps     {}
set arrived  {}
set tap_ok   1
foreach instance [concat {*}[dict values $::partitions]] {
    set hier_pin [get_pins $instance/core_clk]
    set net [get_nets -quiet -of_objects $hier_pin]
    set drivers {}
    set loads   {}
    if {[llength $net] && $net ne "NULL"} {
        set pin_iterator [$net connected_pin_iterator]
        while {[$pin_iterator has_next]} {
            set pin [$pin_iterator next]
            if {[$pin is_hierarchical]} continue
            if {[string first $instance/ [get_full_name $pin]] == 0} {
                if {[$pin is_load]} { lappend loads $pin }
            } elseif {[$pin is_driver] || [$pin is_top_level_port]} {
                lappend drivers $pin
            }
        }
        $pin_iterator finish
    }

    set times {}
    foreach pin $loads {
        set load_times [clock_times $pin]
        if {[llength $load_times]} {
            lappend times [midway $load_times]
        }
    }
    if {![llength $times]} {
        puts "     tap $instance: no core_clk arrival inside the partition"
        set tap_ok 0
        continue
    }
    set arrival [tcl::mathfunc::max {*}$times]
    dict set arrived $instance $arrival

    if {[llength $drivers] != 1} {
        puts "     tap $instance: [llength $drivers] drivers on core_clk"
        set tap_ok 0
        continue
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
        puts [format "     tap %-10s none, driven straight from the port, partition pin %6.1f ps" $instance [ps $arrival]]
        set tap_ok 0
        continue
    }
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
        puts "     tap $instance: driven by [get_full_name $cell] ([get_property $cell ref_name]), not a buffer"
        set tap_ok 0
        continue
    }
    set output_times [clock_times $driver]
    set output [expr {[llength $output_times] ? [format %6.1f [ps [midway $output_times]]] : "  none"}]
    dict set taps $instance [get_full_name $cell]
    puts [format "     tap %-10s %-28s %-20s output %s ps, partition pin %6.1f ps" $instance \
        [get_full_name $cell] [get_property $cell ref_name] $output [ps $arrival]]
}

set cells {}
dict for {instance cell} $taps {
    dict lappend cells $cell $instance
}
dict for {cell instances} $cells {
    if {[llength $instances] > 1} {
        puts "     tap $cell drives [join $instances {, }]"
        set tap_ok 0
    }
}
set partition_count [llength [concat {*}[dict values $::partitions]]]
verdict $tap_ok taps "[dict size $cells] tap cells for $partition_count partitions"

if {[dict size $arrived] == $partition_count} {
    set tap_times {}
    dict for {instance time} $arrived {
        lappend tap_times [ps $time]
    }
    set tap_spread [spread $tap_times]
    verdict [expr {$tap_spread <= $tap_limit}] tap_spread [format \
        "%.1f ps (at most %.0f), arrivals %.1f to %.1f ps at the partition pins" $tap_spread $tap_limit \
        [tcl::mathfunc::min {*}$tap_times] [tcl::mathfunc::max {*}$tap_times]]
} else {
    verdict 0 tap_spread "[dict size $arrived] of $partition_count partition pins measured"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Late arrival, derate included
set late_worst  ""
set late_name   ""
set midway_times {}
set by_level {}
dict for {name times} $arrivals {
    set late [ps [lindex $times 1]]
    if {$late_worst eq "" || $late > $late_worst} {
        set late_worst $late
        set late_name  $name
    }
    set time [ps [midway $times]]
    lappend midway_times $time
    dict lappend by_level [owner $name] $time
}
verdict [expr {$late_worst <= $insertion_limit}] insertion [format \
    "%.1f ps late at %s (at most %.0f)" $late_worst $late_name $insertion_limit]

foreach level [concat dtlb_top [concat {*}[dict values $::partitions]]] {
    if {![dict exists $by_level $level]} {
        puts "     level $level has no core_clk register"
        continue
    }
    set times [dict get $by_level $level]
    set line [format "     level %-10s %6.1f to %6.1f ps, mean %6.1f ps over %d registers" $level \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    if {[dict exists $arrived $level]} {
        append line [format ", %.1f ps below its pin" \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [ps [dict get $arrived $level]]}]]
    }
    puts $line
}

# Skew is the spread over the core_clk pins of every flop and SRAM of every
# level rather than the skew of timed pairs, because registers of any two
# levels may launch and capture.
set skew [spread $midway_times]
verdict [expr {$skew <= $skew_limit}] skew [format \
    "%.1f ps over %d register clock pins of every level (at most %.0f)" $skew [llength $midway_times] $skew_limit]

finish clock_tree
