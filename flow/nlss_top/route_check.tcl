source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/timing.tcl

# whole placed level, routed once to see that every macro's pins are reached cleanly
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 0

# markers near each strip macro, within its halo and the rows in front of its pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(5.0 * $dbu)}]
set markers {}
foreach category [$block getMarkerCategories] {
  foreach marker [$category getAllMarkers] {
    lappend markers [$marker getBBox]
  }
}
puts "route check: [llength $markers] markers in all"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $strip_masters} continue
  set box [$inst getBBox]
  set near 0
  foreach marker $markers {
    if {[$marker xMax] > [$box xMin] - $reach && [$marker xMin] < [$box xMax] + $reach &&
        [$marker yMax] > [$box yMin] - $reach && [$marker yMin] < [$box yMax] + $reach} {
      incr near
    }
  }
  puts "route check: [$inst getName] [$inst getOrient], $near markers within 5 um"
}
source $::env(FLOW_DIR)/lib/save.tcl
