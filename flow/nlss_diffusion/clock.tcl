# the planned insertion delay of about 150 ps at SS needs fast buffers and no buffer level behind the
# clock gates, so the tree may size the gates up and copy them to share out their registers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gates {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
unset_dont_use [get_lib_cells [lmap gate $clock_gates { string cat */ $gate }]]

# 70 ps at the register pins at SS keeps them under 60 ps at TT, and the skew stays well inside the
# 100 ps of both levels
set clock_slew 70
set clock_skew 20

# the platform prices clock wire at 51 ohm/um, and M5, which carries the trunk, has 19
set_wire_rc -clock -layer M5

# line buffers leave the clock net while the tree is built, or the builder gives them a branch of their own
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

build_clock_tree $clock_buffers $clock_slew $clock_skew

# each line buffer then hangs on the trunk, two buffers below the clock pin, at the net whose driver is
# nearest, through a buffer of its own. It is so clocked about 50 ps ahead of the registers that write it,
# which covers most of its 50 ps of hold.
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_level 2
set level_nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $sram_clock_level} {incr level} {
  set next {}
  foreach net $level_nets {
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set level_nets $next
}
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach net $level_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "clock: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
