# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid
# the SRAM supply pins run upright on Metal4, so horizontal Metal5 straps pick them up and reach TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
