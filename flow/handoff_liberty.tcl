# ============================================================================
# handoff_liberty.tcl : timing model of the block at one corner
# ============================================================================

source $::env(WEFT_ROOT)/flow/handoff_views.tcl

set corner $::env(HANDOFF_CORNER)
read_corner_views $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# The SDC's loads come after the nets' reduced models were made, so the
# parasitics are read once more
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name weft_rco_[string tolower $corner] -cell_name weft_rco \
  $::env(HANDOFF_LIBERTY)
