# ----------------------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to the M9 supply pins
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/floorplan/$design.odb
source flow/load.tcl

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Logic grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins $top_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Straps over the logic, crossing the SRAM supply pins on M4
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 carries only the risers to the mesh, so signals keep most of it
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0   -pitch 32.4 -offset 8.1

# Mesh, power only
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.0   -pitch 32.4 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.0   -pitch 32.4 -offset 8.1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

file mkdir build/pdn
write_db build/pdn/$design.odb
