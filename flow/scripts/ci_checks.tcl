# ============================================================================
# ci_checks.tcl  Constraint, macro and supply checks on a placed level
# ============================================================================

# Flow environment and database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# The SDC is read as sign-off reads it, with scan_en held by CHECK_MODE
# (func or shift)
unset -nocomplain ::env(SCAN_EN_FREE)

set failures 0
proc report {ok item detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object that the SDC names must exist
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
report [expr {!$unmatched}] sdc:matched "$unmatched objects not found in [file tail $::env(CHECK_SDC)]"

source $::env(PLATFORM_DIR)/setRC.tcl

# Shift mode leaves out the unconstrained endpoints alone. OpenSTA passes no
# clock edge through a clock gate whose enable is held at 1, so in shift mode
# the registers behind the gates show as unconstrained, although sign-off
# times them. A generated clock on each gate output made the check hang.
set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$::env(CHECK_MODE) ne "shift"} {
    lappend checks -unconstrained_endpoints
}
tee -variable setup_log [list check_setup -verbose {*}$checks]
set warnings [regexp -all -line {^Warning:} $setup_log]
report [expr {!$warnings}] sdc:check_setup "$warnings check_setup warnings ($::env(CHECK_MODE))"
if {$warnings} {
    puts [join [lrange [split $setup_log \n] 0 20] \n]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box  [$macro getBBox]
    set name [$macro getName]
    report [expr {[$macro getPlacementStatus] in {LOCKED FIRM FIXED}}] macro:status "$name [$macro getPlacementStatus]"
    report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
                  [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] macro:inside "$name within the core"
    lassign [$macro getLocation] x y
    report [expr {$x % $grid == 0 && $y % $grid == 0}] macro:grid "$name on the manufacturing grid"
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
                           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        report [expr {!$overlap}] macro:overlap "$name and [$other getName]"
    }
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && \
                [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            incr rows
        }
    }
    report [expr {!$rows}] macro:rows "$name covers $rows rows"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells added since the grid was built are joined by the database's own
# connection rules, as the final step does. A pin that the rules miss stays
# open. The grid itself is checked with fixed instances only, because the
# cells are not yet legalized.
global_connect
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report [expr {![llength $open_pins]}] supply:pins "[llength $open_pins] supply pins off their net [lrange $open_pins 0 4]"

foreach net {VDD VSS} {
    set ok [expr {![catch {tee -variable grid_log [list check_power_grid -net $net -floorplanning]} error]}]
    set loose [regexp -all -line {^\[WARNING PSM-\d+\]} [expr {$ok ? $grid_log : ""}]]
    report [expr {$ok && !$loose}] supply:grid_$net "[expr {$ok ? "$loose unconnected shapes" : $error}]"
}

puts "ci_checks [file tail $::env(CHECK_ODB)]: $failures failed"
exit [expr {$failures ? 1 : 0}]
