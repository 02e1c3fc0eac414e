# ============================================================================
# pdn.tcl  Top power mesh on M8 and M9 with partition drops
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh and top rails
# ----------------------------------------------------------------------------
# M9 and M8 straps repeat every 8 um for each net, VSS 4 um from VDD, so
# that every 16 um pad of the 28 um bump grid spans two straps of its net.
# The top's rows reach the mesh over narrow M5 straps, and M6 and M7 carry
# only the via stacks between them.
# A stack as tall as the 1.6 um M8 strap draws M6 above the deck's 640 nm
# width limit (M6.W.2) and takes every M6 track under the strap, so each
# stack holds three rows of cuts.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6  -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6  -spacing 2.4   -pitch 8.0  -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition carries its grid up to M5 straps, which are its supply
# pins. The mesh drops onto them through via stacks wherever an M8 strap
# crosses a pin of its net, again with three rows of cuts.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {dtlb_bank dtlb_reqresp} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
