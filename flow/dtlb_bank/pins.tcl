# ============================================================================
# pins.tcl  Bank pins on the spine edge
# ============================================================================

# The spine edge is the north edge in R0. Banks 2 and 3 stand below the spine
# in R0 and banks 0 and 1 above it in MX, so in every copy these pins face
# the spine. The pins stop short of the SRAM stack and its keep-out.

source $::env(FLOW_SCRIPTS)/edge_pins.tcl

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]

set end_um [expr {[$die xMax] / double($dbu) - 1.0}]
lassign $::env(MACRO_ROWS_HALO_X) keep_out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set end_um [expr {min($end_um, [lindex [$inst getLocation] 0] / double($dbu) - $keep_out)}]
    }
}

# Top-side buses at the west end, the clock in the middle, results east
set ports [concat \
    [ports_matching maint_*] \
    [ports_matching lookup_*] \
    [ports_matching {core_clk core_rst_n scan_en scan_in* scan_out*}] \
    [ports_matching result_*] \
    [ports_matching entry_*]]
place_edge_pins top 1.0 $end_um {M5 M3} $ports

check_all_pins_placed
