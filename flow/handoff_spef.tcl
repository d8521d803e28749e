# ============================================================================
# handoff_spef.tcl : parasitics of the final database
# ============================================================================

read_db $::env(HANDOFF_ODB)

# The database carries the kit's via resistances, which the RCX rules lack
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
