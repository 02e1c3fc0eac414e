# ============================================================================
# check_cells.tcl  Cell shares and utilization of a level
# ============================================================================

set slvt_limit_pct   28.0
set hold_limit_pct   8.0

# A partition may exceed its starting utilization by up to 8 points (taps,
# repair buffers) and fall short of it by 1, as in check_floorplan.tcl.
set start_pct        {dtlb_bank 54 dtlb_reqresp 50}
set start_below      1.0
set start_above      8.0

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------
set cells      0
set slvt       0
set area       0.0
set tap_area   0.0
set macro_area 0.0
set hold_cells 0
set hold_area  0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set name      [$master getName]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {^TAPCELL} $name]} {
        set tap_area [expr {$tap_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match "*_SL" $name]} {
        incr slvt
    }
    # The resizer names its hold buffers hold<N>, and no other step uses
    # that prefix
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}

# Core polygon by the shoelace formula, so that the top's notch is excluded
set points [[$block getCoreAreaPolygon] getPoints]
set doubled 0.0
for {set i 0} {$i < [$points size]} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % [$points size]}]]
    set doubled [expr {$doubled + double([$here x]) * [$next y] - double([$next x]) * [$here y]}]
}
set core_area [expr {abs($doubled) / 2.0e6}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures 0
proc report {verdict item detail} {
    global failures
    puts [format "%-4s %-12s %s" $verdict $item $detail]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

if {$cells == 0 || $core_area <= 0} {
    report FAIL cells "no standard cells or no core area in $::env(CHECK_ODB)"
    exit 1
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
report [expr {$slvt_pct <= $slvt_limit_pct ? "PASS" : "FAIL"}] slvt_share \
    [format "%6.2f%% (limit %.0f%%), %d of %d cells" $slvt_pct $slvt_limit_pct $slvt $cells]

set hold_pct [expr {100.0 * $hold_area / $area}]
report [expr {$hold_pct < $hold_limit_pct ? "PASS" : "FAIL"}] hold_share \
    [format "%6.2f%% (limit %.0f%%), %d buffers, %.2f of %.2f um2" $hold_pct $hold_limit_pct $hold_cells $hold_area $area]

set utilization [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]
set detail [format "%.2f cells + %.2f taps + %.2f macros of %.2f um2 core" $area $tap_area $macro_area $core_area]
# Only the placed database (CHECK_START=1) is held to the starting
# utilization, because later stages grow by the clock tree and hold repair.
# The top is sized by its outline and is only reported.
set starting [expr {[info exists ::env(CHECK_START)] && $::env(CHECK_START)}]
if {[dict exists $start_pct $design] && !$starting} {
    set start [dict get $start_pct $design]
    report INFO utilization [format "%6.2f%% (start %d%%, %+.2f points after the start), %s" \
        $utilization $start [expr {$utilization - $start}] $detail]
} elseif {[dict exists $start_pct $design]} {
    set start [dict get $start_pct $design]
    set low   [expr {$start - $start_below}]
    set high  [expr {$start + $start_above}]
    report [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}] utilization \
        [format "%6.2f%% (start %d%%, %+.2f points, range %.0f%% to %.0f%%), %s" \
             $utilization $start [expr {$utilization - $start}] $low $high $detail]
} else {
    set free_area [expr {$core_area - $macro_area}]
    report INFO utilization [format "%6.2f%%, own cells and taps %.2f%% of the %.2f um2 outside macros, %s" \
        $utilization [expr {100.0 * ($area + $tap_area) / $free_area}] $free_area $detail]
}

puts "check_cells $design [file tail $::env(CHECK_ODB)]: $failures failed"
exit [expr {$failures ? 1 : 0}]
