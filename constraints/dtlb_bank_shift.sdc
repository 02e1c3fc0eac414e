# ============================================================================
# dtlb_bank_shift.sdc  Bank partition constraints, scan shift mode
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

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_32x46]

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
# 4,000 ps outside, and the top's route takes 500 ps more. The route reaches
# bank 2, whose tap is the latest, only 4 ps after its mean clock at FF, so
# the minimum gives no credit for it. That is 30 ps below the functional
# minimum, which is what the flow's hold repair works to.
set_input_delay  {*}$outside -max 4500 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Lookup slots, maintenance operands and reset
# ----------------------------------------------------------------------------
# Between levels the cycle is split into 4,734 ps for the sender, 500 ps for
# the top's route and 4,734 ps for the receiver. Hold does not depend on the
# period, so the minimums are the functional ones.
set_input_delay  {*}$outside -max 5234 [get_ports {lookup_* maint_* core_rst_n}]
set_input_delay  {*}$outside -min 30   [get_ports {lookup_* maint_* core_rst_n}]

# ----------------------------------------------------------------------------
# Results and entry reads
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 5234 [get_ports {result_* entry_*}]
set_output_delay {*}$outside -min 0    [get_ports {result_* entry_*}]
