# ============================================================================
# post_floorplan.tcl  Notch keep-out and partition placement
# ============================================================================

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
# The die is a rectilinear polygon and has no rows in the notch, but the
# global router grids the whole bounding box and takes the notch as free.
# An obstruction on every routing layer closes it.
set block  [ord::get_db_block]
set corner [list \
    [ord::microns_to_dbu [dict get $::floorplan half_width]] \
    [ord::microns_to_dbu [dict get $::floorplan half_height]] \
    [ord::microns_to_dbu [dict get $::floorplan width]] \
    [ord::microns_to_dbu [dict get $::floorplan height]]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$corner
    }
}

source [file join [file dirname [info script]] partitions.tcl]
source [file join [file dirname [info script]] keep_out.tcl]
source [file join [file dirname [info script]] partition_obstructions.tcl]
