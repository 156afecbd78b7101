set check $::env(CHECK)
set corner $::env(CORNER)
if {$check eq "skew"} {
  set label "flat skew $::env(CLOCK) $corner"
} else {
  set label "flat timing $::env(MODE) $corner"
}

# the result line where an input is wrong, and the end of the run
proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

# level of a pin or cell: a port, the partition instance that holds it, or the top
proc level {name} {
  set head [lindex [split $name /] 0]
  if {$head eq $name} {
    return port
  }
  if {$head in $::partition_names} {
    return $head
  }
  return top
}

proc where {from to} {
  set start [level $from]
  set end [level $to]
  if {$start eq $end && $start ne "port"} {
    return "within $start"
  }
  return "$start to $end"
}

# inputs
set libraries [concat $::env(LIBS)]
set netlists [concat $::env(NETLISTS)]
set spef_files [list $::env(SPEF_TOP) $::env(SPEF_PARTITION)]
if {![llength $libraries] || ![llength $netlists]} {
  fail "no libraries or no netlists given"
}
foreach file [concat $libraries $netlists $spef_files [list $::env(SDC)]] {
  if {$file eq "" || ![file readable $file]} {
    fail "missing input '$file'"
  }
}

# design
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design $::env(TOP)} message]} {
  fail "$::env(TOP) not linked: $message"
}

# every partition instance linked to its netlist, and every other cell to a library cell; filler, decap
# and tap cells have no pins in the netlists and stay empty
set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
set partition_names [lmap partition $partitions {get_full_name $partition}]
if {![llength $partitions]} {
  fail "no instance of $::env(PARTITION) in $::env(TOP)"
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked {}
foreach cell $leaf_cells {
  if {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked [get_full_name $cell]
  }
}
puts "design: [llength $partitions] instances of $::env(PARTITION) ([join $partition_names {, }]),\
 [llength $leaf_cells] leaf cells"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances unlinked, first [lrange $unlinked 0 4]"
}

# extracted wires of the top, then of each partition instance
if {[catch {
  read_spef $::env(SPEF_TOP)
  foreach partition $partition_names {
    read_spef -path $partition $::env(SPEF_PARTITION)
  }
} message]} {
  fail "parasitics not read: $message"
}
foreach file $spef_files {
  set stream [open $file]
  set nets [regexp -all -line {^\*D_NET } [read $stream]]
  close $stream
  puts "parasitics: $nets nets in $file"
  if {$nets == 0} {
    fail "no net in $file"
  }
}

# Every driver that has a load must be annotated. Drivers without parasitics are listed by name; those of
# the kit's full adders and the SRAMs' spare read bits drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
set drivers {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  fail "no annotation report"
}
set loaded {}
foreach driver $drivers {
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} {
    set pin [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $driver
  }
}
puts "parasitics: [dict get $counts unannotated] drivers without parasitics, [llength $loaded] of them with a load,\
 [dict get $counts partial] partly annotated"
if {[llength $loaded] || [dict get $counts partial] > 0} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4],\
 [dict get $counts partial] partly annotated"
}

# constraints of the mode on the built tree; the mode holds the clock uncertainty and derates, so nothing
# is added here
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# slack of every check against the late and the early arrival: the worst path of each endpoint, the
# worst endpoints, the worst path by where it starts and ends, and the worst path in full
if {$check eq "timing"} {
  set figures {}
  foreach {kind side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "no $kind path"
    }
    set total 0.0
    set count 0
    set by_place {}
    set failing {}
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set place [where $start $end]
      regsub -all {u_diffusion[0-9]+} $place partition place
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
        set group [list $place [expr {[level $start] eq "port" ? $start : "register"}] [lindex [split $end /] end]]
        if {[dict exists $failing $group]} {
          dict incr failing $group
        } else {
          dict set failing $group 1
        }
      }
      if {![dict exists $by_place $place]} {
        dict set by_place $place [list $slack $start $end]
      }
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%s: worst slack %+.2f ps, total negative %.2f ps, %d failing of %d endpoints" $kind $slack $total \
      $count [llength $paths]]
    puts [format "  %9s  %-22s %s" slack where "start, end"]
    foreach path [lrange $paths 0 9] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "  %+9.2f  %-22s %s, %s" [get_property $path slack] [where $start $end] $start $end]
    }
    puts "  worst by place"
    foreach place [lsort [dict keys $by_place]] {
      lassign [dict get $by_place $place] worst_slack start end
      puts [format "  %+9.2f  %-22s %s, %s" $worst_slack $place $start $end]
    }
    # failing endpoints by place, start port and end pin, which make signoff compares with a pending row
    foreach group [lsort [dict keys $failing]] {
      lassign $group place start pin
      puts "  failing $kind: [dict get $failing $group] endpoints, place $place, start $start, end pin $pin"
    }
    report_checks -path_delay $side -to [get_property [lindex $paths 0] endpoint] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    dict set figures $kind [list $slack $total $count "$start to $end, [where $start $end]"]
  }
  set summary [lmap kind {setup hold} {
    lassign [dict get $figures $kind] slack total count path
    if {$count} {
      format "%s %+.2f ps at %d endpoints (total %.2f ps, worst %s)" $kind $slack $count $total $path
    } else {
      format "%s %+.2f ps" $kind $slack
    }
  }]
  set passed [expr {[lindex [dict get $figures setup] 2] == 0 && [lindex [dict get $figures hold] 2] == 0}]
  puts "[expr {$passed ? {PASS} : {FAIL}}] $label: [join $summary {, }]"
  exit 0
}

