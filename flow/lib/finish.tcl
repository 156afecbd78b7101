source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl

global_connect
check_placement -verbose
check_supplies

# the database and DEF before extraction, which drops the router's patches
source $::env(FLOW_DIR)/lib/save.tcl
write_verilog $::env(STAGE_OUT).v
write_abstract_lef $::env(STAGE_OUT).lef

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_design_area
foreach corner {slow fast} {
  puts [format "clock: mean arrival %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
  report_clock_latency -scenes $corner
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 -scenes slow > $::env(REPORTS)/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 -scenes fast >> $::env(REPORTS)/final_paths.rpt
