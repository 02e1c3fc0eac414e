# ============================================================================
# dump_layout.tcl  Database outline, cells and pins as text
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   [open $::env(PICTURE_TXT) w]

# One line per shape (kind x0 y0 x1 y1, in um)
proc box_line {out kind box dbu} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Outline
box_line $out die [$block getDieArea] $dbu
foreach blockage [$block getBlockages] {
    box_line $out blockage [$blockage getBBox] $dbu
}

# Instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
        set kind filler
    } elseif {[string match "*SDF*" [$master getName]] || [string match "*DFF*" [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    box_line $out $kind [$inst getBBox] $dbu
}

# Pins
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            box_line $out pin $box $dbu
        }
    }
}
close $out
