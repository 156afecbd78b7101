# hold paths by class: where they start and end, and the clock terms that set their slack

proc hold_place {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
  if {[info exists ::partition_master] && $master eq $::partition_master} {
    return partition
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    return macro
  }
  return register
}

proc hold_class {start end start_clock end_clock} {
  set from [hold_place $start]
  set to [hold_place $end]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {$from eq "port"} {
    if {[string match scan_in* $start_name]} {
      return "scan input port"
    }
    return "input port"
  }
  if {$to eq "port"} {
    return "output port"
  }
  if {$from eq "partition" && [string match */scan_out* $start_name]} {
    return "scan hop out of a partition"
  }
  if {$to eq "partition" && [string match */scan_in* $end_name]} {
    return "scan hop into a partition"
  }
  if {$from eq "partition" || $to eq "partition"} {
    return "stream hop to or from a partition"
  }
  if {$to eq "register" && [string match */SI $end_name]} {
    return "scan hop between registers"
  }
  if {$to eq "macro" || $from eq "macro"} {
    return "to or from a macro"
  }
  if {$start_clock ne $end_clock} {
    return "between clk and reg_clk"
  }
  return "functional between registers"
}

# one line of a hold path end: class, ends, clocks, slack and its terms in ps
proc hold_terms {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
  set edge [$path_end target_clk_time]
  set launch [expr {[get_property [lindex [get_property $path_end points] 0] arrival] * 1e-12 - $edge}]
  set data [expr {[$path_end data_arrival_time] - $edge - $launch}]
  set terms [lmap value [list $launch [$path_end target_clk_delay] [$path_end check_crpr] $data [$path_end margin]] {
    format %.1f [expr {$value * 1e12}]
  }]
  concat [list [hold_class $start $end {*}$clocks] [get_full_name $start] [get_full_name $end] {*}$clocks \
    [format %.1f [get_property $path_end slack]]] $terms
}

set hold_columns {class start end start_clock end_clock slack launch_ps capture_ps crpr_ps data_ps hold_ps}

# every end under the margin at one scene, written as CSV, with a count and the worst slack of each class
proc report_hold_classes {file scene margin} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
    -scenes $scene]
  set out [open $file w]
  puts $out [join $::hold_columns ,]
  set count [dict create]
  set worst [dict create]
  foreach path_end $ends {
    set row [hold_terms $path_end]
    puts $out [join $row ,]
    lassign $row class
    dict incr count $class
    set slack [lindex $row 5]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  close $out
  dict for {class number} $count {
    puts [format "hold: %4d ends under %s ps at %s, worst %7.1f ps, %s" $number $margin $scene [dict get $worst $class] $class]
  }
}
