set label "hold stages $::env(DESIGN)"

proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

# inputs: the final database, its extracted wires, both modes' constraints, the libraries of three corners and
# the hold buffers of each stage database in flow order
set corners {slow typical fast}
set stage_names {}
foreach {stage file} $::env(STAGES) {
  lappend stage_names $stage
  dict set stage_files $stage $file
}
set inputs [list $::env(DB) $::env(SPEF) $::env(SDC) $::env(SHIFT_SDC)]
foreach corner $corners {
  lappend inputs {*}$::env([string toupper $corner]_LIBS)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input '$file'"
  }
}
# a stage without hold buffers leaves an empty list
foreach file [dict values $stage_files] {
  if {![file readable $file]} {
    fail "missing hold buffers of a stage '$file'"
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIBS) {
    if {[catch {read_liberty -corner $corner $library} message]} {
      fail "unreadable library '$library': $message"
    }
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "unreadable database '$::env(DB)': $message"
}

# hold buffers of the final database
set block [ord::get_db_block]
set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^(eco_)?hold_?[0-9]+$} [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
if {![llength $hold_names]} {
  fail "no hold buffers in $::env(DB)"
}
set is_hold [dict create]
foreach name $hold_names {
  dict set is_hold $name [[[$block findInst $name] getMaster] getName]
}

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/modes.tcl
source $::env(FLOW_DIR)/lib/hold_classes.tcl
set ::clock_tree_built 1
set shift_sdc $::env(SHIFT_SDC)
set scene_libraries [concat {*}[lmap corner $corners { list $corner $::env([string toupper $corner]_LIBS) }]]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# port budgets take their reference pin from the clock arrivals, so the wires are read before the constraints,
# and again once the shift scenes exist, which a file read earlier does not reach
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "unreadable parasitics '$::env(SPEF)': $message"
}
if {[catch {read_constraints} message]} {
  fail "unreadable constraints: $message"
}
read_spef $::env(SPEF)
set scenes [lmap scene [get_scenes] { get_name $scene }]
if {[llength $scenes] != 2 * [llength $corners]} {
  fail "scenes '$scenes', expected each corner in func and shift"
}

foreach stage $stage_names {
  set rows [dict create]
  set channel [open [dict get $stage_files $stage]]
  foreach line [split [read -nonewline $channel] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      fail "unparsed line '$line' in [dict get $stage_files $stage]"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  dict set stage_rows $stage $rows
}

# the stage whose repair made each buffer: the first stage database that holds it. A name held by one stage
# must be the same cell in the next (same place, or the same nets), and a name never comes back after a gap,
# since the repair's next session may give a freed name to a new buffer.
proc same_cell {first second} {
  lassign $first master x y input output
  lassign $second other_master other_x other_y other_input other_output
  expr {hypot($x - $other_x, $y - $other_y) <= 2.0 || ($input eq $other_input && $output eq $other_output)}
}
set made_at [dict create]
set removed_later [dict create]
foreach stage $stage_names {
  dict set removed_later $stage 0
}
set every_name [lsort -unique [concat {*}[lmap stage $stage_names { dict keys [dict get $stage_rows $stage] }]]]
foreach name $every_name {
  set held [lmap stage $stage_names { dict exists $stage_rows $stage $name }]
  set first [lsearch $held 1]
  set last [lsearch -all $held 1]
  set last [lindex $last end]
  if {[lsearch [lrange $held $first $last] 0] >= 0} {
    fail "$name leaves a stage database and comes back later: a name reused across stages"
  }
  for {set index $first} {$index < $last} {incr index} {
    set this [dict get $stage_rows [lindex $stage_names $index] $name]
    set next [dict get $stage_rows [lindex $stage_names [expr {$index + 1}]] $name]
    if {![same_cell $this $next]} {
      fail "$name is another cell in [lindex $stage_names [expr {$index + 1}]] than in [lindex $stage_names $index]: a name reused across stages"
    }
  }
  if {[dict exists $is_hold $name]} {
    if {$last != [llength $stage_names] - 1} {
      fail "$name is in the final database but not in the last stage database"
    }
    dict set made_at $name [lindex $stage_names $first]
  } else {
    dict incr removed_later [lindex $stage_names $first]
  }
}
foreach name $hold_names {
  if {![dict exists $made_at $name]} {
    fail "$name is in no stage database"
  }
}

# trees of hold buffers, each known by its first buffer, with the pins that the tree drives
proc tree_members {inst} {
  set members [list $inst]
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal] && [dict exists $::is_hold [[$sink getInst] getName]]} {
      lappend members {*}[tree_members [$sink getInst]]
    }
  }
  return $members
}
set trees [dict create]
set changed_nets [dict create]
foreach name $hold_names {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [string map {\\ {}} [$net getName]] 1
    }
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $is_hold [[$driver getInst] getName]]} {
    continue
  }
  set members [tree_members $inst]
  set pins {}
  set ports {}
  foreach member $members {
    set net [[$member findITerm Y] getNet]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![dict exists $is_hold [[$sink getInst] getName]]} {
        lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
  }
  dict set trees $name [dict create members [lmap member $members { $member getName }] pins $pins ports $ports]
}

# worst hold slack of the paths into a tree's sink pins and ports, at one scene
proc tree_paths {tree scenes} {
  set paths {}
  if {[llength [dict get $tree pins]]} {
    set paths [find_timing_paths -through [get_pins [dict get $tree pins]] -path_delay min -scenes $scenes \
      -group_path_count 1]
  }
  if {[llength [dict get $tree ports]]} {
    lappend paths {*}[find_timing_paths -to [get_ports [dict get $tree ports]] -path_delay min -scenes $scenes \
      -group_path_count 1]
  }
  return $paths
}
proc tree_slack {tree scene} {
  set worst ""
  set end ""
  foreach path [tree_paths $tree $scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    return {- -}
  }
  list [format %.1f $worst] $end
}
proc slacks_at {label} {
  dict for {name tree} $::trees {
    foreach scene $::scenes {
      dict set ::figures $name $label $scene [tree_slack $tree $scene]
    }
  }
}

# the nets that the removal changes keep estimated wires, every other net its extracted ones
proc read_other_wires {} {
  set in [open $::env(SPEF)]
  set out [open $::env(WORK)/unchanged.spef w]
  set map [dict create]
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set map *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set net [expr {[dict exists $map $net] ? [dict get $map $net] : [string map {\\ {}} $net]}]
      set skip [dict exists $::changed_nets $net]
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  estimate_parasitics -placement
  read_spef $::env(WORK)/unchanged.spef
}

# the level's worst hold slack as routed, to hold against sign-off's
set figures [dict create]
foreach scene $scenes {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  dict set routed_worst $scene [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}
slacks_at extracted
read_other_wires
slacks_at estimated
remove_buffers [lmap name $hold_names { $block findInst $name }]
read_other_wires
slacks_at without

# the estimate's error on the changed nets, from the trees still in place: estimated less extracted slack
set error_rows {}
foreach scene $scenes {
  set differences {}
  dict for {name tree} $trees {
    set extracted [lindex [dict get $figures $name extracted $scene] 0]
    set estimated [lindex [dict get $figures $name estimated $scene] 0]
    if {[string is double -strict $extracted] && [string is double -strict $estimated]} {
      lappend differences [expr {$estimated - $extracted}]
    }
  }
  if {![llength $differences]} {
    dict set optimism $scene 0.0
    lappend error_rows [format "%-15s %6d %8s %8s %8s" $scene 0 - - -]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  set low [tcl::mathfunc::min {*}$differences]
  set high [tcl::mathfunc::max {*}$differences]
  dict set optimism $scene [expr {max(0.0, $high)}]
  lappend error_rows [format "%-15s %6d %8.1f %8.1f %8.1f" $scene [llength $differences] $mean $low $high]
}
set guard [tcl::mathfunc::max {*}[dict values $optimism]]

# each buffer with its stage, its tree's slack without the trees at every scene and the verdict: a tree is
# not needed where every path through it meets hold at every scene without it
set out [open $::env(OUT) w]
puts $out [join [concat {buffer stage cell tree class} [lmap scene $scenes { string cat with_ $scene }] \
  [lmap scene $scenes { string cat without_ $scene }] {worst_without worst_scene worst_end verdict}] ,]
set summary [dict create]
dict for {name tree} $trees {
  set worst ""
  set worst_scene -
  set worst_end -
  set failing {}
  foreach scene $scenes {
    lassign [dict get $figures $name without $scene] slack end
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_scene $scene
      set worst_end $end
    }
    if {$slack < 0} {
      lappend failing [expr {[string match shift_* $scene] ? "shift" : "func"}]
    }
  }
  set class untimed
  set paths [tree_paths $tree $scenes]
  if {[llength $paths]} {
    set class [lindex [hold_terms [lindex $paths 0]] 0]
  }
  if {$worst eq ""} {
    set verdict untimed
  } elseif {[llength $failing]} {
    set verdict [expr {"func" in $failing ? "needed" : "needed in shift"}]
  } else {
    set verdict "not needed"
  }
  foreach member [dict get $tree members] {
    set stage [dict get $made_at $member]
    puts $out [join [concat [list $member $stage [dict get $is_hold $member] $name $class] \
      [lmap scene $scenes { lindex [dict get $figures $name extracted $scene] 0 }] \
      [lmap scene $scenes { lindex [dict get $figures $name without $scene] 0 }] \
      [list [expr {$worst eq "" ? "-" : $worst}] $worst_scene $worst_end $verdict]] ,]
    dict lappend summary $stage [list $verdict $worst]
  }
}
close $out

puts [format "%-15s %8s %6s %8s %8s %8s" scene routed trees mean least most]
foreach scene $scenes row $error_rows {
  puts [format "%-15s %8s %s" $scene [dict get $routed_worst $scene] [string range $row 16 end]]
}
puts [format "estimate: worst hold slack as routed, and the changed nets' estimate less their extraction, in\
  slack per tree; a tree whose slack without it is under %.1f ps may meet only by that error" $guard]
puts "margin: the routed repair keeps $routed_hold_margin ps of hold slack in hand"
puts ""
puts [format "%-8s %8s %8s %9s %8s %9s %9s %8s %8s %8s" stage buffers removed "not need" worst "over err" \
  "over marg" needed "in shift" untimed]
foreach stage $stage_names {
  set rows [expr {[dict exists $summary $stage] ? [dict get $summary $stage] : {}}]
  set not_needed 0
  set over_error 0
  set over_margin 0
  set needed 0
  set shift_only 0
  set untimed 0
  set worst ""
  foreach row $rows {
    lassign $row verdict slack
    switch -- $verdict {
      "not needed" {
        incr not_needed
        if {$slack >= $guard} {
          incr over_error
        }
        if {$slack >= $routed_hold_margin} {
          incr over_margin
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      "needed" { incr needed }
      "needed in shift" { incr needed; incr shift_only }
      untimed { incr untimed }
    }
  }
  puts [format "%-8s %8d %8d %9d %8s %9d %9d %8d %8d %8d" $stage [llength $rows] [dict get $removed_later $stage] \
    $not_needed [expr {$worst eq "" ? "-" : $worst}] $over_error $over_margin $needed $shift_only $untimed]
}
puts "PASS $label: [llength $hold_names] hold buffers in [dict size $trees] trees over [llength $stage_names] stage\
  databases, see $::env(OUT)"
