source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl

# a quarter of each layer kept back, as the platform does, unless the level's setup gives its own shares
# (layer and share, in pairs); a global route that overflows stops the stage with its report, before any
# detailed routing
if {![info exists route_reserve]} {
  set route_reserve {* 0.25}
}
foreach {layer share} $route_reserve {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -congestion_report_file $::env(REPORTS)/route_congestion.rpt

# slew and load repair on the global routes, then route again where cells moved; timing waits for the
# extracted wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# a level may keep a share of the slew limit in hand (percent), and may name the ports that its
# constraints hold constant, such as a scan enable, with their values: the timer gives the nets behind
# such a port no slew, so the repair lifts the constant while it runs
if {![info exists slew_margin]} {
  set slew_margin 0
}
if {![info exists repair_case]} {
  set repair_case {}
}
dict for {port value} $repair_case {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin
dict for {port value} $repair_case {
  set_case_analysis $value [get_ports $port]
}
detailed_placement

# rows filled before the detailed route, so that the wires keep clear of the decaps' own metal, with the
# largest cells first to keep the count of instances low
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
global_route -verbose -congestion_report_file $::env(REPORTS)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
set markers [router_markers]
puts "route: $markers markers"
if {$markers > 0} {
  utl::error FLW 5 "$markers router markers left, see $::env(REPORTS)/route_drc.rpt"
}

# hold is repaired on the extracted wires alone, where the clock trees have their true arrivals; the
# placement and global route estimates price the core tree 20 to 30 ps slower than extraction at the fast
# corner, against the register port's tree of delay cells, and hold repair on them padded many paths that met
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(FLOW_DIR)/lib/hold_classes.tcl
foreach corner {slow fast} {
  report_hold_classes $::env(REPORTS)/hold_routed_$corner.csv $corner $routed_hold_margin
}
global_route -start_incremental
remove_fillers

# delay cells, which the platform bars for their weak drive, give an input port's 30 ps in one cell where
# buffers took three or four
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $dont_use
detailed_placement
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/hold_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/hold_drc.rpt -verbose 1
set markers [router_markers]
puts "route: $markers markers after the hold repair"
if {$markers > 0} {
  utl::error FLW 8 "$markers router markers left after the hold repair, see $::env(REPORTS)/hold_drc.rpt"
}
source $::env(FLOW_DIR)/lib/save.tcl

# timing on the extracted wires, after saving, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
