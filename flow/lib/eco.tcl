source $::env(FLOW_DIR)/lib/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/timing.tcl

# hold slack at the fast corner, on the extracted wires, of each input port timed against the given clock
proc port_hold_slacks {clock} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    set paths [find_timing_paths -from $port -path_delay min -scenes fast]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
    dict set slacks [get_full_name $port] [get_property $path slack]
  }
  return $slacks
}

proc extract_wires {file} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $file
  read_spef $file
}

extract_wires $::env(STAGE_OUT).before.spef

# a level may ask for more hold slack at the input ports of one clock than the repair's margin; flat timing
# of both levels takes the ports' reference from the mean over the partitions' registers too, earlier than
# the level's own mean, so such a port gets one more buffer ahead of its loads
if {![info exists eco_port_hold]} {
  set eco_port_hold 0
  set eco_port_clock {}
}
set block [ord::get_db_block]
set changed {}
global_route -start_incremental
remove_fillers
# the ECO's own routing moves a port's slack by a few tenths, so ports up to 2 ps over the aim get a buffer too
dict for {name slack} [port_hold_slacks $eco_port_clock] {
  if {$slack >= $eco_port_hold + 2.0} continue
  set net [[$block findBTerm $name] getNet]
  set index [llength $changed]
  insert_buffer -net [$net getName] -buffer_cell $eco_hold_buffer -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts [format "eco: %s held %.1f ps at the fast corner, buffered by %s" $name $slack $eco_hold_buffer]
  lappend changed $net
}
puts "eco: [llength $changed] ports buffered"

detailed_placement
check_placement -verbose
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
set markers [router_markers]
puts "eco: $markers markers"
if {$markers > 0} {
  utl::error FLW 6 "$markers router markers left after the ECO, see $::env(REPORTS)/eco_drc.rpt"
}
source $::env(FLOW_DIR)/lib/save.tcl

# the ports again on the new wires
extract_wires $::env(STAGE_OUT).spef
dict for {name slack} [port_hold_slacks $eco_port_clock] {
  if {$slack < $eco_port_hold} {
    utl::error FLW 7 [format "%s still holds only %.1f ps after the ECO, against %.1f" $name $slack $eco_port_hold]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
