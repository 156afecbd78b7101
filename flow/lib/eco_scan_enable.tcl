source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl

# the shift constraints time scan_en from its port into every scan select and clock-gate test input, which
# the functional ones hold at 0. The layouts of release 1.0 were repaired on the functional ones alone, so
# the enable has no port buffer and reaches some scan flops ahead of their clock. Both levels run this stage
# with their own settings and shift constraints
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -min

# nets of the enable's tree: from the port through buffers and inverters
set tree {}
set work [list [[$block findBTerm scan_en] getNet]]
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend work [$output getNet]
    }
  }
}
puts "scan enable: [llength $tree] nets in its tree"

global_route -start_incremental
remove_fillers
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer BUFx4_ASAP7_75t_R
insert_buffer -net [$port_net getName] -buffer_cell $port_buffer -buffer_name scan_en_port_buffer \
  -net_name scan_en_port_net

# hold is repaired on the tree's nets alone; every other net and cell of the start stays as it is
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    lappend kept_cells [sta::db_inst_to_sta $inst]
  }
}
set tree_names [dict create scan_en_port_net 1]
foreach net $tree {
  dict set tree_names [$net getName] 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $tree_names [$net getName]]} {
    lappend kept_nets [sta::db_net_to_sta $net]
  }
}
set_dont_touch $kept_cells
set_dont_touch $kept_nets
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $dont_use
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend added $inst
  }
}
puts "scan enable: [llength $added] cells added"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# the nets of the new buffers are routed again
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "scan enable: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/scan_enable_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/scan_enable_drc.rpt -verbose 1
set markers [router_markers]
puts "scan enable: $markers markers"
if {$markers > 0} {
  utl::error FLW 27 "$markers router markers left after the enable's repair, see $::env(REPORTS)/scan_enable_drc.rpt"
}
source $::env(FLOW_DIR)/lib/save.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
