# ============================================================================
# outline.tcl  L-shaped die derived from the partition sizes
# ============================================================================

# ----------------------------------------------------------------------------
# Partition sizes
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set ::floorplan [dict create banks {} reqresp {}]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        dtlb_bank    { dict lappend ::floorplan banks [$inst getName] }
        dtlb_reqresp { dict lappend ::floorplan reqresp [$inst getName] }
        default      { continue }
    }
    set size([$master getName]) [list \
        [ord::dbu_to_microns [$master getWidth]] \
        [ord::dbu_to_microns [$master getHeight]]]
}

if {[llength [dict get $::floorplan banks]] != 4 || [llength [dict get $::floorplan reqresp]] != 1} {
    error "outline: expected four dtlb_bank and one dtlb_reqresp instances"
}
lassign $size(dtlb_bank)    bank_width bank_height
lassign $size(dtlb_reqresp) reqresp_width reqresp_height

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Partitions sit on a 0.432 um grid in x (sites, M3 and M5 tracks) and on a
# 2.16 um grid in y where their pins are on horizontal layers (rows, M4).
# The west margin holds the request ports' buffers beside reqresp. The
# channel between reqresp and bank 2 (twice inner) carries the result ports
# up to the notch and the clock trunk up to the spine.
set margin   2.16
set west     4.32
set spine    12.0
set pair     4.32
set inner    4.32
set core_gap 1.08
set grid_x   0.432
set grid_y   2.16
set grid_row 0.54

# Results are rounded to the nanometre, so that no sum drifts off grid
proc snap_up {value grid} {
    return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc snap_down {value grid} {
    return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc um {value} {
    return [format %.3f $value]
}

# ----------------------------------------------------------------------------
# Height
# ----------------------------------------------------------------------------
# Banks 2 and 3 stand on the south margin, and the spine lies on top of
# them. H/2 is the top of the spine, rounded down so that the spine stays
# within its 12 um.
set spine_bottom [expr {$margin + $bank_height}]
set half_height  [snap_down [expr {$spine_bottom + $spine}] $grid_row]
set height       [um [expr {2 * $half_height}]]
set reqresp_y    [snap_down [expr {$spine_bottom - $reqresp_height}] $grid_y]

# ----------------------------------------------------------------------------
# Width
# ----------------------------------------------------------------------------
set pair_step    [snap_up [expr {$bank_width + $pair}] $grid_x]
set west_need    [expr {$west + max($reqresp_width, $pair_step + $bank_width) + $inner}]
set east_need    [expr {$inner + $pair_step + $bank_width + $margin}]
set half_width   [snap_up [expr {max($west_need, $east_need)}] $grid_x]
set width        [um [expr {2 * $half_width}]]

# ----------------------------------------------------------------------------
# Partition origins (lower left of the placed outline)
# ----------------------------------------------------------------------------
# reqresp keeps its north-east corner at the inner corner, so the channel to
# bank 2 stays twice inner wide. Where the bank pair is wider than reqresp,
# the west margin takes the difference.
set reqresp_x [snap_down [expr {$half_width - $inner - $reqresp_width}] $grid_x]
lassign [lsort -dictionary [dict get $::floorplan banks]] bank0 bank1 bank2 bank3
dict set ::floorplan place [list \
    $bank0 [list $west                                           $half_height MX] \
    $bank1 [list [um [expr {$west + $pair_step}]]                $half_height MX] \
    $bank2 [list [um [expr {$half_width + $inner}]]              $margin      R0] \
    $bank3 [list [um [expr {$half_width + $inner + $pair_step}]] $margin      R0] \
    [dict get $::floorplan reqresp] [list $reqresp_x $reqresp_y R0]]
dict set ::floorplan width       $width
dict set ::floorplan height      $height
dict set ::floorplan half_width  $half_width
dict set ::floorplan half_height $half_height
dict set ::floorplan spine_bottom $spine_bottom

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set channels [dict create \
    spine          [expr {$half_height - $spine_bottom}] \
    bank_pair      [expr {$pair_step - $bank_width}] \
    reqresp_bank2  [expr {$half_width + $inner - $reqresp_x - $reqresp_width}] \
    reqresp_spine  [expr {$spine_bottom - $reqresp_y - $reqresp_height}]]
dict for {name value} $channels {
    puts [format "outline: channel %-14s %7.3f um" $name $value]
    if {$value > 12.0 + 1e-6} {
        error "outline: channel $name is [format %.3f $value] um, above 12 um"
    }
}
puts [format "outline: bank %.3f x %.3f, reqresp %.3f x %.3f, die %.3f x %.3f, notch above (%.3f, %.3f)" \
    $bank_width $bank_height $reqresp_width $reqresp_height $width $height $half_width $half_height]

# ----------------------------------------------------------------------------
# Die and core polygons
# ----------------------------------------------------------------------------
# initialize_floorplan takes a rectilinear die as a list of vertices, and
# cuts the rows to the core polygon, so the notch carries no rows.
set ::env(DIE_AREA) [list \
    0            0 \
    $width       0 \
    $width       $half_height \
    $half_width  $half_height \
    $half_width  $height \
    0            $height]
set ::env(CORE_AREA) [list \
    $core_gap                             $core_gap \
    [um [expr {$width - $core_gap}]]      $core_gap \
    [um [expr {$width - $core_gap}]]      [um [expr {$half_height - $core_gap}]] \
    [um [expr {$half_width - $core_gap}]] [um [expr {$half_height - $core_gap}]] \
    [um [expr {$half_width - $core_gap}]] [um [expr {$height - $core_gap}]] \
    $core_gap                             [um [expr {$height - $core_gap}]]]
