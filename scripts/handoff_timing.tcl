set level $::env(LEVEL)
set corner $::env(CORNER)
# a release of a level may be named apart from its module
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $level}]
set name "handoff timing $label $::env(KIND) $::env(MODE) $corner"
set faults {}

# warnings while a hand-off file is read count as faults
proc read_checked {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set found [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if {$failed} {
    lappend found $message
  }
  foreach line $found {
    lappend ::faults "[lindex $command 0]: $line"
  }
  return [expr {!$failed}]
}

proc finish {detail} {
  if {[llength $::faults] > 0} {
    puts "FAIL $::name: [llength $::faults] faults, [lindex $::faults 0]"
    exit 1
  }
  puts "PASS $::name: $detail"
  exit 0
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

foreach library $::env(LIBS) {
  read_liberty $library
}

# the level's own view stands as the one instance of a wrapper with the netlist's ports
if {$::env(KIND) eq "view"} {
  if {![read_checked [list read_liberty $::env(VIEW)]]} {
    finish ""
  }
  set netlist [open $::env(NETLIST)]
  set text [read $netlist]
  close $netlist
  set header [string range $text 0 [string first "wire " $text]]
  set declarations [regexp -all -line -inline {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;\s]+)\s*;} $header]
  set ports {}
  set lines {}
  foreach {line direction range port} $declarations {
    lappend ports $port
    lappend lines "  $direction $range$port;"
  }
  if {[llength $ports] == 0} {
    lappend faults "no ports in $::env(NETLIST)"
    finish ""
  }
  set wrapper [open $::env(WRAPPER) w]
  puts $wrapper "module ${level}_view ([join $ports {, }]);"
  puts $wrapper [join $lines "\n"]
  puts $wrapper "  $level view ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER)
  set design ${level}_view
} else {
  read_checked [list read_verilog $::env(NETLIST)]
  set design $level
}
if {![read_checked [list link_design $design]]} {
  finish ""
}
if {$::env(KIND) eq "view"} {
  set summary "[llength [get_pins view/*]] pins linked, "
}

# the constraints of the level, its clocks propagated as after the tree
set ::clock_tree_built 1
read_checked [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]

if {$::env(KIND) eq "netlist"} {
  read_checked [list read_spef $::env(SPEF)]

  # every driver with a load has its wires; one that drives nothing has none to extract
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set names {}
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      lappend counts $count
    } elseif {[llength $counts] == 1 && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $counts] != 2} {
    lappend faults "report_parasitic_annotation: no counts"
  }
  set partial [expr {[llength $counts] == 2 ? [lindex $counts 1] : 0}]
  set unannotated 0
  foreach driver $names {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $driver]
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    lappend faults "$unannotated drivers with loads but without parasitics"
  }
  if {$partial > 0} {
    lappend faults "$partial drivers with partial parasitics"
  }
  set summary "[llength [get_nets *]] nets, every loaded one with parasitics, "
}

# one path of each side
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# slacks at the ports named for comparison, and each clock's arrival at the view's clock pin, from which the
# port delays count here, in ps
if {[info exists ::env(PORTS)]} {
  foreach clock [all_clocks] {
    set sink [get_pins view/[get_name [lindex [get_property $clock sources] 0]]]
    puts [format "clock %s early %.1f late %.1f" [get_name $clock] [get_property $sink arrival_min_rise] \
      [get_property $sink arrival_max_rise]]
  }
  foreach port $::env(PORTS) {
    set object [get_ports -quiet $port]
    if {[llength $object] != 1} {
      lappend faults "no port $port"
      continue
    }
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend faults "no $delay path $side $port"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      puts "port $port $delay slack [picoseconds [$end slack]] from $start"
    }
  }
}
finish "${summary}worst setup [picoseconds $setup] ps, hold [picoseconds $hold] ps"
