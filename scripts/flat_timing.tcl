# ============================================================================
# flat_timing.tcl  Flat timing across the levels against partition budgets
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# Inputs, with FLAT_BUDGETS pairing each master name with its SDC
foreach name {FLAT_MODE FLAT_BUDGETS FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        abort inputs "$name is not set"
    }
}
set mode    $::env(FLAT_MODE)
set session ${mode}_$corner
file mkdir $::env(FLAT_OUT)

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# Each partition SDC is evaluated in a safe interpreter that records its
# port delays, its clock and its cell derates instead of applying them.
proc record {kind args} {
    lappend ::budget_records [list $kind $args]
    return ""
}

proc read_budgets {path} {
    set ::budget_records {}
    set reader [interp create -safe]
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_timing_derate} {
        $reader alias $command record $command
    }
    foreach command {set_case_analysis set_driving_cell set_load source} {
        $reader eval [list proc $command {args} {}]
    }
    foreach command {get_ports get_clocks get_lib_cells} {
        $reader eval [list proc $command {args} {return [lindex $args end]}]
    }
    $reader eval {
        proc all_inputs {} {return *}
        proc all_outputs {} {return *}
        proc at_mean_arrival {clock} {return [list -clock $clock]}
    }
    set file [open $path]
    set text [read $file]
    close $file
    set status [catch {$reader eval $text} message]
    interp delete $reader
    if {$status} {
        error "[file tail $path]: $message"
    }
    return $::budget_records
}

# SDC port patterns take brackets literally
proc port_match {pattern name} {
    return [string match [string map {\[ \\\[ \] \\\] \\ \\\\} $pattern] $name]
}

# {port {in|out {max value min value}}}, period, uncertainties and derates
proc budget_table {records ports} {
    set table {}
    set clock {period 0 setup 0 hold 0}
    set derates {}
    foreach record $records {
        lassign $record kind words
        set sides {}
        set value ""
        set objects [lindex $words end]
        for {set index 0} {$index < [llength $words] - 1} {incr index} {
            set word [lindex $words $index]
            switch -- $word {
                -max - -min       { lappend sides [string range $word 1 end] }
                -setup - -hold    { lappend sides [string range $word 1 end] }
                -early - -late    { lappend sides [string range $word 1 end]; incr index; set value [lindex $words $index] }
                -period           { incr index; dict set clock period [lindex $words $index] }
                -clock - -reference_pin - -name { incr index }
                -add_delay - -cell_delay - -net_delay - -data - -clock_network {}
                default           { set value $word }
            }
        }
        switch $kind {
            create_clock          {}
            set_clock_uncertainty {
                if {![llength $sides]} { set sides {setup hold} }
                foreach side $sides { dict set clock $side $value }
            }
            set_timing_derate {
                if {"-cell_delay" in $words && [llength $objects] && $objects ne $value} {
                    foreach side $sides { lappend derates [list $side $value $objects] }
                }
            }
            set_input_delay - set_output_delay {
                set direction [expr {$kind eq "set_input_delay" ? "in" : "out"}]
                if {![llength $sides]} { set sides {max min} }
                foreach port $ports {
                    foreach pattern $objects {
                        if {[port_match $pattern $port]} {
                            foreach side $sides {
                                dict set table $port $direction $side $value
                            }
                            break
                        }
                    }
                }
            }
        }
    }
    return [list $table $clock $derates]
}

# ----------------------------------------------------------------------------
# Timing views of a pin
# ----------------------------------------------------------------------------
# Worst arrival and required time (s)
proc pin_times {pin side} {
    get_property $pin slack_$side
    set vertex [lindex [$pin vertices] 0]
    set arrival  ""
    set required ""
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk [v^] } [$path tag]]} continue
            set time [$path arrival]
            set need [$path required]
            if {$side eq "max"} {
                if {$arrival eq "" || $time > $arrival} { set arrival $time }
                if {$required eq "" || $need < $required} { set required $need }
            } else {
                if {$arrival eq "" || $time < $arrival} { set arrival $time }
                if {$required eq "" || $need > $required} { set required $need }
            }
        }
        $paths finish
    }
    return [list $arrival $required]
}

# Leaf pins on each side
proc boundary_pins {instance hier_pin} {
    set inside  {}
    set outside {}
    set net [get_nets -quiet -of_objects $hier_pin]
    if {![llength $net] || $net eq "NULL"} {
        return [list {} {}]
    }
    set pin_iterator [$net connected_pin_iterator]
    while {[$pin_iterator has_next]} {
        set pin [$pin_iterator next]
        if {[$pin is_hierarchical]} continue
        if {[string first $instance/ [get_full_name $pin]] == 0} {
            lappend inside $pin
        } else {
            lappend outside $pin
        }
    }
    $pin_iterator finish
    return [list $inside $outside]
}

