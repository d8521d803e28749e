# ============================================================================
# connect_supplies.tcl : tie new cells' supply pins to VDD and VSS
# ============================================================================

# Timing-driven placement and repair add buffers without supply connections,
# and the stock flow connects them only at the final report
global_connect
