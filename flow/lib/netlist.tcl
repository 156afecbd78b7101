read_db $::env(STAGE_IN)

# fill, decap and tap cells have no signal pin; they stay in the layout and out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] cell types without signal pins left out"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
