# ============================================================================
# pdn.tcl : rails, M5-M9 mesh and regfile grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The notch's obstructions on every layer cut the straps short of it
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.0 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 18.40 -pitch 40.0 -offset 10.00

# A second M8 strap 5 um north and a second M9 strap 10 um east of each one.
# With single straps, run so-1 read 7.01% of drop on VSS, because current
# spread poorly through M8 (power grid record).
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.0 -offset 10.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 18.40 -pitch 40.0 -offset 20.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock cut pitches break V6 spacing and the M8-M9 via arrays in the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Regfile grid
# ----------------------------------------------------------------------------

# Regfile supplies are M4 bars across the macro: M5 straps pick them up and
# join the core grid's M6
define_pdn_grid -name regfile -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid regfile -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
