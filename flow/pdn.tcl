# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of rails, straps and SRAM macro grids
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_2_scan_swap

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# TopMetal1 straps are the block's pins; the chip feeds them on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $pdn_m5_width  -pitch $pdn_m5_pitch  -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $pdn_rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------
# The SRAMs' supplies run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo $pdn_macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_m5_width -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -error_file $build_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_VSS.rpt

save_checkpoint 2_3_pdn
