source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl
read_spef $::env(SPEF)

# cells on paths with setup slack go to the next higher threshold of the same footprint, SLVT to LVT and then
# LVT to RVT, one cell at a time with the timing updated after each. A swap stands where every path through
# the cell keeps the aim at both corners in both modes and the cell's outputs keep their slew in hand; a
# register's swap also keeps the hold of its inputs, or 20 ps of it. Clock gates and the cells of the clock
# nets stay as built, and so do the cells on paths from or to a port, whose budgets the level above and flat
# timing read.
set aim $::env(SETUP_AIM)
set hold_keep 20.0
set slew_limit [expr {0.9 * 250.0}]
set block [ord::get_db_block]
set db [ord::get_db]

proc higher {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc worst_setup {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# a register's pins with setup and hold checks: its inputs but the clock
proc data_pins {inst} {
  set pins {}
  if {![[$inst getMaster] isSequential]} {
    return $pins
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set held [dict create]
# the clock nets from each clock's source and the trees of the ports that the functional constraints hold
# constant, such as scan_en, through every cell up to the registers
set nets {}
if {[info exists shift_ports]} {
  foreach port $shift_ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend nets [$bterm getNet]
    } else {
      lappend nets [[$block findITerm [get_full_name $source]] getNet]
    }
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $held [$inst getName]] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    dict set held [$inst getName] tree
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict set held [$inst getName] "clock gate"
  }
}
# the walks give the timer's cells, named without the database's escapes
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  if {[get_full_name $cell] eq ""} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $held $name]} {
    dict set held $name port
  }
}
set held_counts [dict create]
dict for {name why} $held {
  dict incr held_counts $why
}
puts "threshold: cells held [dict get $held_counts]"

proc worst_by_scene {delay} {
  set figures {}
  foreach scene [get_scenes] {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes [get_name $scene] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend figures [get_name $scene] [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
  }
  return $figures
}
set hold_start [worst_by_scene min]
puts "threshold: worst hold by scene before $hold_start"
puts "threshold: worst setup by scene before [worst_by_scene max]"

set swapped [open $::env(STAGE_OUT).swaps.txt w]
foreach step {SL L} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$step $master] || [dict exists $held [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set pins [output_pins $inst]
    if {![llength $pins]} continue
    set inputs [data_pins $inst]
    lappend candidates [list [expr {min([worst_setup $pins], [worst_setup $inputs])}] $inst $pins $inputs]
  }
  set kept 0
  set done 0
  set reasons [dict create]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate before inst pins inputs
    if {[worst_setup $pins] < $aim || [worst_setup $inputs] < $aim} {
      incr kept
      dict incr reasons "[expr {[llength $inputs] ? "register" : "cell"}] setup before"
      continue
    }
    set hold_before [worst_hold $inputs]
    set master [[$inst getMaster] getName]
    set target [higher $master]
    set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
    if {![llength $lib_cell]} {
      incr kept
      continue
    }
    replace_cell [$inst getName] [get_name $lib_cell]
    set hold_after [worst_hold $inputs]
    if {[worst_setup $pins] < $aim || [worst_setup $inputs] < $aim || [worst_slew $pins] > $slew_limit ||
        ($hold_after < $hold_before - 0.5 && $hold_after < $hold_keep)} {
      replace_cell [$inst getName] $master
      incr kept
      dict incr reasons "[expr {[llength $inputs] ? "register" : "cell"}] [expr {$hold_after < $hold_before - 0.5 && $hold_after < $hold_keep ? "hold" : "setup or slew"}] after"
      continue
    }
    puts $swapped "[$inst getName] $master $target"
    incr done
  }
  puts "threshold: [llength $candidates] cells at $step, $done moved up, $kept kept: $reasons"
}
close $swapped

set hold_end [worst_by_scene min]
puts "threshold: worst hold by scene after $hold_end"
puts "threshold: worst setup by scene after [worst_by_scene max]"
report_check_types -max_slew -max_capacitance -violators
foreach {scene before} $hold_start {scene_after after} $hold_end {
  if {$after < $before - 1.0} {
    utl::error FLW 30 "worst hold at $scene fell from $before to $after ps with the swaps"
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts [expr {[[$inst getMaster] isSequential] ? "register $vt" : $vt}]
  }
}
puts "threshold: cells by threshold $counts"
source $::env(FLOW_DIR)/lib/save.tcl