# Clock arrival at every rising-edge register of the clock, midway between early and late. Clock gates
# and SRAMs are no registers of the tree. The SRAMs are hung ahead of their registers on purpose, and
# their paths are timed in the flat run, so they are listed apart and not counted in the skew.
set clock [get_clocks $::env(CLOCK)]
set arrival {}
set cells {}
set levels {}
set unclocked {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $cell]
  dict set arrival $name [expr {($early + $late) / 2.0}]
  dict set cells $name $cell
  dict set levels $name [level [get_full_name $pin]]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a clock arrival, first [lrange $unclocked 0 4]"
}
if {![dict size $arrival]} {
  fail "no register on $::env(CLOCK)"
}

# arrivals by level
set times [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set lowest [tcl::mathfunc::min {*}$times]
set highest [tcl::mathfunc::max {*}$times]
set by_level {}
dict for {name time} $arrival {
  dict lappend by_level [dict get $levels $name] $time
}
puts "clock $::env(CLOCK) at $corner, arrival at register clock pins in ps, midway between early and late"
puts [format "  %-14s %9s %8s %8s %8s %8s" level registers mean min max spread]
foreach name [concat top $partition_names] {
  if {![dict exists $by_level $name]} {
    fail "no register of $::env(CLOCK) in $name"
  }
  set values [dict get $by_level $name]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-14s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]]
}
puts [format "  %-14s %9d %8.1f %8.1f %8.1f %8.1f" all [llength $times] $mean $lowest $highest [expr {$highest - $lowest}]]

# skew between related registers: each register against every register that its outputs reach
set worst {}
set pairs 0
dict for {name time} $arrival {
  set outputs [get_pins -quiet -of_objects [dict get $cells $name] -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set launch_level [dict get $levels $name]
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set capture [join [lrange [split [get_full_name $endpoint] /] 0 end-1] /]
    if {![dict exists $arrival $capture]} {
      continue
    }
    incr pairs
    set skew [expr {abs($time - [dict get $arrival $capture])}]
    set capture_level [dict get $levels $capture]
    if {$launch_level ne $capture_level} {
      set kind "across levels"
    } elseif {$launch_level eq "top"} {
      set kind "within the top"
    } else {
      set kind "within a partition"
    }
    foreach key [list all $kind] {
      if {![dict exists $worst $key] || $skew > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $skew $name $time $capture [dict get $arrival $capture]]
      }
    }
  }
}
if {!$pairs} {
  fail "no related registers"
}
puts "skew between related registers, $pairs launch and capture pairs"
foreach kind {"within the top" "within a partition" "across levels" all} {
  if {![dict exists $worst $kind]} {
    puts "  $kind: no pair"
    continue
  }
  lassign [dict get $worst $kind] skew launch launch_time capture capture_time
  puts [format "  %-18s %6.1f ps, %s (%.1f) to %s (%.1f)" $kind $skew $launch $launch_time $capture $capture_time]
}

# SRAM clock pins against the mean of the registers
puts "SRAM clock pins, not counted, in ps against the register mean of [format %.1f $mean]"
foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts [format "  %-54s %8.1f %+7.1f" [get_full_name $pin] $time [expr {$time - $mean}]]
  }
}

lassign [dict get $worst all] skew launch launch_time capture capture_time
set limit $::env(SKEW_LIMIT)
puts [format "%s %s: %.1f ps between related registers (at most %s), %s to %s; %.1f ps over all registers" \
  [expr {$skew <= $limit ? "PASS" : "FAIL"}] $label $skew $limit $launch $capture [expr {$highest - $lowest}]]
