# ============================================================================
# sram_place.tcl  Stack the bank SRAMs against the core edge
# ============================================================================

# The SRAMs stand one above the other, flush with the east core edge and
# below the north one, so that they sit next to the spine edge with the index
# logic and the result flops. In R0 their pins, all on the west side on M4,
# face the logic.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
if {![llength $srams]} {
    utl::error FLW 931 "no SRAM macro found"
}

lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# M4 track grid
set m4       [[ord::get_db_tech] findLayer M4]
set track_y  [[$block findTrackGrid $m4] getGridY]
set origin   [lindex $track_y 0]
set pitch    [expr {[lindex $track_y 1] - $origin}]

# Centre line of the first M4 signal pin above the macro's origin
proc m4_pin_offset {master layer} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    return [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    utl::error FLW 933 "[$master getName] has no M4 signal pin"
}

# Copy A nearest the spine edge. Each SRAM goes down from the edge or the
# one above until its pins lie on the M4 tracks, because off the grid the
# detailed router finds no path into some of them (DRT-0255).
set top [$core yMax]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set master [$sram getMaster]
    set y [expr {$top - [$master getHeight]}]
    set y [expr {$y - ($y + [m4_pin_offset $master $m4] - $origin) % $pitch}]
    $sram setOrient R0
    $sram setLocation [expr {[$core xMax] - [$master getWidth]}] $y
    $sram setPlacementStatus LOCKED

    # Hard keep-out over the halo, which the tap step leaves without rows.
    # Global placement would otherwise spread cells into it.
    set box [$sram getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
    utl::info FLW 932 [format "%s placed R0 at %s, %d nm below the edge or the SRAM above" \
                           [$sram getName] [lmap value [$sram getLocation] {expr {$value / double($dbu)}}] \
                           [expr {$top - [$box yMax]}]]
    set top $y
}
