# the power check's own session with every instance's power, which the clock pins' share is taken from
source [file join [file dirname [info script]] power_units.tcl]

# Each register's internal power as the report counts it, then again with every pin but the clock held
# still at its own duty, which leaves the clock pin's own internal power. The rest belongs to the data.
set registers {}
set still_pins {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[$instance liberty_cell] eq "NULL" || [get_property $instance ref_name] in $macro_masters} continue
  set clock_pin 0
  set clock_output 0
  set others {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction != internal"] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin 1
    } else {
      lappend others $pin
      if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
        set clock_output 1
      }
    }
  }
  if {!$clock_pin || $clock_output} continue
  lappend registers $instance
  dict set before [get_full_name $instance] [lindex [sta::instance_power $instance $scene] 0]
  foreach pin $others {
    lappend still_pins $pin [lindex [get_property $pin activity] 1]
  }
}
if {![llength $registers]} {
  puts "FAIL power clock pins: no register in $::env(NETLISTS)"
  exit 1
}
# every activity is read before the first is set, since a read after a change propagates them all again
foreach {pin duty} $still_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}

set file [open $::env(CLOCK_PINS) w]
puts $file "# register internal_w clock_pin_w"
foreach instance $registers {
  set name [get_full_name $instance]
  puts $file "register $name [dict get $before $name] [lindex [sta::instance_power $instance $scene] 0]"
}
close $file
puts "PASS power clock pins: [llength $registers] registers, see $::env(CLOCK_PINS)"
