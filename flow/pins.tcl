# ============================================================================
# pins.tcl : pin regions by interface on the L's outer edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set low_x  [expr {double([$die xMin]) / $dbu}]
set low_y  [expr {double([$die yMin]) / $dbu}]
set high_x [expr {double([$die xMax]) / $dbu}]
set high_y [expr {double([$die yMax]) / $dbu}]
set mid_x  [expr {($low_x + $high_x) / 2}]
set mid_y  [expr {($low_y + $high_y) / 2}]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Segments 0 and 1 share the south edge, 2 and 3 the west edge
set_io_pin_constraint -pin_names [get_ports seg0_*] -region bottom:$low_x-$mid_x
set_io_pin_constraint -pin_names [get_ports seg1_*] -region bottom:$mid_x-$high_x
set_io_pin_constraint -pin_names [get_ports seg2_*] -region left:$low_y-$mid_y
set_io_pin_constraint -pin_names [get_ports seg3_*] -region left:$mid_y-$high_y

# ----------------------------------------------------------------------------
# Test and core reset
# ----------------------------------------------------------------------------

set test_ports [get_ports {scan_clk scan_en test_mode scan_in* scan_out* rst_core_n}]
set_io_pin_constraint -pin_names $test_ports -region top:$low_x-$mid_x
