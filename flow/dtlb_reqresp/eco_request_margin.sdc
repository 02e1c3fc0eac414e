# ============================================================================
# eco_request_margin.sdc  Constraints of reqresp's third ECO round
# ============================================================================
# The partition's functional constraints, with the request inputs repaired
# to 650 ps instead of the SDC's 630 ps. The same-page paths from req_ to
# S0 are the last to close, and the router's ECO moves slack by a few ps on
# nets that it was not given (run R7), so this round keeps 20 ps on them
# beyond its setup margin. Sign-off times the partition's own SDC.

source [file join [file dirname [file normalize [info script]]] .. .. constraints dtlb_reqresp.sdc]

set_input_delay {*}[at_mean_arrival core_clk] -max 650 [get_ports {req_valid* req_va* req_asid* req_vmid* req_user*}]
