set level $::env(LEVEL)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $level}]
set name "handoff abstract $label"
set faults {}

proc fault {text} {
  lappend ::faults $text
  if {[llength $::faults] <= 10} {
    puts "fault: $text"
  }
}

proc finish {detail} {
  if {[llength $::faults] > 0} {
    puts "FAIL $::name: [llength $::faults] faults, [lindex $::faults 0]"
    exit 1
  }
  puts "PASS $::name: $detail"
  exit 0
}

# the layout that the abstract stands for
foreach lef [concat $::env(TECH_LEF) $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# the abstract itself, read in the same way as the level above reads it
if {[catch {read_lef $::env(LEF)} message]} {
  fault "read_lef: $message"
  finish ""
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fault "no macro $level in $::env(LEF)"
  finish ""
}
if {[$master getType] ne "BLOCK"} {
  fault "macro $level is of class [$master getType]"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy] in database units"
}

# every port of the layout is a pin of the same direction, its shapes where the layout has them
set pins 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    fault "port $port has no pin"
    continue
  }
  incr pins
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fault "pin $port is [$mterm getIoType], the port [$bterm getIoType]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set covered 0
      foreach {shape_layer x0 y0 x1 y1} $shapes {
        if {$shape_layer eq $layer && $x0 <= [$box xMin] - [$die xMin] && $y0 <= [$box yMin] - [$die yMin] &&
            $x1 >= [$box xMax] - [$die xMin] && $y1 >= [$box yMax] - [$die yMin]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        fault "port $port on $layer at ([$box xMin] [$box yMin]) is not covered by its pin"
      }
    }
  }
}
# supply pins may stand without a port, where the layout is fed from above, but name a supply net of it
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {[$block findBTerm $pin] ne "NULL"} {
    continue
  }
  set net [$block findNet $pin]
  if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
    fault "pin $pin has no port in the layout"
    continue
  }
  incr pins
}
set units [$block getDbUnitsPerMicron]
finish [format "%d pins, %.3f x %.3f um, class BLOCK" $pins [expr {double([$master getWidth]) / $units}] \
  [expr {double([$master getHeight]) / $units}]]
