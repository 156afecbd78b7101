# the route stage as flow/lib/route.tcl runs it, with the input of its hold repair saved and the repair given
# the options in HOLD_OPTIONS
rename repair_timing ::stage_repair_timing
proc repair_timing {args} {
  if {[lsearch $args -hold] < 0} {
    return [::stage_repair_timing {*}$args]
  }
  write_db $::env(SAVE).odb
  write_spef $::env(SAVE).spef
  puts "hold probe: repair_timing $args $::env(HOLD_OPTIONS)"
  ::stage_repair_timing {*}$args {*}$::env(HOLD_OPTIONS)
}
source $::env(FLOW_DIR)/lib/route.tcl
