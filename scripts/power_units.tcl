# the power check's own session, whose figures the units must add up to
source [file join [file dirname [info script]] power_report.tcl]

# Every leaf instance with its power and its group, as report_power counts them: a macro, a cell of the
# clock network (every output on a clock), a register, or else combinational logic. Cells of the top
# also list their pins and nets, so that cells without a unit in their name can be traced to one.
set scene [sta::cmd_scene]
set macro_masters [concat $::env(MACROS)]
set file [open $::env(UNITS) w]
puts $file "# instance master group internal_w switching_w leakage_w total_w unknown_pins"
puts $file "# pin name direction net"
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[$instance liberty_cell] eq "NULL"} continue
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set pins [get_pins -quiet -of_objects $instance -filter "direction != internal"]
  set clock_network 1
  set register 0
  set unknown 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
    if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
      set clock_network 0
    }
    if {[lindex [get_property $pin activity] 2] eq "unknown"} {
      incr unknown
    }
  }
  if {$master in $macro_masters} {
    set group macro
  } elseif {$clock_network} {
    set group clock
  } elseif {$register} {
    set group sequential
  } else {
    set group combinational
  }
  puts $file "instance $name $master $group [join [sta::instance_power $instance $scene]] $unknown"
  if {[string first / $name] >= 0} continue
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    puts $file "pin [get_full_name $pin] [get_property $pin direction] [get_full_name $net]"
  }
}
close $file
