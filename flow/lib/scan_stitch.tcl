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

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_prefix* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# one strip of the core for each chain, by x; each chain runs north in the west half of its strip and back
# south in the east half, so that it starts and ends near its pins on the south edge
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set previous [net_of_port $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of_pin $block [$inst findITerm QN]]
  }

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
  puts "scan: chain $chain has [llength $order] flops"
}

source $::env(FLOW_DIR)/lib/save.tcl
