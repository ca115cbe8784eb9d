# ----------------------------------------------------------------------
# pdn.tcl                     Slice power grid
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails on M1 and M2, upright straps on M5 and level straps on M6. The M6
# straps become the block's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $strap_pitch -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $strap_pitch -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# The SRAM's supply pins are level M4 bars over its whole width. M5 straps
# cross them and take vias down onto every bar. The grid keeps no halo of
# its own, so that the core straps reach the rails at the row cut.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $strap_pitch -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(OUTPUT)
