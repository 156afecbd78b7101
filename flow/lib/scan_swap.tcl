source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

# every flop but the synchronizer stages becomes the scan flop of its size and threshold
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $flop_pattern [[$inst getMaster] getName] -> variant]} continue
  if {[lsearch -glob $scan_exclude $name] >= 0} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_flop_prefix$variant] $name]
  if {$group ne "NULL"} { $group addInst $scan_flop }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# gates that synthesis inferred come with their test input tied low
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_input [$inst findITerm SE]
  set tie [$test_input getNet]
  if {$tie eq $scan_enable} continue
  $test_input disconnect
  $test_input connect $scan_enable
  incr rewired
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    if {[llength [lsearch -all -inline -not [lmap iterm [$driver getITerms] {$iterm getNet}] NULL]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
}

global_connect
puts "scan: $swapped flops swapped, $rewired clock gates put on scan_en"

source $::env(FLOW_DIR)/lib/save.tcl
