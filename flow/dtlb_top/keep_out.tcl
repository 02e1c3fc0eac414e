# ============================================================================
# keep_out.tcl  Placement keep-out at the inner corner
# ============================================================================

# Global placement leaves the inner corner empty. In run T3b the top logic
# filled the channel between reqresp and bank 2 and the spine at the inner
# corner (1,700 cells), where every bus to banks 2 and 3, the resp_ wires
# and the H-tree trunk must pass, and global routing overflowed there.
# The blockages are soft here, because the tap cells come later and the
# tapper ignores them. keep_out_hard.tcl turns them into hard row segments
# around the fixed cells after placement buffering and again after the
# H-tree. The top's blocks follow their pins without fences, because fences
# stopped global placement (GPL-0304, its region density came out
# negative).
set block [ord::get_db_block]

set half_width   [dict get $::floorplan half_width]
set half_height  [dict get $::floorplan half_height]
set spine_bottom [dict get $::floorplan spine_bottom]
lassign [dict get $::floorplan place [dict get $::floorplan reqresp]] reqresp_x reqresp_y

proc box_dbu {x1 y1 x2 y2} {
    return [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                 [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}

# ----------------------------------------------------------------------------
# Corner keep-out
# ----------------------------------------------------------------------------
# The spine within 30 um of the corner and the channel up to it. The strip
# between bank 1 and the notch stays open, because the output buffers of the
# resp_ pins of ports 0 to 3 stand there, and the nearest legal site outside
# it lies beyond the detailed placer's reach (DPL-0034 on 63 of them).
set corner_west [expr {$half_width - 30.0}]
set keep_outs [list \
    [box_dbu $corner_west $spine_bottom [expr {$half_width + 12.0}] $half_height] \
    [box_dbu [expr {$reqresp_x + [ord::dbu_to_microns [[[$block findInst [dict get $::floorplan reqresp]] getMaster] getWidth]]}] \
             $reqresp_y [expr {$half_width + 4.32}] $spine_bottom]]
foreach box $keep_outs {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    puts [format "keep_out: (%s)" [join [lmap value $box {format %.2f [ord::dbu_to_microns $value]}] " "]]
}
