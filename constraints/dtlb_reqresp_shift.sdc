# ============================================================================
# dtlb_reqresp_shift.sdc  Request/response partition constraints, scan shift
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Shift mode holds scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# scan_in and scan_out run straight to the top's scan ports, which keep
# 4,000 ps outside, and the top's route takes 500 ps more
set_input_delay  {*}$outside -max 4500 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 30   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Requests and responses
# ----------------------------------------------------------------------------
# Straight to the top's ports like the scan chains. The request minimum is
# the functional one, so that hold is padded at the request entries for both
# modes.
set_input_delay  {*}$outside -max 4500 [get_ports {req_valid* req_vpn* req_asid* req_vmid* req_user*}]
set_input_delay  {*}$outside -min -10  [get_ports {req_valid* req_vpn* req_asid* req_vmid* req_user*}]
set_output_delay {*}$outside -max 4500 [get_ports req_ready*]
set_output_delay {*}$outside -min 0    [get_ports req_ready*]
set_output_delay {*}$outside -max 4500 [get_ports resp_*]
set_output_delay {*}$outside -min 0    [get_ports resp_*]

# ----------------------------------------------------------------------------
# Lookup slots and results
# ----------------------------------------------------------------------------
# Between levels the cycle is split into 4,734 ps for the sender, 500 ps for
# the top's route and 4,734 ps for the receiver. Hold does not depend on the
# period, so the minimums are the functional ones except for result_.
set_output_delay {*}$outside -max 5234 [get_ports lookup_*]
set_output_delay {*}$outside -min 0    [get_ports lookup_*]

# The nearest bank's results arrive 22 ps after this level's mean clock at
# FF, so only 10 ps of the route is credited, 20 ps less than in func.
set_input_delay  {*}$outside -max 5234 [get_ports result_*]
set_input_delay  {*}$outside -min 10   [get_ports result_*]

# ----------------------------------------------------------------------------
# Misses, refills, reservations and reset
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 5234 [get_ports {miss_valid* miss_vpn* miss_asid* miss_vmid* reserve_ack* reserve_dropped*}]
set_output_delay {*}$outside -min 0    [get_ports {miss_valid* miss_vpn* miss_asid* miss_vmid* reserve_ack* reserve_dropped*}]
set_input_delay  {*}$outside -max 5234 [get_ports {miss_credit* refill_* reserve_valid* reserve_op* reserve_bank* core_rst_n}]
set_input_delay  {*}$outside -min 30   [get_ports {miss_credit* reserve_valid* reserve_op* reserve_bank* core_rst_n}]
set_input_delay  {*}$outside -min 20   [get_ports refill_*]
