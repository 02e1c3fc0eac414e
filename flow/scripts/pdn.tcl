# ============================================================================
# pdn.tcl  Partition power grid on M1, M2 and M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# Partitions stop at M5, so the grid is the cell rails on M1 and M2 and
# vertical M5 straps, which are the partition's power pins and take the
# drops from the top's mesh. The core straps run on over the SRAMs and join
# their M4 supply bars, because straps of a separate SRAM grid would stop at
# the SRAM's halo and leave its supply unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# One more strap pair across the middle of each SRAM. The regular pitch puts
# a strap near either end of the SRAM's 6 um supply bars, and the bank's
# worst drop (0.524% in run R2) sat at the middle of SRAM copy A, 2.8 um
# along the bars from either strap. The SRAMs stand in one column, so one
# pair serves them all.
set macro_x {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $macro_x]} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_x [[[ord::get_db_block] getCoreArea] xMin]
    foreach x [lsort -unique -integer $macro_x] {
        # The pair's VDD strap left of the middle, its VSS strap right of it
        set offset [expr {($x - $core_x) / double($dbu) - 0.12 - 0.036}]
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
            -offset [format %.3f $offset] -number_of_straps 1
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
if {[llength [find_macros]]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_32x46 \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
}
