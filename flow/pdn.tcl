# ---------------------------------------------------------------------------
# pdn.tcl : power grid of one level
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source [file dirname [info script]]/$design.pdn.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
