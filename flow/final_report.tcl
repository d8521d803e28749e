# ============================================================================
# final_report.tcl : layer resistance for the final drop analysis
# ============================================================================

# The platform gives the mesh layers no resistance, which stops the drop
# analysis (PSM-0021), so they take the extraction rules' values here
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
