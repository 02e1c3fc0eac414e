# ============================================================================
# pre_global_route.tcl  Global-route layer adjustments of the partition
# ============================================================================

# Set here rather than at the floorplan, so that the placer keeps the
# platform's adjustments and does not spread cells to make room for them.

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Bounded repair, where the level asks for it: a number of moves, and the
# share of endpoints that the repair works on (the later -repair_tns wins)
if {[info exists ::env(GRT_REPAIR_MAX_ITERATIONS)] && [info commands flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        lappend args -max_iterations $::env(GRT_REPAIR_MAX_ITERATIONS)
        if {[info exists ::env(GRT_REPAIR_TNS_END_PERCENT)]} {
            lappend args -repair_tns $::env(GRT_REPAIR_TNS_END_PERCENT)
        }
        flow_repair_timing_helper {*}$args
    }
}
