# scan chains ordered again once the tree stands: each chain keeps its flops, its start and its end, and
# takes the flops of one clock leaf one after another, so that a shift hop crosses from one leaf to the next
# only where the chain leaves a leaf. A hop inside a leaf shares the whole tree but the last wire, so the
# derate of the rest cancels out of its hold check.

# the scan flop that a net feeds, through any buffers that repair put on the way; those are noted, since
# the new order wires around them
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match $::scan_flop_prefix* $master]} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set found [scan_next [[$inst findITerm Y] getNet]]
    if {$found ne "NULL"} {
      lappend ::scan_buffers $inst
      return $found
    }
  }
  return NULL
}

# the input that ends a chain: the end pin or port itself, or the first of the buffers that drive it alone;
# a buffer that also drives logic stays where it is
proc chain_end {net end} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    set end [$inst findITerm A]
    set net [$end getNet]
  }
  return $end
}

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

set block [ord::get_db_block]
set scan_buffers {}
set hops_inside 0
set hops_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # the chain as stitched after placement
  set order {}
  set net $start
  while {[set inst [scan_next $net]] ne "NULL"} {
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[info exists scan_chain_ends]} {
    lassign [split [lindex $scan_chain_ends $chain] /] end_inst end_pin
    set end [[$block findInst $end_inst] findITerm $end_pin]
  } else {
    set end [$block findBTerm "scan_out\[$chain\]"]
  }
  set end [chain_end [$end getNet] $end]

  # leaves in the order in which the chain first meets them, head clocks first as before
  set leaves {}
  set index 0
  foreach inst $order {
    dict lappend leaves [clock_leaf $inst] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend ranked [list [expr {double($total) / [llength $members]}] $leaf]
  }
  set new_order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [dict get $leaves [lindex $entry 1]] {
      lappend new_order [lindex $member 1]
    }
  }

  # stitched again: each scan input from the output of the flop before it
  if {[llength $order]} {
    set start [[[lindex $order 0] findITerm SI] getNet]
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  $end disconnect
  set previous $start
  set previous_leaf ""
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    set leaf [clock_leaf $inst]
    if {$previous_leaf ne ""} {
      incr hops_total
      if {$leaf eq $previous_leaf} {
        incr hops_inside
      }
    }
    set previous_leaf $leaf
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_QN"]
    }
    set previous [$output getNet]
  }
  $end connect $previous
  puts "scan: chain $chain of [llength $new_order] flops over [dict size $leaves] clock leaves"
}

# buffers of the old hops that now drive nothing
set removed 0
foreach inst $scan_buffers {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan: $removed buffers of old hops removed"
puts "scan: $hops_inside of $hops_total shift hops inside one clock leaf"
