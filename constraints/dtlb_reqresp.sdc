# ============================================================================
# dtlb_reqresp.sdc  Request/response partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1067 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The flow sets SCAN_EN_FREE, so that placement and hold repair also see
# the shift paths into SI and SE.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
}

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
# Requests from the load-store unit
# ----------------------------------------------------------------------------
# The maximum is the top's 587 ps plus the top's port buffer and wire in
# front of this pin, which flat timing measured at up to 57.4 ps (run F8).
# The 5.6 ps left over cover a rebuilt top. The path to a request entry
# holds only buffers, its write multiplexer and hold padding (doc/spec.rst
# section 10.2).
#
# The minimum is likewise the top's 0 ps with what the top adds on the way,
# as flat timing measured it: the earliest request reached this pin at
# -2.1 ps at FF (run F8), after the H-tree's derate and the top's port buffer
# and wire. The 7.9 ps left over cover a rebuilt top. Hold is padded here,
# at the request entries that capture the request, and not in the top. At
# -30 ps the padding took 287 ps at SS on the worst branch (run C9).
set_input_delay  {*}$outside -max 650 [get_ports {req_valid* req_vpn* req_asid* req_vmid* req_user*}]
set_input_delay  {*}$outside -min -10 [get_ports {req_valid* req_vpn* req_asid* req_vmid* req_user*}]
set_output_delay {*}$outside -max 587 [get_ports req_ready*]
set_output_delay {*}$outside -min 0   [get_ports req_ready*]

# ----------------------------------------------------------------------------
# Responses to the load-store unit
# ----------------------------------------------------------------------------
# The top's 373 ps, plus its route from these pins to its resp_ ports and
# their output buffers, which took the budget to 476.1 ps in run F3
set_output_delay {*}$outside -max 500 [get_ports resp_*]
set_output_delay {*}$outside -min 0   [get_ports resp_*]

# ----------------------------------------------------------------------------
# Lookup slots to the banks
# ----------------------------------------------------------------------------
# Transport 400 ps along the spine to the far bank (bank 3) and its 435 ps
# to the input flops
set_output_delay {*}$outside -max 835 [get_ports lookup_*]
set_output_delay {*}$outside -min 0   [get_ports lookup_*]

# ----------------------------------------------------------------------------
# Results from the banks
# ----------------------------------------------------------------------------
# Not registered here, because they feed the response crossbar in the same
# cycle. Sender 150 ps and transport 300 ps from the far bank. The min is the
# nearest bank's.
set_input_delay {*}$outside -max 450 [get_ports result_*]
set_input_delay {*}$outside -min 30  [get_ports result_*]

# ----------------------------------------------------------------------------
# Misses, refills and reservations from and to the top
# ----------------------------------------------------------------------------
# Flop to flop through the top's maintenance and L2 interface logic.
set_output_delay {*}$outside -max 500 [get_ports {miss_valid* miss_vpn* miss_asid* miss_vmid*}]
set_output_delay {*}$outside -min 0   [get_ports {miss_valid* miss_vpn* miss_asid* miss_vmid*}]
set_input_delay  {*}$outside -max 500 [get_ports {miss_credit* refill_*}]
set_input_delay  {*}$outside -min 30  [get_ports miss_credit*]
# The refill bus flops are clocked on the top's local tree, whose earliest
# branch reached these pins 29.9 ps after this level's mean clock at FF
# (run F8), so hold is padded here from 20 ps
set_input_delay  {*}$outside -min 20  [get_ports refill_*]
# The reservations come from the top's maintenance registers, clocked 36 ps
# after this level's, across the top (605.9 ps in run F3)
set_input_delay  {*}$outside -max 650 [get_ports {reserve_valid* reserve_op* reserve_bank*}]
set_input_delay  {*}$outside -min 30  [get_ports {reserve_valid* reserve_op* reserve_bank*}]
set_output_delay {*}$outside -max 500 [get_ports {reserve_ack* reserve_dropped*}]
set_output_delay {*}$outside -min 0   [get_ports {reserve_ack* reserve_dropped*}]

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
# core_rst_n comes from the top's reset synchronizer and is registered on
# arrival. The scan ports join the top's scan ports and the other levels'
# chains. scan_in comes from the top's own chains and ports, whose registers
# are clocked 36 ps after this level's (615.2 ps in run F3).
set_input_delay  {*}$outside -max 500 [get_ports {core_rst_n scan_en}]
set_input_delay  {*}$outside -min 30  [get_ports {core_rst_n scan_en}]
set_input_delay  {*}$outside -max 650 [get_ports scan_in*]
set_input_delay  {*}$outside -min 30  [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
