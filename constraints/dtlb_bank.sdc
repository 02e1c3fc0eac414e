# ============================================================================
# dtlb_bank.sdc  Bank partition constraints, functional mode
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
# Lookup slots from reqresp
# ----------------------------------------------------------------------------
# Sender 200 ps and transport 400 ps to the far bank (bank 3). The min is
# the nearest bank's.
set_input_delay {*}$outside -max 600 [get_ports lookup_*]
set_input_delay {*}$outside -min 30  [get_ports lookup_*]

# ----------------------------------------------------------------------------
# Results to reqresp
# ----------------------------------------------------------------------------
# Transport 300 ps and the response crossbar's 585 ps in reqresp, which
# takes the results in the same cycle.
set_output_delay {*}$outside -max 885 [get_ports result_*]
set_output_delay {*}$outside -min 0   [get_ports result_*]

# ----------------------------------------------------------------------------
# Maintenance and entry read from and to the top
# ----------------------------------------------------------------------------
# Held operands from the top's maintenance flops, budgeted as lookup_
set_input_delay {*}$outside -max 600 [get_ports maint_*]
set_input_delay {*}$outside -min 30  [get_ports maint_*]

# Transport 400 ps and 485 ps to the top's capture flops
set_output_delay {*}$outside -max 885 [get_ports entry_*]
set_output_delay {*}$outside -min 0   [get_ports entry_*]

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
# core_rst_n comes from the top's reset synchronizer and is registered on
# arrival. The scan ports join the top's scan ports and the other levels'
# chains. Both take the budgets of the top's own buses, except that scan_in
# gets the longer transport from anywhere in the top logic to the far bank
# (doc/spec.rst section 10.2).
set_input_delay  {*}$outside -max 600 [get_ports {core_rst_n scan_en}]
set_input_delay  {*}$outside -max 700 [get_ports scan_in*]
set_input_delay  {*}$outside -min 30  [get_ports {core_rst_n scan_en}]
# The top's scan wiring reaches bank 2's scan_in 4 ps after the bank's mean
# register arrival at FF (run F2), so hold is padded here from 0 ps, as in
# shift mode
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 885 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
