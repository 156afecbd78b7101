foreach library [concat $::env(LIBS)] {
  read_liberty $library
}
foreach netlist [concat $::env(NETLISTS)] {
  read_verilog $netlist
}
link_design $::env(TOP)
read_sdc $::env(SDC)
set result [list "netlists $::env(NETLISTS)" "activity $::env(ACTIVITY)"]

# parasitics of the top, then of every partition instance
set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
foreach partition $partitions {
  lappend result "partition [get_full_name $partition]"
}
if {$::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(SPEF_PARTITION)
  }
  lappend result "parasitics $::env(SPEF_TOP) $::env(SPEF_PARTITION)"
} else {
  lappend result "parasitics none"
}

# Each row gives a net of a level, a macro's own port, or a top port. A net carries its
# activity to every leaf pin on it, so the pins of all levels are set once each.
set table [open $::env(ACTIVITY)]
gets $table header
lassign $header hash duration_key duration unit_key unit_seconds
set seconds_per_unit [sta::time_ui_sta 1.0]
set window_seconds [expr {$duration * $unit_seconds}]
array set signal {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set rows 0
set unmatched 0
while {[gets $table line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line path toggles high unknown
  incr rows
  set signal($path) [list $toggles $high $unknown]
  set density [expr {$toggles / $window_seconds * $seconds_per_unit}]
  set duty [expr {min(1.0, double($high) / $duration)}]
  set net [get_nets -quiet $path]
  if {$net ne ""} {
    set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  } else {
    set pins [get_pins -quiet $path]
  }
  if {$pins ne ""} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $path]
  if {$port ne "" && [get_property $port direction] eq "input" && $path ni $clock_ports} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  if {$net eq "" && $pins eq "" && $port eq ""} {
    incr unmatched
  }
}
close $table
lappend result "window_ns [expr {$window_seconds * 1e9}]"
lappend result "signals $rows unmatched $unmatched"

# Leaf pins by the origin of their activity. The analysis carries nothing through a macro, so a
# macro's read outputs, and pins that only they reach, stay unknown.
array set origins {user 0 clock 0 constant 0}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction != internal"] {
    set origin [lindex [get_property $pin activity] 2]
    if {![info exists origins($origin)]} {
      set origins($origin) 0
    }
    incr origins($origin)
  }
}
lappend result "pins [array get origins]"

# power by group at the typical corner, and by partition
report_power
report_power -digits 6 -format json > $::env(RESULT).json
report_power -instances $partitions
set macros {}
foreach master [concat $::env(MACROS)] {
  lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
report_power -digits 6 -instances [concat $partitions $macros] -format json > $::env(RESULT).instances.json

# the enables of every macro in the window
foreach macro $macros {
  set name [get_full_name $macro]
  set master [get_property $macro ref_name]
  foreach port {ce_in ren_in wen_in} {
    if {[get_pins -quiet $name/$port] eq ""} {
      continue
    }
    if {[info exists signal($name/$port)]} {
      lassign $signal($name/$port) toggles high unknown
      lappend result "macro $name $master $port $toggles $high $unknown"
    } else {
      lappend result "macro $name $master $port missing"
    }
  }
}
set file [open $::env(RESULT) w]
puts $file [join $result \n]
close $file
