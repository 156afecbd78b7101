# the partitions' clock pins come with their insertion delay from the partitions' views, so the tree clocks
# each pin that much ahead of the top's registers; the root gates of the partitions, the histogram and the
# detector and the router's enable gates are part of the tree, and may be sized up and copied
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gates {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
unset_dont_use [get_lib_cells [lmap gate $clock_gates { string cat */ $gate }]]

# 70 ps at the register pins at SS keeps them under 60 ps at TT; skew well inside the 100 ps of both levels
set clock_slew 70
set clock_skew 20

# the platform prices clock wire at 51 ohm/um, and M5, which carries the trunk in the strip, has 19
set_wire_rc -clock -layer M5

proc arrival_at {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 20 "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# strip macros leave the clock while the tree is built, or they get a branch of their own; each keeps its
# gate, known by the gate's enable net, or the ungated clock
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $strip_masters} continue
  foreach pin_name {clk rclk wclk} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    set gate ""
    if {$driver ne "NULL"} {
      set gate [[$driver getInst] getName]
    }
    lappend sram_clocks [list $pin $gate]
    $pin disconnect
  }
}

build_clock_tree $clock_buffers $clock_slew $clock_skew
set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]

# each strip macro then hangs on a net of its own gate's branch, or of the ungated tree, through a buffer of
# its own, about 50 ps ahead of the registers: that covers most of its 50 ps of hold, and its read data and
# write inputs keep most of a cycle
set sram_lead 50.0
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_buffer_delay 45.0
set target [expr {$core_mean - $sram_lead - $sram_buffer_delay}]
foreach entry $sram_clocks {
  lassign $entry pin gate
  set roots {}
  if {$gate eq ""} {
    lappend roots [[$block findBTerm clk] getNet]
  } else {
    # the gate and the copies that the tree made of it share its enable
    foreach iterm [[[[$block findInst $gate] findITerm ENA] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "ENA" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend roots [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
  set nets {}
  while {[llength $roots]} {
    set net [lindex $roots 0]
    set roots [lrange $roots 1 end]
    lappend nets $net
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend roots [[output_of $inst] getNet]
      }
    }
  }

  puts "clock: [llength $nets] nets for [[$pin getInst] getName] behind [expr {$gate eq {} ? {clk} : $gate}]"
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost inf
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set time 0.0
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    } else {
      set time [arrival_at [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      lassign [[$driver getInst] getLocation] x y
    }
    # a net within 10 ps of the aim counts by its distance alone
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    set cost [expr {max(abs($time - $target) - 10.0, 0.0) * 10.0 + $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_time $time
    }
  }
  $pin connect $best
  set name [[$pin getInst] getName]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/[[$pin getMTerm] getName]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  set_dont_touch $buffer
  puts [format "clock: %s/%s on %s at %.1f ps" $name [[$pin getMTerm] getName] [$best getName] $best_time]
}

# the register port's tree then waits for the core's: delay cells at its root until its registers are
# clocked at the core registers' mean arrival. The cells slow down more from the fast corner to the slow one
# than the core tree with its wires, so cells are added, long ones first, while they lessen the larger gap
# of the two corners; a cell that widens it is taken out again.
set delay_cells {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
set register_port_aim {0.0 -10.0}
unset_dont_use [get_lib_cells [lmap cell $delay_cells { string cat */ $cell }]]
proc worst_gap {} {
  global register_port_aim
  estimate_parasitics -placement
  set gaps [lmap corner {slow fast} {
    expr {[mean_clock_arrival reg_clk $corner] - [mean_clock_arrival clk $corner]}
  }]
  list [tcl::mathfunc::max {*}[lmap gap $gaps aim $register_port_aim { expr {abs($gap - $aim)} }]] $gaps
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm reg_clk] getFirstPinLocation] found port_x port_y
set delay_place [list [expr {$port_x / double($dbu) + 2.0}] [expr {$port_y / double($dbu)}]]
lassign [worst_gap] worst gaps
set delays {}
foreach delay_cell $delay_cells {
  while 1 {
    set cell [insert_buffer -net [get_nets reg_clk] -buffer_cell $delay_cell -buffer_name reg_clock_delay \
      -net_name reg_clock_delay -location $delay_place]
    lassign [worst_gap] trial trial_gaps
    if {$trial < $worst} {
      lappend delays $cell
      set worst $trial
      set gaps $trial_gaps
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    break
  }
}
foreach cell $delays {
  set_dont_touch $cell
}
lassign [worst_gap] worst gaps
puts [format "clock: register port behind %d delay cells, its mean arrival %+.1f ps from the core's at the slow corner and %+.1f ps at the fast corner" \
  [llength $delays] {*}$gaps]
puts [format "clock: core registers at %.1f ps at the slow corner, strip macros aimed %.0f ps ahead" $core_mean $sram_lead]
