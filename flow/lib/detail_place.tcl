source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set scene_libraries [list slow [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS)]]
source $::env(FLOW_DIR)/lib/timing.tcl

# a buffer at every port, then slew, load and fanout
buffer_ports
buffer_shift_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
if {[info exists setup_repair] && $setup_repair} {
  # the top's paths cross the strip before the tree is built, so its placed setup misses are mended here
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap
  detailed_placement
}
repair_hold_at place 0
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS)/place_paths.rpt

source $::env(FLOW_DIR)/lib/save.tcl
write_verilog $::env(STAGE_OUT).v
write_abstract_lef $::env(STAGE_OUT).lef
