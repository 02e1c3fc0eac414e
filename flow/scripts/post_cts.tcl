# ============================================================================
# post_cts.tcl  SRAM clocks, latency padding and repair after the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/stage_report.tcl

set block      [ord::get_db_block]
set clock_port [$block findBTerm core_clk]

# True when the net is reached from core_clk through buffers alone
proc ungated_clock_net {net port} {
    while {1} {
        if {[$port getNet] eq $net} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM taken off the net by pre_cts.tcl joins the ungated register leaf
# whose driver lies nearest its clock pin.
set leaves {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && $net ni $leaves && [ungated_clock_net $net $clock_port]} {
        lappend leaves $net
    }
}

foreach iterm $::sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach net $leaves {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "SRAM clock pin %s/%s on %s, driver %.1f um away" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
              [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Insertion padding
# ----------------------------------------------------------------------------
# Both partition types reach their registers at one mean latency from the
# core_clk pin at the slow corner, so that the top's taps need no per-type
# offset. Buffers are added ahead of the tree's root until the mean arrives
# within half a buffer of the target.
set target_latency 250.0
set pad_cell       BUFx4_ASAP7_75t_L

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_mean_latency {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    return [sta::time_sta_ui [dict get $means slow]]
}

set latency [slow_mean_latency]
puts [format "Tree mean latency at the slow corner %.1f ps, target %.1f ps" $latency $target_latency]
lassign [$clock_port getBBox] port_box
set pad_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set pad_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set step 0.0
set pads 0
while {$latency + $step / 2.0 < $target_latency && $pads < 24} {
    insert_buffer -buffer_cell $pad_cell -net [[$clock_port getNet] getName] \
        -location [list $pad_x $pad_y] -buffer_name clock_pad -net_name clock_pad
    estimate_parasitics -placement
    set padded [slow_mean_latency]
    set step [expr {$padded - $latency}]
    set latency $padded
    incr pads
}
puts [format "Padded with %d x %s: mean latency at the slow corner %.1f ps" $pads $pad_cell $latency]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# SDC_FILE is unset by this stage. With the tree built, the port delays
# count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement
report_stage tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Every setup pass is bounded, so that a path that repair cannot mend does
# not hold the stage for hours.
# A level whose routing margin would take the tree stage hours on placement
# parasitics sets CTS_SETUP_MARGIN lower and leaves the margin to global
# routing.
set cts_margin [expr {[info exists ::env(CTS_SETUP_MARGIN)] ? $::env(CTS_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 90 -verbose
repair_timing_helper -setup -max_iterations 40 -setup_margin $cts_margin

# A level may free the HB delay cells for its hold repair alone. They stay
# barred for every other repair, which would take them as slow buffers.
set delay_cells {}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $delay_cells
}
repair_timing_helper -hold
if {[llength $delay_cells]} {
    set_dont_use $delay_cells
}

detailed_placement
check_placement -verbose

# Setup after legalization
# Hold buffers crowd the request flops, and the cells that legalization then
# moves cost the registered lookup outputs up to 36 ps. Setup is repaired
# once more on the legal placement.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 30 -setup_margin $cts_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
