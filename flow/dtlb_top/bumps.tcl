# ============================================================================
# bumps.tcl  Bump feed points on the M9 straps
# ============================================================================

# Bumps stand on a 28 um grid over the whole L, VDD and VSS alternating as
# on a chessboard, so that each rail's bumps are 40 um apart on the
# diagonal and the notch takes equal shares of both rails. Run T3b had each
# rail on a 40 um square array with VSS offset by 20 um in x and y. The
# offset array lost a row and a column at the far edges, and the L held
# 27 VDD and only 19 VSS bumps (VSS drop 2.95%).
# Sign-off takes each bump as the points where the straps of its net cross
# under its 16 um pad, because one point per bump overstates the drop in
# the thin M9.
set block  [ord::get_db_block]
set pitch  28.0
set pad    16.0

# M9 straps of each net as {xmin ymin xmax ymax} in um
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [list \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

set die [$block getDieArea]
set ::die_width   [ord::dbu_to_microns [$die xMax]]
set ::die_height  [ord::dbu_to_microns [$die yMax]]
set ::half_width  [expr {$::die_width / 2}]
set ::half_height [expr {$::die_height / 2}]

# Bump centres {net x y} of the chessboard whose first VDD bump is at x0
# y0. A pad must lie wholly inside the L, clear of the notch.
proc bump_sites {x0 y0 pitch half} {
    set sites {}
    for {set column 0} {$x0 + $column * $pitch + $half <= $::die_width} {incr column} {
        set x [expr {$x0 + $column * $pitch}]
        for {set row 0} {$y0 + $row * $pitch + $half <= $::die_height} {incr row} {
            set y [expr {$y0 + $row * $pitch}]
            if {$x + $half > $::half_width && $y + $half > $::half_height} continue
            lappend sites [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
        }
    }
    return $sites
}

# The first VDD bump sits 2 um east of a VDD strap. VSS straps lie 4 um
# beside VDD straps on an 8 um pitch, and the grid steps 28 um, so every
# pad then spans two whole straps of its own net. Of the origins within one
# pitch, the one that gives the rail with fewer bumps the most is taken,
# then the one with equal counts, then the one with most bumps.
proc score_above {score best} {
    foreach value $score other $best {
        if {$value != $other} {
            return [expr {$value > $other}]
        }
    }
    return 0
}

set best {}
set best_score {-1 0 -1}
foreach strap [lsort -real -index 0 $straps(VDD)] {
    set x0 [expr {([lindex $strap 0] + [lindex $strap 2]) / 2 + 2.0}]
    if {$x0 < $pad / 2 || $x0 >= $pad / 2 + $pitch} continue
    for {set y0 [expr {$pad / 2}]} {$y0 < $pad / 2 + $pitch} {set y0 [expr {$y0 + 2.0}]} {
        set sites [bump_sites $x0 $y0 $pitch [expr {$pad / 2}]]
        set vdd   [llength [lsearch -all -index 0 $sites VDD]]
        set vss   [llength [lsearch -all -index 0 $sites VSS]]
        set score [list [expr {min($vdd, $vss)}] [expr {-abs($vdd - $vss)}] [expr {$vdd + $vss}]]
        if {[score_above $score $best_score]} {
            set best $sites
            set best_score $score
        }
    }
}

# Feed points where a strap of the bump's net runs under its pad
set bumps $best
foreach net {VDD VSS} {
    set points($net) {}
}
foreach bump $bumps {
    lassign $bump net x y
    foreach strap $straps($net) {
        lassign $strap xmin ymin xmax ymax
        if {$xmin < $x - $pad / 2 || $xmax > $x + $pad / 2} continue
        foreach step {-6.0 -2.0 2.0 6.0} {
            set point_y [expr {$y + $step}]
            if {$point_y >= $ymin && $point_y <= $ymax} {
                lappend points($net) [format {["M9", %.3f, %.3f]} [expr {($xmin + $xmax) / 2}] $point_y]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set path   $::env(RESULTS_DIR)/power_sources.toml
set stream [open $path w]
puts $stream "# Feed points of the bump array on the M9 straps, in um"
foreach net {VDD VSS} {
    puts $stream "power.sources.$net = \[[join $points($net) {, }]\]"
}
close $stream

set stream [open $::env(RESULTS_DIR)/bumps.txt w]
foreach bump $bumps {
    puts $stream [format "%-4s %8.3f %8.3f" {*}$bump]
}
close $stream

foreach net {VDD VSS} {
    puts "bumps: $net [llength [lsearch -all -index 0 $bumps $net]] bumps, [llength $points($net)] feed points"
}
puts "bumps: written $path"
