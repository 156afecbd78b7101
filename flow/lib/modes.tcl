# the level's constraints; where the settings name shift constraints and the session has corners, each mode
# gets its own scenes, func those of the corners and shift one a corner, and commands stay in func
proc read_constraints {} {
  if {![info exists ::shift_sdc] || ![info exists ::scene_libraries]} {
    read_sdc_strictly $::env(SDC)
    return
  }
  read_sdc_strictly $::env(SDC) func
  read_sdc_strictly $::shift_sdc shift
  foreach {corner libraries} $::scene_libraries {
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    if {[lsearch $scenes $corner] < 0} {
      define_scene $corner -mode func -liberty $libraries
    }
    if {[lsearch $scenes shift_$corner] < 0} {
      define_scene shift_$corner -mode shift -liberty $libraries
    }
  }
  set_mode func
  foreach scene [get_scenes] {
    puts "constraints: scene [get_name $scene] in mode [sta::scene_mode_name $scene]"
  }
}

# ports that the functional constraints hold constant and the shift constraints time, such as scan_en, get
# the port buffer that buffer_ports leaves out for a constant port
proc buffer_shift_ports {} {
  if {![info exists ::shift_ports]} return
  set block [ord::get_db_block]
  foreach port $::shift_ports {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::port_buffer} continue
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer -buffer_name ${port}_port_buffer \
      -net_name ${port}_port_net
    puts "port buffer: $port"
  }
}

# hold repair in every mode at the stages that the settings name
proc repair_hold_at {stage margin} {
  if {![info exists ::hold_stages] || [lsearch $::hold_stages $stage] < 0} return
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $margin
  set_dont_use $::dont_use
}
