# ----------------------------------------------------------------------
# pdn.tcl                     Top level power grid
# ----------------------------------------------------------------------
source flow/common/load.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails and the M5 and M6 straps serve the spine's own cells and stop at
# the partitions' halos. M7, M8 and M9 run over the whole die, and M9
# carries the supply pins for the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default cut pitches put V6 and V8 cuts closer than the deck allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Each slice brings its supplies as M6 straps, which the M7 straps cross
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUTPUT)
