read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 straps of each supply
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# the bump array over the die, VDD and VSS alternating in both directions; each bump feeds the straps of
# its supply under its pad, at the middle of the pad and a quarter of the pad above and below
set sources {VDD {} VSS {}}
set bumps 0
for {set row 0} {$bump_pitch * ($row + 0.5) < [$die dy] / double($dbu)} {incr row} {
  for {set column 0} {$bump_pitch * ($column + 0.5) < [$die dx] / double($dbu)} {incr column} {
    set x [expr {$bump_pitch * ($column + 0.5)}]
    set y [expr {$bump_pitch * ($row + 0.5)}]
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap [dict get $straps $name] {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) > $bump_pad / 2} continue
      foreach offset [list [expr {-$bump_pad / 4}] 0.0 [expr {$bump_pad / 4}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y < $bottom || $point_y > $top} continue
        dict lappend sources $name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr fed
      }
    }
    if {$fed == 0} {
      utl::error FLW 10 "bump $name at ($x, $y) has no strap of its supply under its pad"
    }
    incr bumps
  }
}

set channel [open $::env(BUMPS_OUT) w]
puts $channel "# feed points of the top's grid: a bump array at a $bump_pitch um pitch over the die, VDD and VSS"
puts $channel "# alternating, each bump on the M9 straps of its supply under its $bump_pad um pad; written by"
puts $channel "# make bumps-nlss_top from the floorplan"
puts $channel "\[power\]"
foreach name {VDD VSS} {
  puts $channel "sources.$name = \[\n  [join [dict get $sources $name] ",\n  "],\n\]"
}
close $channel
puts "bumps: $bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
