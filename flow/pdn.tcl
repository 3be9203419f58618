# Minke-VXU power grid

source [file join [file dirname [info script]] lib.tcl]
open_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east-west, so M7 straps under the M9 straps carry the current between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 1.528
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the rule deck wants. pdngen's own arrays stand closer (V6 and V8 spacing).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The core M5 straps cross each macro, and this grid drops vias onto its M4 supply pins.
define_pdn_grid -name sram -macro -cells $macro_name -voltage_domains Core -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check every supply
# Cells are not placed yet, and they wait at the core origin, where the end strip now has no rows.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_stage 3_pdn
