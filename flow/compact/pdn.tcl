# =============================================================================
# pdn.tcl : compact supply grid from M1 rails to the M8 and M9 pins
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# About the released current flows in 80 % of the area, so the straps stand
# at 8.64 um instead of 10.80 um (four macro grid steps). The drop along the
# way down from M9 falls with the square of the pitch, and the narrower die
# holds 19 M9 and 13 M8 pin straps a supply.
set pitch 8.64
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.600 -pitch $pitch -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.480 -pitch $pitch -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.640 -pitch $pitch -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch $pitch -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch $pitch -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's own via arrays break the cut spacing of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The fakeram supply pins are M4 stripes across the whole macro. M5 straps over
# each macro pick them up and meet the core M6 straps above. The core straps
# run up to the macro edge, past the rows' halo, so that the last rail before
# a macro still gets its vias.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE -halo 0.1

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.600 -pitch 4.32 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
