# ============================================================================
# pins.tcl  Request/response partition pins by edge
# ============================================================================

# Requests enter on the west edge, and the bank buses leave on the north edge
# into the spine. Responses leave on the east edge, which ends at the inner
# corner of the L. Misses, refills, reservations, reset and scan face the
# top logic on the south edge.

source $::env(FLOW_SCRIPTS)/edge_pins.tcl

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width_um  [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]

# Bits of one slot or port of a bus, in order
proc bus_slice {bus slot slots} {
    set bits 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string first "$bus\[" [$bterm getName]] == 0} {
            incr bits
        }
    }
    set size [expr {$bits / $slots}]
    set slice {}
    for {set bit 0} {$bit < $size} {incr bit} {
        lappend slice "$bus\[[expr {$slot * $size + $bit}]\]"
    }
    return $slice
}

# ----------------------------------------------------------------------------
# West: requests, bit-interleaved across the six ports
# ----------------------------------------------------------------------------
# Bit b of a field is pinned for ports 0 to 5 side by side, then bit b + 1,
# so that the S1 logic of one bit (the candidate multiplexers, the pair
# compares and the slot multiplexers, which all take bit b of every port)
# sits beside its twelve request entries. With each port's bits in one
# stretch (run C9), the S0 registers stayed at the edge, up to 42 um apart
# for one bit, and the worst S1 path spent 155 ps in one buffer on the wire
# to the pair compare.
# The top orders its request ports by these pins, so its straps stay
# straight.
set west {}
foreach field {req_valid req_ready req_user req_vmid req_asid req_vpn} {
    set bits [llength [ports_matching [list "$field\\\[*"]]]
    set size [expr {$bits / 6}]
    for {set bit 0} {$bit < $size} {incr bit} {
        for {set port 0} {$port < 6} {incr port} {
            lappend west "$field\[[expr {$port * $size + $bit}]\]"
        }
    }
}
if {[llength $west] != [llength [ports_matching req_*]]} {
    error "pins: west order has [llength $west] of [llength [ports_matching req_*]] request ports"
}
place_edge_pins left 1.0 [expr {$height_um - 1.0}] {M4 M2} $west

# ----------------------------------------------------------------------------
# North: bank buses, bank 0 at the west end
# ----------------------------------------------------------------------------
set bank_buses {lookup_valid lookup_maint lookup_vpn lookup_asid lookup_vmid result_hit result_ppn result_attr}
set north {}
for {set bank 0} {$bank < 4} {incr bank} {
    if {$bank == 2} {
        lappend north core_clk
    }
    for {set slot [expr {2 * $bank}]} {$slot < 2 * $bank + 2} {incr slot} {
        foreach bus $bank_buses {
            lappend north {*}[bus_slice $bus $slot 8]
        }
    }
}
place_edge_pins top 1.0 [expr {$width_um - 1.0}] {M5 M3} $north

# ----------------------------------------------------------------------------
# East: responses, port 0 nearest the inner corner
# ----------------------------------------------------------------------------
set east {}
for {set port 5} {$port >= 0} {incr port -1} {
    foreach bus {resp_valid resp_hit resp_ppn resp_attr resp_fault} {
        lappend east {*}[bus_slice $bus $port 6]
    }
}
place_edge_pins right 1.0 [expr {$height_um - 1.0}] {M4 M2} $east

# ----------------------------------------------------------------------------
# South: top logic
# ----------------------------------------------------------------------------
set south [ports_matching {miss_* refill_* reserve_* core_rst_n scan_*}]
place_edge_pins bottom 1.0 [expr {$width_um - 1.0}] {M5} $south

check_all_pins_placed
