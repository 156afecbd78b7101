source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/timing.tcl

# the level's own tree
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
source $::env(FLOW_DIR)/lib/scan_leaves.tcl
global_connect

# port budgets count from the mean clock arrival from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "clock: mean arrival %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
}
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup with the logic kept as synthesized; hold waits for the extracted wires of the route stage
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_hold_at clock 0
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_design_area
report_cts -out_file $::env(REPORTS)/clock_tree.rpt
foreach corner {slow fast} {
  puts [format "clock: mean arrival %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
  report_clock_latency -scenes $corner
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 -scenes slow > $::env(REPORTS)/clock_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 -scenes fast >> $::env(REPORTS)/clock_paths.rpt

source $::env(FLOW_DIR)/lib/save.tcl
