# hold buffer trees taken out of a routed level where no corner or mode needs them. The candidates come from
# the hold stages check on the same database, whose estimate takes every tree out at once; the trees go, their
# nets are routed again, and the paths through each removed tree are timed on extracted wires at three corners
# in both modes. A tree whose paths fall under the aim is named in STAGE_OUT.refused and the stage fails, so
# that make runs it again with that tree kept.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/modes.tcl
set ::clock_tree_built 1
set scene_libraries [concat {*}[lmap corner $corners { list $corner $::env([string toupper $corner]_LIBS) }]]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port budgets take their reference from the clock arrivals, so the wires come before the constraints and
# again once the shift scenes exist
read_spef $::env(SPEF)
read_constraints
read_spef $::env(SPEF)
set scenes [lmap scene [get_scenes] { get_name $scene }]
if {[llength $scenes] != 6} {
  utl::error FLW 20 "scenes '$scenes', expected three corners in func and shift"
}

# the aim of a tree's paths: the level's, a higher one for a tree at a port, since flat timing counts an input
# port from the mean arrival over both levels' registers and the level above reads the port's wires, and one for
# the paths between clk and reg_clk, which sign-off reads up to 9 ps worse than this session (clk's tree later,
# reg_clk's earlier)
set aim $::env(HOLD_AIM)
set port_aim $::env(PORT_HOLD_AIM)
set crossing_aim $::env(CROSSING_HOLD_AIM)
proc class_aim {class} {
  if {[string match "*port" $class]} {
    return $::port_aim
  }
  if {$class eq "between clk and reg_clk"} {
    return $::crossing_aim
  }
  return $::aim
}
set estimate_guard $::env(ESTIMATE_GUARD)
set kept [dict create]
if {[file exists $::env(KEEP)]} {
  foreach name [split [string trim [read [open $::env(KEEP)]]] "\n"] {
    if {$name ne ""} {
      dict set kept $name 1
    }
  }
}

# candidate trees: every member not needed by the estimate, and the tree's worst slack without it over the
# aim by the guard at every scene
set channel [open $::env(CANDIDATES)]
set header [split [gets $channel] ,]
set columns [dict create]
foreach name $header {
  dict set columns $name [llength [dict keys $columns]]
}
foreach column {buffer tree class worst_without verdict} {
  if {![dict exists $columns $column]} {
    utl::error FLW 21 "$::env(CANDIDATES) has no column $column"
  }
}
set trees [dict create]
set tree_class [dict create]
set refused_by_estimate [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    utl::error FLW 22 "unparsed line '$line' in $::env(CANDIDATES)"
  }
  foreach column {buffer tree class worst_without verdict} {
    set $column [lindex $fields [dict get $columns $column]]
  }
  dict lappend trees $tree $buffer
  dict set tree_class $tree $class
  set need [class_aim $class]
  if {$verdict ne "not needed" || ![string is double -strict $worst_without] || $worst_without < $need + $estimate_guard} {
    dict set refused_by_estimate $tree 1
  }
}
close $channel

set block [ord::get_db_block]
set removed_trees {}
set members {}
dict for {tree buffers} $trees {
  if {[dict exists $refused_by_estimate $tree] || [dict exists $kept $tree]} continue
  lappend removed_trees $tree
  lappend members {*}$buffers
}
puts "hold: [dict size $trees] trees, [dict size $refused_by_estimate] needed by the estimate, [dict size $kept] kept after\
  an earlier try, [llength $removed_trees] to go with [llength $members] buffers"
if {![llength $members]} {
  utl::error FLW 23 "no hold buffer tree to remove"
}

# the pins each tree drives, and its driver's net, which the removal leaves in place
set tree_pins [dict create]
set tree_ports [dict create]
set driver_terms {}
foreach tree $removed_trees {
  set pins {}
  set ports {}
  foreach name [dict get $trees $tree] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 24 "hold buffer $name is not in $::env(STAGE_IN)"
    }
    set net [[$inst findITerm Y] getNet]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [lsearch -exact [dict get $trees $tree] [[$sink getInst] getName]] < 0} {
        lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
  }
  dict set tree_pins $tree $pins
  dict set tree_ports $tree $ports
}

