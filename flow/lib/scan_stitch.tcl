source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set block [ord::get_db_block]

proc net_of_pin {block iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc net_of_port {block name} {
  set port [$block findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

# scan flops with their places; flops of the head clocks come first in their chain, so that a chain
# changes clock once
set head {}
if {[info exists scan_head_clocks]} {
  read_sdc $::env(SDC)
  foreach cell [all_registers -cells -clock [get_clocks $scan_head_clocks]] {
    dict set head [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_prefix* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [dict exists $head [$inst getName]]]
  }
}

# one strip of the core for each chain, by x; each chain runs north in the west half of its strip and back
# south in the east half, so that it starts and ends near its pins on the south edge
proc snake {flops} {
  set half [expr {[llength $flops] / 2}]
  concat \
    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set order [concat [snake [lsearch -all -inline -index 3 $strip 1]] [snake [lsearch -all -inline -index 3 $strip 0]]]

  set previous [net_of_port $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of_pin $block [$inst findITerm QN]]
  }

  if {[info exists scan_chain_ends]} {
    # the chain goes on into the pin that the scan input fed, such as a partition's chain
    lassign [split [lindex $scan_chain_ends $chain] /] end_inst end_pin
    set end [[$block findInst $end_inst] findITerm $end_pin]
    $end disconnect
    $end connect $previous
  } else {
    # the scan output leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain has [llength $order] flops, [llength [lsearch -all -index 3 $strip 1]] of them first"
}

source $::env(FLOW_DIR)/lib/save.tcl
