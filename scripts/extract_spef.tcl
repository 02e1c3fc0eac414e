# ============================================================================
# extract_spef.tcl  SPEF of a routed database at one corner
# ============================================================================
# openroad -no_init -exit scripts/extract_spef.tcl with SPEF_ODB, SPEF_CORNER,
# SPEF_RULES and SPEF_FILE set, one corner a session, as in the flow's final
# report. The ASAP7 rules hold one model, so every corner takes model 0.

read_db $::env(SPEF_ODB)

define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(SPEF_RULES)

file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
puts "extract_spef: $::env(SPEF_FILE) from $::env(SPEF_ODB) at $::env(SPEF_CORNER)"