# a tree's paths at every scene, up to a few a pin, and the worst of them against its aim: the class's, or the
# crossing's where the path starts at one clock and ends at the other
proc tree_worst {tree need} {
  set paths {}
  if {[llength [dict get $::tree_pins $tree]]} {
    lappend paths {*}[find_timing_paths -through [get_pins [dict get $::tree_pins $tree]] -path_delay min \
      -scenes $::scenes -group_path_count 200 -endpoint_path_count 4]
  }
  if {[llength [dict get $::tree_ports $tree]]} {
    lappend paths {*}[find_timing_paths -to [get_ports [dict get $::tree_ports $tree]] -path_delay min \
      -scenes $::scenes -group_path_count 200 -endpoint_path_count 4]
  }
  set worst ""
  set short ""
  foreach path $paths {
    set slack [get_property $path slack]
    set aim $need
    set start [get_property $path startpoint_clock]
    set end [get_property $path endpoint_clock]
    if {$start ne "" && $end ne "" && [get_name $start] ne [get_name $end]} {
      set aim [expr {max($need, $::crossing_aim)}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$short eq "" || $slack - $aim < $short} {
      set short [expr {$slack - $aim}]
    }
  }
  return [list $worst $short]
}

# each routed net's wire before the change, to count the nets that the router gives other wires
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}
set wires_before [wire_signatures]

global_route -start_incremental
remove_fillers
set before [llength [$block getInsts]]
remove_buffers [lmap name $members { $block findInst $name }]
set gone [expr {$before - [llength [$block getInsts]]}]
if {$gone != [llength $members]} {
  utl::error FLW 25 "removal took $gone cells, expected [llength $members]"
}
puts "hold: $gone hold buffers removed"

# every net at a removed tree's pins and ports is routed again
set changed [dict create]
dict for {tree pins} $tree_pins {
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
  }
}
dict for {tree ports} $tree_ports {
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set changed [$net getName] $net
  }
}
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold: [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_hold_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco_hold_drc.rpt -verbose 1
set markers [router_markers]
puts "hold: $markers markers"
if {$markers > 0} {
  utl::error FLW 26 "$markers router markers left after the removal, see $::env(REPORTS)/eco_hold_drc.rpt"
}
source $::env(FLOW_DIR)/lib/save.tcl
set wires_after [wire_signatures]
set rerouted 0
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature} {
    incr rerouted
  }
}
puts "hold: $rerouted nets with other wires than before, [dict size $changed] of them at the removed trees"

# each removed tree's paths on the new extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
set refused {}
set out [open $::env(STAGE_OUT).removed.txt w]
foreach tree $removed_trees {
  set class [dict get $tree_class $tree]
  set need [class_aim $class]
  lassign [tree_worst $tree $need] worst short
  puts $out [format "%s,%s,%s,%s" $tree $class [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
    [join [dict get $trees $tree] " "]]
  if {$worst eq "" || $short < 0} {
    lappend refused $tree
    puts [format "hold: tree %s (%s) holds %s ps after the removal, %s ps under its aim" $tree $class $worst \
      [expr {$short eq "" ? "-" : [format %.1f [expr {-$short}]]}]]
  }
}
close $out
proc worst_slack {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach scene $scenes {
  puts [format "hold: scene %-14s setup %7.1f hold %7.1f" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set channel [open $::env(STAGE_OUT).refused w]
puts -nonewline $channel [join $refused "\n"]
close $channel
if {[llength $refused]} {
  utl::error FLW 27 "[llength $refused] removed trees fall under their aim or have no timed path, named in $::env(STAGE_OUT).refused"
}
puts "hold: [llength $removed_trees] trees with $gone buffers removed, every path through them at its aim or more"
