# ============================================================================
# dtlb_top.sdc  Top-level constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 1067 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode holds scan_en low. The flow sets SCAN_EN_FREE so that
# placement and hold repair also see the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The bridge's request and acknowledge pass two-flop synchronizers, and its
# held command and response data are sampled only once the handshake has
# passed them, at least two destination cycles after launch. One core
# period bounds every crossing in both directions, so held data settles
# before the handshake that qualifies it. Hold is not checked because the
# destination never samples the data while it changes.
set_max_delay -ignore_clock_latency 1067 -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 1067 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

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
set_load 5  [get_ports resp_*]

set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# Request ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 587 [get_ports {req_valid* req_va* req_asid* req_vmid* req_user*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {req_valid* req_va* req_asid* req_vmid* req_user*}]
set_output_delay {*}$core_outside -max 587 [get_ports req_ready*]
set_output_delay {*}$core_outside -min 0   [get_ports req_ready*]

# ----------------------------------------------------------------------------
# Response ports
# ----------------------------------------------------------------------------
set_output_delay {*}$core_outside -max 373 [get_ports resp_*]
set_output_delay {*}$core_outside -min 0   [get_ports resp_*]

# ----------------------------------------------------------------------------
# L2 TLB miss and refill ports
# ----------------------------------------------------------------------------
set_output_delay {*}$core_outside -max 533 [get_ports {miss_valid miss_vpn* miss_asid* miss_vmid*}]
set_output_delay {*}$core_outside -min 0   [get_ports {miss_valid miss_vpn* miss_asid* miss_vmid*}]
set_input_delay  {*}$core_outside -max 533 [get_ports miss_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports miss_ready]

set_input_delay  {*}$core_outside -max 480 [get_ports {refill_valid refill_vpn* refill_asid* refill_vmid* refill_size* refill_ppn* refill_attr*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {refill_valid refill_vpn* refill_asid* refill_vmid* refill_size* refill_ppn* refill_attr*}]
set_output_delay {*}$core_outside -max 480 [get_ports refill_ready]
set_output_delay {*}$core_outside -min 0   [get_ports refill_ready]

# ----------------------------------------------------------------------------
# AHB-Lite ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$fabric_outside -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------
# Each reset enters its own two-flop synchronizer and is timed there like a
# synchronous input of its clock.
set_input_delay  {*}$core_outside   -max 500 [get_ports core_rst_n]
set_input_delay  {*}$core_outside   -min 0   [get_ports core_rst_n]
set_input_delay  {*}$fabric_outside -max 500 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_outside -min 0   [get_ports fabric_rst_n]

# Top chain 1 runs on fabric_clk and every other chain on core_clk.
set core_scan_in    [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set fabric_scan_in  [get_ports {scan_in[1]}]
set fabric_scan_out [get_ports {scan_out[1]}]

# scan_en switches only in shift mode, which sign-off times at its 10 ns
# period. The flow leaves it free and times it at the functional period,
# where its net to every scan flop took most of the repair after the tree
# (bank 3's scan_en pin at -100 ps). There its budget starts earlier by the
# difference of the two periods.
set scan_en_max 500
if {[info exists ::env(SCAN_EN_FREE)]} {
    set scan_en_max [expr {$scan_en_max - (10000 - 1067)}]
}
set_input_delay  {*}$core_outside   -max $scan_en_max [get_ports scan_en]
set_input_delay  {*}$core_outside   -min 0   [get_ports scan_en]
set_input_delay  {*}$core_outside   -max 500 $core_scan_in
set_input_delay  {*}$core_outside   -min 0   $core_scan_in
set_output_delay {*}$core_outside   -max 500 $core_scan_out
set_output_delay {*}$core_outside   -min 0   $core_scan_out
set_input_delay  {*}$fabric_outside -max 500 $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0   $fabric_scan_in
set_output_delay {*}$fabric_outside -max 500 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0   $fabric_scan_out
