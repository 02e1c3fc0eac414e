# ============================================================================
# post_resize.tcl  Setup repair and hard corner keep-outs
# ============================================================================

source $::env(FLOW_SCRIPTS)/place_repair.tcl

# The detailed placer that follows moves every cell out of the segments
source [file join [file dirname [info script]] keep_out_hard.tcl]
keep_out_harden
