foreach file [concat $::env(LIBS) [list $::env(DB) $::env(SDC) $::env(SPEF)]] {
  if {![file readable $file]} {
    puts "FAIL clock trees: missing input '$file'"
    exit 1
  }
}

# the routed level at one corner, clocks propagated, wires as extracted
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# the clock input of a tree cell: a buffer's or inverter's input, a clock gate's clock
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / 1000.0}
}

# cells and wire from the sink's pin up to the clock port
proc trace {iterm} {
  set levels 0
  set length 0.0
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set length [expr {$length + [wire_length $net]}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    incr levels
    lappend cells [[$inst getMaster] getName]
    set input [clock_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  list $levels $length $cells
}

proc kind {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "nlss_diffusion"} {
    return partition
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

# every rising-edge sink of each clock: its kind, levels, wire from the port and arrival midway between early
# and late; the mean is taken over registers alone, as the port budgets take it
set out [open $::env(OUT) w]
puts $out "clock\tsink\tkind\tlevels\twire_um\tearly_ps\tlate_ps\tarrival_ps"
set tree_cells [dict create]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set sums [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string map {\\ {}} [string range $name 0 $slash-1]]]
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    lassign [trace $iterm] levels length cells
    foreach cell $cells {
      dict set tree_cells $clock $cell 1
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set arrival [expr {($early + $late) / 2}]
    set sort [kind $inst]
    puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $name $sort $levels $length $early $late $arrival]
    dict lappend sums $sort $arrival
    dict lappend sums levels_$sort $levels
    dict lappend sums wire_$sort $length
  }
  foreach sort {register gate macro partition} {
    if {![dict exists $sums $sort]} continue
    set values [dict get $sums $sort]
    set count [llength $values]
    puts [format "%s %-9s %5d sinks, mean arrival %6.1f ps, %6.1f to %6.1f, levels %.2f, wire from the port %.1f um" \
      $clock $sort $count [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {double([tcl::mathop::+ {*}[dict get $sums levels_$sort]]) / $count}] \
      [expr {[tcl::mathop::+ {*}[dict get $sums wire_$sort]] / $count}]]
  }
}
close $out

# tree cells by master and the clock nets' wire
set masters [dict create]
set clock_wire 0.0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set clock_wire [expr {$clock_wire + [wire_length $net]}]
}
foreach inst [$block getInsts] {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq {} || [$output getSigType] ne "CLOCK"} continue
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts [format "tree cell %-28s %4d" $master $count]
}
puts [format "tree: %d cells, %d clock nets, %.1f um of clock wire" [tcl::mathop::+ {*}[dict values $masters]] \
  $clock_nets $clock_wire]