# ----------------------------------------------------------------------------
# Mode budgets and cell derates
# ----------------------------------------------------------------------------
set budgets {}
dict for {master path} $::env(FLAT_BUDGETS) {
    if {![file readable $path]} {
        abort budgets "missing $path"
    }
    if {![dict exists $::partitions $master]} {
        abort budgets "no instance of $master for [file tail $path]"
    }
    set instance [lindex [dict get $::partitions $master] 0]
    set ports {}
    foreach pin [get_pins $instance/*] {
        lappend ports [string range [get_full_name $pin] [string length $instance/] end]
    }
    if {[catch {budget_table [read_budgets $path] $ports} result]} {
        abort budgets $result
    }
    dict set budgets $master $result
    lassign $result table clock derates
    if {[dict get $clock period] <= 0} {
        abort budgets "[file tail $path] creates no clock with a period"
    }
    puts "budgets: [file tail $path], [dict size $table] of [llength $ports] $master pins, period [dict get $clock period] ps"
}

# The top's SDC does not reach the cells inside the partitions that their
# own SDCs derate apart (the SRAMs' typical view), so those derates are
# applied here.
set applied {}
dict for {master result} $budgets {
    foreach derate [lindex $result 2] {
        if {$derate in $applied} continue
        lappend applied $derate
        lassign $derate side value objects
        set_timing_derate -$side -cell_delay $value [get_lib_cells $objects]
        puts "derate: $side $value on $objects, from $master"
    }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    verdict [expr {$wns >= 0}] "${check} $session" "WNS [ps $wns] ps, TNS [ps $tns] ps"
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 > $::env(FLAT_OUT)/${check}_$session.rpt
}

# ----------------------------------------------------------------------------
# Register arrivals by level
# ----------------------------------------------------------------------------
set early_times {}
set late_times  {}
dict for {name times} [register_arrivals] {
    dict lappend early_times [owner $name] [lindex $times 0]
    dict lappend late_times  [owner $name] [lindex $times 1]
}
set mean {}
foreach level [concat dtlb_top [concat {*}[dict values $::partitions]]] {
    if {![dict exists $late_times $level]} {
        abort arrivals "$level has no core_clk register with a propagated arrival"
    }
    set early [dict get $early_times $level]
    set late  [dict get $late_times $level]
    dict set mean $level early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    dict set mean $level late  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "arrival: %-10s mean early %6.1f ps, late %6.1f ps, late %6.1f to %6.1f ps over %d registers" $level \
        [ps [dict get $mean $level early]] [ps [dict get $mean $level late]] \
        [ps [tcl::mathfunc::min {*}$late]] [ps [tcl::mathfunc::max {*}$late]] [llength $late]]
}

# ----------------------------------------------------------------------------
# Partition pins against their budgets
# ----------------------------------------------------------------------------
# A partition's budgets count from the mean clock arrival of its
# registers, which its own session derates late where it launches and early
# where it captures. Inputs therefore count from the late mean and outputs
# from the early mean for setup, and the other way round for hold.
set worst {}
set detail [open $::env(FLAT_OUT)/budgets_$session.txt w]
puts $detail [format "%-34s %-3s %9s %9s %9s %9s %9s" pin dir max budget min budget hold]

dict for {master result} $budgets {
    lassign $result table clock derates
    set period [dict get $clock period]
    foreach instance [dict get $::partitions $master] {
        set mean_early [expr {[dict get $mean $instance early] * 1e12}]
        set mean_late  [expr {[dict get $mean $instance late] * 1e12}]
        set budgeted {}
        set timed    {}
        foreach hier_pin [get_pins $instance/*] {
            set port [string range [get_full_name $hier_pin] [string length $instance/] end]
            if {$port eq "core_clk"} continue
            set direction [expr {[get_property $hier_pin direction] eq "input" ? "in" : "out"}]
            regexp {^([a-z]+_?)} $port -> prefix
            set group "$prefix $direction"
            if {![dict exists $table $port $direction]} {
                dict lappend unbudgeted $instance $port
                continue
            }
            # A hierarchical pin has no timing node. Latest arrivals and setup
            # required times are read inside the partition, earliest arrivals
            # and hold required times outside, to keep the wire to the first
            # cell on the pessimistic side.
            lassign [boundary_pins $instance $hier_pin] inside outside
            set late ""
            set early ""
            set hold ""
            if {$direction eq "in"} {
                foreach pin $inside {
                    set time [lindex [pin_times $pin max] 0]
                    if {$time ne "" && ($late eq "" || $time > $late)} { set late $time }
                    set slack [get_property $pin slack_min]
                    if {$hold eq "" || $slack < $hold} { set hold $slack }
                }
                foreach pin $outside {
                    if {![$pin is_driver] && ![$pin is_top_level_port]} continue
                    set time [lindex [pin_times $pin min] 0]
                    if {$time ne "" && ($early eq "" || $time < $early)} { set early $time }
                }
                set flat_max [expr {$late eq ""  ? "" : $late * 1e12 - $mean_late}]
                set flat_min [expr {$early eq "" ? "" : $early * 1e12 - $mean_early}]
            } else {
                foreach pin $inside {
                    if {![$pin is_driver]} continue
                    set time [lindex [pin_times $pin max] 1]
                    if {$time ne "" && ($late eq "" || $time < $late)} { set late $time }
                    set slack [get_property $pin slack_min]
                    if {$hold eq "" || $slack < $hold} { set hold $slack }
                }
                foreach pin $outside {
                    if {![$pin is_load] && ![$pin is_top_level_port]} continue
                    set time [lindex [pin_times $pin min] 1]
                    if {$time ne "" && ($early eq "" || $time > $early)} { set early $time }
                }
                set flat_max [expr {$late eq ""  ? "" : $period + $mean_early - [dict get $clock setup] - $late * 1e12}]
                set flat_min [expr {$early eq "" ? "" : $mean_late + [dict get $clock hold] - $early * 1e12}]
            }
            set budget_max [dict get $table $port $direction max]
            set budget_min [dict get $table $port $direction min]
            dict incr budgeted $group
            if {$flat_max eq "" || $flat_min eq ""} {
                puts $detail [format "%-34s %-3s %9s %9s %9s %9s %9s" $instance/$port $direction - $budget_max - $budget_min -]
                continue
            }
            puts $detail [format "%-34s %-3s %9.1f %9s %9.1f %9s %9s" $instance/$port $direction \
                $flat_max $budget_max $flat_min $budget_min \
                [expr {$hold eq "" || $hold > 1e29 ? "-" : [format %.1f $hold]}]]

            # Worst margin of the group
            set margin [expr {$budget_max - $flat_max}]
            if {![dict exists $worst $instance $group max] || $margin < [lindex [dict get $worst $instance $group max] 0]} {
                dict set worst $instance $group max [list $margin $flat_max $budget_max]
            }
            set margin [expr {$flat_min - $budget_min}]
            if {![dict exists $worst $instance $group min] || $margin < [lindex [dict get $worst $instance $group min] 0]} {
                dict set worst $instance $group min [list $margin $flat_min $budget_min]
            }
            if {$hold ne "" && $hold < 1e29} {
                if {![dict exists $worst $instance $group hold] || $hold < [dict get $worst $instance $group hold]} {
                    dict set worst $instance $group hold $hold
                }
            }
            dict incr timed $group
        }

        # In shift, scan_en deselects the functional data pins of every scan
        # flop, so a functional group can have no timed path there.
        foreach group [lsort [dict keys $budgeted]] {
            set count [dict get $budgeted $group]
            set timed_count [expr {[dict exists $timed $group] ? [dict get $timed $group] : 0}]
            if {!$timed_count} {
                set text "no timed pin of $count"
                if {$mode eq "shift"} {
                    puts [format "%-4s %-34s %s" "" "budget $instance $group" "$text in shift"]
                } else {
                    verdict 0 "budget $instance $group" $text
                }
                continue
            }
            set text {}
            set ok 1
            foreach side {max min} relation {<= >=} {
                lassign [dict get $worst $instance $group $side] margin figure limit
                lappend text [format "%s %.1f %s %s" $side $figure $relation $limit]
                if {$margin < 0} {
                    set ok 0
                }
            }
            verdict $ok "budget $instance $group" "[join $text {, }] ps, $timed_count of $count pins timed"
            if {[dict exists $worst $instance $group hold]} {
                set hold [dict get $worst $instance $group hold]
                verdict [expr {$hold >= 0}] "hold $instance $group" [format "worst slack %+.1f ps" $hold]
            } else {
                verdict 0 "hold $instance $group" "no hold check on $timed_count timed pins"
            }
        }
    }
}
close $detail

if {[info exists unbudgeted]} {
    dict for {instance ports} $unbudgeted {
        puts "budget: [llength $ports] pins of $instance have no budget: [lrange $ports 0 9]"
    }
}

finish "flat_timing $session"
