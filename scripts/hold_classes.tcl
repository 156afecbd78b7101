set label "hold classes $::env(DESIGN)"

proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

foreach file [concat $::env(LIBS) [list $::env(DB) $::env(SDC) $::env(SPEF)]] {
  if {![file readable $file]} {
    fail "missing input '$file'"
  }
}

# the routed level at one corner, clocks propagated, wires as extracted
if {[info exists ::env(SLOW_LIBS)]} {
  define_corners slow fast
  foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(LIBS) {
    read_liberty -corner fast $library
  }
} else {
  foreach library $::env(LIBS) {
    read_liberty $library
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/lib/hold_classes.tcl
if {[info exists ::env(PARTITION_MASTER)]} {
  set partition_master $::env(PARTITION_MASTER)
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# hold buffers of the repair, grouped into trees, each known by its first buffer
set block [ord::get_db_block]
set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
if {![llength $hold_names]} {
  fail "no hold buffers in $::env(DB)"
}
set is_hold [dict create]
foreach name $hold_names {
  dict set is_hold $name 1
}

proc tree_size {inst} {
  set count 1
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    set name [[$sink getInst] getName]
    if {[$sink isInputSignal] && [dict exists $::is_hold $name]} {
      incr count [tree_size [$sink getInst]]
    }
  }
  return $count
}

set rows {}
foreach name $hold_names {
  set inst [$block findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $is_hold [[$driver getInst] getName]]} {
    continue
  }
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    lappend rows [list $name [tree_size $inst] untimed - - - - - - - - - - -]
    continue
  }
  lappend rows [concat [list $name [tree_size $inst]] [hold_terms [lindex $paths 0]] -]
}

# the same paths with the hold buffers taken out, on estimated wires
remove_buffers [lmap name $hold_names { $block findInst $name }]
estimate_parasitics -placement
set before {}
foreach row $rows {
  lassign $row name count class start end
  if {$class eq "untimed"} {
    lappend before $row
    continue
  }
  set paths [find_timing_paths -from [pin_or_port $start] -to [pin_or_port $end] -path_delay min \
    -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  lappend before [lreplace $row end end $slack]
}

set out [open $::env(OUT) w]
puts $out [join [concat {buffer buffers} $hold_columns slack_without] ,]
foreach row $before {
  puts $out [join $row ,]
}
close $out

# by class: trees and buffers, the slack without them (worst and median), and the median clock terms
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return nan
  }
  expr {($count % 2) ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
set classes [dict create]
foreach row $before {
  dict lappend classes [lindex $row 2] $row
}
puts [format "%-36s %6s %7s %8s %8s %7s %7s %7s %6s" class trees buffers worst median launch capture "crpr" "hold"]
dict for {class rows} $classes {
  set buffers 0
  set without {}
  foreach row $rows {
    incr buffers [lindex $row 1]
    if {[string is double -strict [lindex $row end]]} {
      lappend without [lindex $row end]
    }
  }
  set terms [lmap column {8 9 10 12} { median [lmap row $rows { expr {[string is double -strict [lindex $row $column]] ? [lindex $row $column] : [continue]} }] }]
  set figures [lmap value [concat [expr {[llength $without] ? [tcl::mathfunc::min {*}$without] : "-"}] [median $without] $terms] {
    expr {[string is double -strict $value] && $value ne "nan" ? [format %.1f $value] : "-"}
  }]
  puts [format "%-36s %6d %7d %8s %8s %7s %7s %7s %6s" $class [llength $rows] $buffers {*}$figures]
}
puts "PASS $label: [llength $hold_names] hold buffers in [llength $before] trees, see $::env(OUT)"
