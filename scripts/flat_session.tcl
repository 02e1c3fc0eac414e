# ============================================================================
# flat_session.tcl  Flat sta session of every level with its parasitics
# ============================================================================

set ::failures 0

# One PASS or FAIL line
proc verdict {ok item text} {
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

# Failed step ends the session
proc abort {item text} {
    verdict 0 $item $text
    puts "flat session: stopped after $::failures failures"
    exit 1
}

proc finish {name} {
    puts "$name: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Inputs, with FLAT_SPEF pairing each master name with its SPEF
foreach name {FLAT_CORNER FLAT_NETLISTS FLAT_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        abort inputs "$name is not set"
    }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
    abort inputs "corner $corner is neither slow nor fast"
}
foreach path [concat $::env(FLAT_NETLISTS) [dict values $::env(FLAT_SPEF)] $::env(FLAT_SDC)] {
    if {![file readable $path]} {
        abort inputs "missing $path"
    }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
set tag  [dict get {slow SS fast FF} $corner]
foreach path [lsort [glob $libs/*_LVT_${tag}_*.lib* $libs/*_SLVT_${tag}_*.lib*]] {
    if {![string match *FAKE* $path]} {
        read_liberty $path
    }
}
# The SRAM has one typical view, which serves every corner
read_liberty $libs/fakeram_32x46.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach path $::env(FLAT_NETLISTS) {
    read_verilog $path
}
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes dtlb_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$status || [catch {get_cells *}]} {
    set missing [regexp -all -line {not found for instance} $link_log]
    abort link "dtlb_top does not link, $missing instances without a module or cell"
}

# Partition instances by master
set ::partitions {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $::env(FLAT_SPEF) $master] && $master ne "dtlb_top"} {
        dict lappend ::partitions $master [get_full_name $cell]
    }
}
dict for {master spef} $::env(FLAT_SPEF) {
    if {$master ne "dtlb_top" && ![dict exists $::partitions $master]} {
        abort link "no instance of $master in dtlb_top"
    }
}
set summary {}
dict for {master names} $::partitions {
    lappend summary "[llength $names] $master"
}
verdict 1 link "dtlb_top with [join $summary {, }]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF goes first. OpenSTA starts a top-level net afresh when the
# top's SPEF names it, and would drop the partition halves of the boundary
# nets that were read before.
if {![dict exists $::env(FLAT_SPEF) dtlb_top]} {
    abort spef "FLAT_SPEF has no SPEF for dtlb_top"
}
sta::redirect_string_begin
set status [catch {
    read_spef [dict get $::env(FLAT_SPEF) dtlb_top]
    dict for {master names} $::partitions {
        foreach name $names {
            read_spef -path $name [dict get $::env(FLAT_SPEF) $master]
        }
    }
} message]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$status} {
    abort spef "read_spef failed: $message"
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]

# Unannotated drivers that have no load (dummy clock loads, unused ports)
# time nothing. Every other one counts, as does every partly annotated one.
set unannotated_limit 10
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set floating 0
set missing  {}
set section  ""
foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        lappend missing $name
        continue
    }
    set pins [get_pins -quiet $name]
    set net  [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set pin_iterator [$net connected_pin_iterator]
        while {[$pin_iterator has_next]} {
            set pin [$pin_iterator next]
            if {[$pin is_load] && ![$pin is_hierarchical]} {
                incr loads
            }
        }
        $pin_iterator finish
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr floating
    }
}
verdict [expr {[llength $missing] <= $unannotated_limit}] parasitics \
    "[llength $missing] loaded drivers without full parasitics (at most $unannotated_limit), $floating without loads, $spef_warnings SPEF warnings"
foreach name [lrange $missing 0 19] {
    puts "     unannotated $name"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets in the SDC count from the mean register arrival of the
# built tree.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    abort sdc "[file tail $::env(FLAT_SDC)]: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# Early and late core_clk arrival (s)
proc clock_times {pin} {
    set edge   [[sta::find_clock core_clk] time rise]
    set vertex [lindex [$pin vertices] 0]
    set early  ""
    set late   ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop} [$path tag]]} continue
            set time [expr {[$path arrival] - $edge}]
            if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
            if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} {
        return {}
    }
    return [list $early $late]
}

# Register clock arrivals by pin
proc register_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found {}
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
        set times [clock_times $pin]
        if {[llength $times]} {
            dict set found [get_full_name $pin] $times
        }
    }
    return $found
}

# Partition instance of a pin
proc owner {name} {
    dict for {master instances} $::partitions {
        foreach instance $instances {
            if {[string first $instance/ $name] == 0} {
                return $instance
            }
        }
    }
    return dtlb_top
}
