# ============================================================================
# write_netlist.tcl  Verilog netlist of a level's database
# ============================================================================

if {![file exists $::env(NETLIST_ODB)]} {
    puts "write_netlist: no database '$::env(NETLIST_ODB)'"
    exit 1
}
read_db $::env(NETLIST_ODB)

# Masters with supply pins only (taps, fill, decaps) are left out, as in the
# flow's 6_final.v.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: $::env(NETLIST_FILE) from $::env(NETLIST_ODB), [llength $physical] physical masters left out"
