source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl

set block [ord::get_db_block]
set ::eco_touched [dict create]
set ::eco_new {}
set ::eco_registers {}
set ::eco_removed 0

# cells of the start, which keep their places
set ::eco_start [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_start [$inst getName] 1
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 20 "ECO: no net $name"
  }
  return $net
}

proc eco_instance {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 21 "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    utl::error FLW 22 "ECO: $name exists already"
  }
  dict for {pin name} $pins {
    set net [eco_find_net $name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_new $inst
  return $inst
}

# the edits: nets, cone cells, added registers and gates, rewired next-state pins and removed gates
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  eco_instance $name $master $pins
}

proc eco_register {name master pins} {
  lappend ::eco_registers [eco_instance $name $master $pins]
}

proc eco_rewire {name pin net} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_find_net $net]
  $iterm connect $net
  eco_touch $net
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

global_route -start_incremental
remove_fillers
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $::eco_new] cells added, [llength $::eco_registers] of them registers or gates, $::eco_removed removed"

# nets left without pins go with their wires
set emptied 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco_touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets left without pins removed"

proc lock_start {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# each new cell starts at the mean place of the placed cells that share its signal nets, leaves first, then
# the detailed placement moves it to free sites while every cell of the start stays locked
proc signal_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lappend places [$neighbour getLocation]
    }
  }
  return $places
}
foreach inst $::eco_new {
  set places [signal_neighbours $inst]
  if {[llength $places] == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] isPlaced]} { lappend places [[$other getInst] getLocation] }
      }
    }
  }
  if {[llength $places] == 0} {
    utl::error FLW 23 "ECO: [$inst getName] shares no net with a placed cell"
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
}

# a new clock gate goes to the middle of the registers that it clocks, to keep its clock's slew low
foreach inst $::eco_new {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set places {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { lappend places [[$iterm getInst] getLocation] }
  }
  if {[llength $places] == 0} continue
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

set locked [lock_start]
detailed_placement
unlock $locked
check_placement -verbose

# each added register joins the chain of the nearest scan flop of its own clock, on its own clock net where
# one is near, behind that flop; the scan description is traced from the netlist again afterwards
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_in* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return "NULL"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set stitched 0
foreach flop $::eco_registers {
  if {![string match $scan_flop_prefix* [[$flop getMaster] getName]]} continue
  set clock_net [[$flop findITerm CLK] getNet]
  set root [clock_root $clock_net]
  set candidates {}
  foreach other [$block getInsts] {
    if {[lsearch -exact $::eco_registers $other] >= 0} continue
    if {![string match $scan_flop_prefix* [[$other getMaster] getName]]} continue
    set other_clock [[$other findITerm CLK] getNet]
    if {[clock_root $other_clock] ne $root} continue
    if {[scan_successor $other] eq "NULL"} continue
    lappend candidates [list [expr {$other_clock eq $clock_net ? 0 : 1}] [distance $flop $other] $other]
  }
  set best [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0]
  if {$best eq ""} {
    utl::error FLW 24 "ECO: no scan flop of clock $root for [$flop getName]"
  }
  set previous [lindex $best 2]
  set successor [scan_successor $previous]
  set chain_net [[$previous findITerm QN] getNet]
  set output_net [[$flop findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output_net
  }
  $successor disconnect
  $successor connect $output_net
  [$flop findITerm SI] connect $chain_net
  set enable [[$previous findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  foreach net [list $chain_net $output_net $enable] {
    eco_touch $net
  }
  puts "eco: [$flop getName] joins the chain behind [$previous getName], [format %.1f [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]] um away"
  incr stitched
}
puts "eco: $stitched registers stitched into the scan chains"

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# only the nets whose pins changed are routed again
foreach name [dict keys $::eco_touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $::eco_touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
set markers [router_markers]
puts "eco: $markers markers"
if {$markers > 0} {
  utl::error FLW 25 "$markers router markers left after the ECO, see $::env(REPORTS)/eco_drc.rpt"
}

# setup, slew and hold repaired on the extracted wires, by the new cells alone: every cell of the start is
# kept as it is, and the new ones move to free sites only. The new cones get setup slack in hand, since
# sign-off's extraction and flat timing read them a few picoseconds worse than this stage
set eco_setup_margin 25
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
remove_fillers

# the repair may size and buffer only what the change touched
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $::eco_start [$inst getName]]} {
    lappend start_cells [sta::db_inst_to_sta $inst]
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $::eco_touched [$net getName]]} {
    lappend start_nets [sta::db_net_to_sta $net]
  }
}
set_dont_touch $start_cells
set_dont_touch $start_nets
set before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $dont_use
unset_dont_touch $start_cells
unset_dont_touch $start_nets
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
set locked [lock_start]
detailed_placement
unlock $locked
check_placement -verbose
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_repair_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco_repair_drc.rpt -verbose 1
set markers [router_markers]
puts "eco: $markers markers after the repair"
if {$markers > 0} {
  utl::error FLW 26 "$markers router markers left after the ECO's repair, see $::env(REPORTS)/eco_repair_drc.rpt"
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
