# a level's routed state timed for hold, either in the repair's own session (both corners and modes) or with
# one corner (CORNER) and one mode (MODE) loaded, as sign-off times it
if {[info exists ::env(CORNER)]} {
  set fast [expr {$::env(CORNER) eq "fast"}]
  set macros $::env(MACRO_LIBS)
  if {$fast && [info exists ::env(FAST_MACRO_LIBS)]} {
    set macros $::env(FAST_MACRO_LIBS)
  }
  foreach library [concat [expr {$fast ? $::env(FAST_STDCELL_LIBS) : $::env(STDCELL_LIBS)}] $macros] {
    read_liberty $library
  }
} else {
  source $::env(FLOW_DIR)/lib/corners.tcl
}
read_db $::env(DB).odb
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
if {[info exists ::env(CORNER)]} {
  if {$::env(MODE) eq "shift"} {
    set ::env(SDC) $::shift_sdc
  }
  unset ::shift_sdc
}
source $::env(FLOW_DIR)/lib/timing.tcl
read_spef $::env(DB).spef

# the reference pin of each clock's port delays, and every end under 60 ps with its slack and start
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  puts "reference: $clock [get_full_name [lindex [at_mean_arrival $clock] 3]]"
}
set out [open $::env(OUT) w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  set ends [find_timing_paths -path_delay min -slack_max 60 -group_path_count 1000000 -endpoint_path_count 1 \
    -scenes $name]
  set under 0
  set worst 60
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    puts $out "$name [get_full_name [get_property $path_end endpoint]] [format %.2f $slack] [get_full_name [get_property $path_end startpoint]]"
    if {$slack < $::routed_hold_margin} {
      incr under
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "hold timing: %s, %d ends under %s ps, worst %.2f ps" $name $under $::routed_hold_margin $worst]
}
close $out
