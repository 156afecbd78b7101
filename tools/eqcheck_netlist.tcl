# the scan outputs go, since the RTL ties them low
foreach library [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match $::env(REMOVED_PORTS) [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(NETLIST_OUT)
