source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl

# release 1.1 placed its new clock gate among its registers, at the mean place of their signal nets, far from
# the tree leaf that clocks it; the leaf's long wire made the new registers late and slowed the other gates on
# that leaf. The gate now stands beside its leaf's buffer at the size of its neighbours, its registers beside
# it, and only their nets are routed again. Every other cell stays where it is
set block [ord::get_db_block]
set ::moved {}
set ::touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] 1
  }
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
remove_fillers
foreach name $::env(ECO_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 28 "gate placement: no cell $name"
  }
  set leaf [[$gate findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 29 "gate placement: the clock of $name has no driver"
  }
  set size [[ord::get_db] findMaster $::env(ECO_GATE_MASTER)]
  if {$size eq "NULL"} {
    utl::error FLW 30 "gate placement: no cell $::env(ECO_GATE_MASTER)"
  }
  puts "gate placement: $name ([[$gate getMaster] getName]) from [$gate getLocation] to the leaf buffer\
    [[$driver getInst] getName] at [[$driver getInst] getLocation], as $::env(ECO_GATE_MASTER)"
  $gate swapMaster $size
  lassign [[$driver getInst] getLocation] x y
  $gate setLocation $x $y
  lappend ::moved $gate
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set register [$iterm getInst]
    if {$register eq $gate} continue
    $register setLocation $x $y
    lappend ::moved $register
  }
}
foreach inst $::moved {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "gate placement: [llength $::moved] cells placed again"

# every other cell is held while the moved ones go to the nearest free sites
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $::moved {
  puts "gate placement: [$inst getName] at [$inst getLocation]"
}
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

foreach name [dict keys $::touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "gate placement: [dict size $::touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/gate_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/gate_drc.rpt -verbose 1
set markers [router_markers]
puts "gate placement: $markers markers"
if {$markers > 0} {
  utl::error FLW 31 "$markers router markers left after the gate's placement, see $::env(REPORTS)/gate_drc.rpt"
}

# the registers' signal and scan nets are longer now: slew, setup and hold are repaired on the extracted wires
# by new buffers on those nets alone, with every cell of the stage's start and every other net kept
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
remove_fillers
set kept_cells {}
foreach inst [$block getInsts] {
  lappend kept_cells [sta::db_inst_to_sta $inst]
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $::touched [$net getName]]} {
    lappend kept_nets [sta::db_net_to_sta $net]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_touch $kept_cells
set_dont_touch $kept_nets
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 25 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $dont_use
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend added $inst
  }
}
puts "gate placement: repair added [llength $added] cells"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set repaired [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $repaired [$net getName]]} continue
    dict set repaired [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "gate placement: [dict size $repaired] nets routed again after the repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/gate_repair_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/gate_repair_drc.rpt -verbose 1
set markers [router_markers]
puts "gate placement: $markers markers after the repair"
if {$markers > 0} {
  utl::error FLW 32 "$markers router markers left after the gate's repair, see $::env(REPORTS)/gate_repair_drc.rpt"
}
source $::env(FLOW_DIR)/lib/save.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
