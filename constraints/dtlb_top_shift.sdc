# ============================================================================
# dtlb_top_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode holds scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# No chain mixes the two clocks, so shift moves no data between them. The
# bridge's crossings keep the bound of one shift period, and no hold check,
# because in shift they end only on functional inputs that scan_en
# deselects.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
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

set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Top chain 1 runs on fabric_clk and every other chain on core_clk.
set core_scan_in    [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set fabric_scan_in  [get_ports {scan_in[1]}]
set fabric_scan_out [get_ports {scan_out[1]}]

set_input_delay  {*}$core_outside   -max 4000 [get_ports scan_en]
set_input_delay  {*}$core_outside   -min 0    [get_ports scan_en]
set_input_delay  {*}$core_outside   -max 4000 $core_scan_in
set_input_delay  {*}$core_outside   -min 0    $core_scan_in
set_output_delay {*}$core_outside   -max 4000 $core_scan_out
set_output_delay {*}$core_outside   -min 0    $core_scan_out
set_input_delay  {*}$fabric_outside -max 4000 $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_scan_in
set_output_delay {*}$fabric_outside -max 4000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0    $fabric_scan_out

# ----------------------------------------------------------------------------
# Functional ports on core_clk
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {core_rst_n req_valid* req_va* req_asid* req_vmid* req_user* miss_ready refill_valid refill_vpn* refill_asid* refill_vmid* refill_size* refill_ppn* refill_attr*}]
set core_outputs [get_ports {req_ready* resp_* miss_valid miss_vpn* miss_asid* miss_vmid* refill_ready}]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Functional ports on fabric_clk
# ----------------------------------------------------------------------------
set fabric_inputs  [get_ports {fabric_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set_input_delay  {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs
