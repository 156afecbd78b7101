set targets {
  nlss_diffusion {
    utilization 0.53 tolerance 0.01 aspect {1.8 2.2} keep_out 2.0 top_layer M6 supply_layer M6
    chains 4 gated 0.95 slvt 0.35 macro_edges {west east} pin_edges {south}
    pin_groups {{in_* 0.0 0.35} {out_* 0.65 1.0} {clk 0.49 0.51}}
  }
  nlss_top {
    channel 12.0 keep_out 2.0 top_layer M7 supply_layer M9 chains 8 gated 0.95 slvt 0.35
    width_over_height {1.8 2.2} partition_row 4 strip_orientations {R0 MY}
    pin_sides {
      {{clk reg_clk rst_n reg_rst_n s_axil_* irq scan_* test_mode} west 0.0 1.0}
      {s_axis_* south 0.0 0.5} {m_axis_* south u_diffusion3} {cand_* south 0.95 1.0}
    }
  }
}
set level $::env(LEVEL)
set stage $::env(STAGE)
set target [dict get $targets $level]
set failures 0

proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} { incr failures }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {box xlo ylo xhi yhi} {
  expr {[$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo}
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# design
foreach library [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STDCELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$stage eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_def $::env(DEF)
  source flow/$level/setup.tcl
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$stage ne "netlist"} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
}

# utilization and outline at the floorplan
if {$stage eq "floorplan" && [dict exists $target utilization]} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
  set wanted [dict get $target utilization]
  result utilization [expr {abs($utilization - $wanted) <= [dict get $target tolerance]}] \
    [format "%.1f%% of the core, target %.0f%% +-%.0f" [expr {100 * $utilization}] [expr {100 * $wanted}] \
      [expr {100 * [dict get $target tolerance]}]]
  lassign [dict get $target aspect] least most
  set aspect [expr {double([$core dy]) / [$core dx]}]
  result outline [expr {$aspect >= $least && $aspect <= $most}] \
    [format "core %.2f x %.2f um, height over width %.2f" [microns [$core dx]] [microns [$core dy]] $aspect]
}

if {$stage eq "floorplan" && [dict exists $target width_over_height]} {
  lassign [dict get $target width_over_height] least most
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {$ratio >= $least && $ratio <= $most}] \
    [format "die %.2f x %.2f um, width over height %.2f" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# macros: inside the core, against their edge, signal pins facing the middle
if {$stage ne "netlist" && [dict exists $target macro_edges]} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] && [$inst isPlaced]}]
    set west [expr {[$box xMin] + [$box xMax] < 2 * $middle}]
    set flush [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    }
    set pins_at [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    set facing [expr {$west ? $pins_at > ([$box xMin] + [$box xMax]) / 2.0 : $pins_at < ([$box xMin] + [$box xMax]) / 2.0}]
    result macro/$name [expr {$inside && $flush && $facing}] \
      "[$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]), [expr {$west ? {west} : {east}}] edge,\
 [expr {$inside ? {inside} : {outside}}] the core, [expr {$flush ? {flush} : {not flush}}],\
 pins [expr {$facing ? {facing} : {away from}}] the middle"
  }
}

# channels between hardened partitions
if {$stage ne "netlist" && [dict exists $target channel]} {
  set partitions [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "nlss_diffusion"} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  result partitions [expr {[llength $partitions] == 4}] "[llength $partitions] placed"
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap [microns [expr {[[[lindex $right 0] getBBox] xMin] - [[[lindex $left 0] getBBox] xMax]}]]
    result channel/[[lindex $left 0] getName] [expr {$gap <= [dict get $target channel]}] \
      [format "%.2f um to the next partition, at most %.0f" $gap [dict get $target channel]]
  }
}

# partitions in one row along the north edge of the core, west to east in name order; the other
# macros in the strip under them, in their orientation, each under one partition and never under a channel
if {$stage ne "netlist" && [dict exists $target partition_row]} {
  set row [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "nlss_diffusion"} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  set names [lmap entry $row {[lindex $entry 0] getName}]
  set wanted [lmap index [lsearch -all $names *] {string cat u_diffusion $index}]
  set north [lmap entry $row {expr {[[[lindex $entry 0] getBBox] yMax] == [$core yMax]}}]
  result partition_row [expr {[llength $row] == [dict get $target partition_row] && $names eq $wanted && 0 ni $north}] \
    "[llength $row] partitions west to east: $names, flush with the north edge: $north"
  set strip_top [tcl::mathfunc::min {*}[lmap entry $row {[[lindex $entry 0] getBBox] yMin}]]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "nlss_diffusion"} continue
    set box [$inst getBBox]
    set under {}
    foreach entry $row {
      set partition [[lindex $entry 0] getBBox]
      if {[$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax]} {
        set under [[lindex $entry 0] getName]
      }
    }
    set in_strip [expr {[$box yMax] <= $strip_top && [$box yMin] >= [$core yMin]}]
    set turned [expr {[$inst getOrient] in [dict get $target strip_orientations]}]
    result strip/[$inst getName] [expr {$in_strip && $turned && $under ne ""}] \
      "[$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]),\
 [expr {$in_strip ? {in} : {outside}}] the strip, [expr {$under ne {} ? "under $under" : {under a channel}}]"
  }
}

# keep-outs: no row at the floorplan and no cell once placed within the keep-out of a macro
if {$stage ne "netlist"} {
  set keep_out [expr {round([dict get $target keep_out] * $dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set xlo [expr {[$box xMin] - $keep_out}]
    set ylo [expr {[$box yMin] - $keep_out}]
    set xhi [expr {[$box xMax] + $keep_out}]
    set yhi [expr {[$box yMax] + $keep_out}]
    if {$stage eq "floorplan"} {
      foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $xlo $ylo $xhi $yhi]} { incr intruders }
      }
    } else {
      foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [overlaps [$cell getBBox] $xlo $ylo $xhi $yhi]} { incr intruders }
      }
    }
  }
  result keep_out [expr {$intruders == 0 && $macro_halo >= [dict get $target keep_out]}] \
    "flow halo $macro_halo um, target [dict get $target keep_out] um, [expr {$stage eq {floorplan} ? {rows} : {cells}}] inside: $intruders"
}

# pins: edges and places along the edge
if {$stage ne "netlist" && [dict exists $target pin_edges]} {
  set width [$die dx]
  set misplaced {}
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set edges {}
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    set name [$port getName]
    set ok [expr {[llength $edges] == 1 && [lindex $edges 0] in [dict get $target pin_edges]}]
    foreach group [dict get $target pin_groups] {
      lassign $group pattern from to
      if {[string match $pattern $name]} {
        set place [expr {([$box xMin] + [$box xMax]) / 2.0 / $width}]
        if {$place < $from || $place > $to} { set ok 0 }
      }
    }
    if {!$ok} { lappend misplaced $name }
  }
  result pins [expr {[llength $misplaced] == 0}] \
    "[llength [$block getBTerms]] ports on the [dict get $target pin_edges] edge, misplaced: [llength $misplaced] [lrange $misplaced 0 9]"
}

if {$stage ne "netlist" && [dict exists $target pin_sides]} {
  set misplaced {}
  set placed 0
  foreach side [dict get $target pin_sides] {
    lassign $side patterns edge from to
    if {$to eq ""} {
      set span [[$block findInst $from] getBBox]
      set from [expr {double([$span xMin]) / [$die dx]}]
      set to [expr {double([$span xMax]) / [$die dx]}]
    }
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
      incr placed
      set box [$port getBBox]
      switch $edge {
        west { set ok [expr {[$box xMin] == [$die xMin]}]; set place [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}]; set place [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}] }
      }
      if {!$ok || $place < $from || $place > $to} { lappend misplaced $name }
    }
  }
  set signals [llength [lmap port [$block getBTerms] { if {[[$port getNet] getSigType] in {POWER GROUND}} continue; set port }]]
  result pins [expr {[llength $misplaced] == 0 && $placed == $signals}] \
    "$placed of $signals ports in their groups, misplaced: [llength $misplaced] [lrange $misplaced 0 9]"
}

# routing layers: the flow's settings, the pins and the supply wires
if {$stage ne "netlist"} {
  set top [layer_level [dict get $target top_layer]]
  set highest 0
  foreach range [list $signal_layers $clock_layers] {
    set highest [expr {max($highest, [layer_level [lindex [split $range -] 1]])}]
  }
  foreach layer $pin_layers {
    set highest [expr {max($highest, [layer_level $layer])}]
  }
  foreach port [$block getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$port getNet] getSigType] ni {POWER GROUND}} {
          set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  set supply_highest 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set supply_highest [expr {max($supply_highest, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  result layers [expr {$highest <= $top && $supply_highest <= [layer_level [dict get $target supply_layer]]}] \
    "signals up to routing level $highest (limit [dict get $target top_layer]), supply up to level $supply_highest\
 (limit [dict get $target supply_layer])"
}

# scan chains: from each scan_in through the scan inputs of the flops to its scan_out, across buffers
proc single_stage {inst} {
  set inputs 0
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$inputs == 1 && $output ne "NULL" && [[$inst getMaster] findMTerm CLK] eq "NULL"} { return $output }
  return "NULL"
}
proc scan_reach {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend ports [$port getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
        lappend flops [list $inst $index]
      } elseif {[set output [single_stage $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  list $flops $ports
}
if {$stage eq "placed"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
  }
  set chained 0
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set length 0
    set passed {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      lassign [scan_reach $net] flops ports
      if {[llength $flops] == 0 && "scan_out\[$chain\]" in $ports} break
      if {[llength $flops] != 1 || $length > $scan_flops} { lappend broken $chain; break }
      if {[llength [lindex $flops 0]] == 2} {
        # through a chain of a hardened partition, from its scan input to the scan output of that index
        lassign [lindex $flops 0] partition index
        lappend passed "[$partition getName]/$index"
        set net [[$partition findITerm "scan_out\[$index\]"] getNet]
        continue
      }
      incr length
      set net [[[lindex $flops 0] findITerm QN] getNet]
    }
    # the top's chain i runs through chains 2(i mod 2) and 2(i mod 2) + 1 of u_diffusion<i/2>
    if {[dict exists $target partition_row]} {
      set partition "u_diffusion[expr {$chain / 2}]"
      set wanted [list $partition/[expr {2 * ($chain % 2)}] $partition/[expr {2 * ($chain % 2) + 1}]]
      if {$passed ne $wanted && $chain ni $broken} { lappend broken $chain }
      set length "$length+[join $passed +]"
    }
    lappend lengths $length
    incr chained [lindex [split $length +] 0]
  }
  result chains [expr {[llength $broken] == 0 && $chained == $scan_flops}] \
    "[dict get $target chains] chains of $lengths flops, $chained of $scan_flops scan flops, broken: $broken"
}

# gated flops: the clock pin reached through an integrated clock gate, across buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}
set flops 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  incr flops
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { incr gated; break }
    set inputs [lmap iterm [[$driver getInst] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
}
set share [expr {$flops ? double($gated) / $flops : 0.0}]
result gated [expr {$share >= [dict get $target gated]}] \
  [format "%d of %d flops behind a clock gate, %.1f%%, target %.0f%%" $gated $flops [expr {100 * $share}] \
    [expr {100 * [dict get $target gated]}]]

# threshold mix: SLVT cells among the logic cells
if {$stage ne "floorplan"} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} continue
    incr logic
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set share [expr {double($slvt) / $logic}]
  result slvt [expr {$share <= [dict get $target slvt]}] \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $logic [expr {100 * $share}] [expr {100 * [dict get $target slvt]}]]
}

puts "[expr {$failures ? {FAIL} : {PASS}}] $level $stage: $failures failed"
exit [expr {$failures ? 1 : 0}]
