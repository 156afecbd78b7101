# constraints read so that a name matching nothing stops the stage
proc read_sdc_strictly {file {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $file
  } else {
    read_sdc -mode $mode $file
  }
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $messages]
  if {$misses > 0} {
    utl::error FLW 1 "$file: $misses constraints match nothing"
  }
}

# every endpoint timed, every register clocked. An input that drives nothing is no endpoint, but the layout
# tool lists it as an unconstrained one once its delay counts from a reference pin and a path delay starts at
# another port (the top's reset inputs), so such inputs are left out of the count.
proc check_constrained {} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
  set report [utl::teeStringEnd]
  if {$clean} return
  set faults 0
  set kind ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> kind]} continue
    if {![regexp {^ +(.+)$} $line -> name]} continue
    set net [get_nets -quiet $name]
    if {[string match "unconstrained endpoint*" $kind] && [llength [get_ports -quiet $name]] && [llength $net] &&
        [get_property [get_ports $name] direction] eq "input" && [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
    incr faults
  }
  if {$faults > 0 || $kind eq ""} {
    utl::error FLW 2 "unconstrained endpoints, unclocked registers or loops"
  }
}

# every supply pin of every instance on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins unconnected"
  }
}

# macros fixed, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro [$inst getName] is [$inst getPlacementStatus]"
      incr faults
    }
    if {[lindex $corners 0] < [$core xMin] || [lindex $corners 1] < [$core yMin] ||
        [lindex $corners 2] > [$core xMax] || [lindex $corners 3] > [$core yMax]} {
      puts "macro [$inst getName] leaves the core"
      incr faults
    }
    foreach {name other} $boxes {
      if {[lindex $corners 0] < [lindex $other 2] && [lindex $other 0] < [lindex $corners 2] &&
          [lindex $corners 1] < [lindex $other 3] && [lindex $other 1] < [lindex $corners 3]} {
        puts "macro [$inst getName] overlaps $name"
        incr faults
      }
    }
    lappend boxes [$inst getName] $corners
  }
  if {$faults > 0} {
    utl::error FLW 4 "$faults macro placement faults"
  }
}

# markers of the detailed router; the global router's notes of a crowded gcell stay in the database too,
# and are only printed
proc router_markers {} {
  set markers 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    set count [llength [$category getAllMarkers]]
    if {[$category getName] eq "Global route"} {
      puts "route: $count global route markers, resolved by the detailed route"
      continue
    }
    incr markers $count
  }
  return $markers
}
