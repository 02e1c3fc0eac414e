# ============================================================================
# place_repair.tcl  Setup repair after placement buffering
# ============================================================================

# The stock place stage only buffers. Setup is repaired here, before the
# detailed placer legalizes, so that the placed database shows the slack
# that the tree and routing start from.

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
