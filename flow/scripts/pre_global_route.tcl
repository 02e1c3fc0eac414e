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

# Slew and capacitance repair in two passes
# The resizer times the nets of the buffers that it inserts by its own
# estimate, and they are routed globally only after it ends. The second
# pass times them from their global route and repairs what the first left.
if {[info commands flow_repair_design_helper] eq ""} {
    rename repair_design_helper flow_repair_design_helper
    proc repair_design_helper {} {
        flow_repair_design_helper
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts "Second repair pass on the global route of the first pass's nets"
        flow_repair_design_helper
    }
}
