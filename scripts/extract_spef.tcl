# ============================================================================
# extract_spef.tcl  SPEF of a routed database at one corner
# ============================================================================

read_db $::env(SPEF_ODB)

# The ASAP7 rules hold one model, which every corner takes
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(SPEF_RULES)

file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
puts "extract_spef: $::env(SPEF_FILE) from $::env(SPEF_ODB) at $::env(SPEF_CORNER)"
