# ============================================================================
# eco_guides.tcl  Global-route guides for an ECO round
# ============================================================================
# Run in a session of its own ahead of eco.tcl. The router routes no net
# that has wires, so every signal wire is taken out here, in memory only,
# and the design is routed globally from the pin access points that the
# last detailed routing left. The guides of every routed net go to
# 5_route.guides in the round's results, which eco.tcl lays in the routed
# database in place of the stored ones. Nothing is written to the database.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    lappend nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The level's own settings of its global-route stage: layer adjustments and
# routing layers (PRE_GLOBAL_ROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
    set args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_guides_congestion.rpt {*}$args

set path $::env(RESULTS_DIR)/5_route.guides
set out [open $path.tmp w]
set count 0
set routed 0
foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides]} {
        incr routed
    }
    foreach guide $guides {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        puts $out [list [$net getName] [[$guide getLayer] getName] \
                       [expr {$via eq "NULL" ? "-" : [$via getName]}] \
                       [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                       [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        incr count
    }
}
close $out
file rename -force $path.tmp $path
puts "ECO guides: $count guides of $routed nets written to $path"
