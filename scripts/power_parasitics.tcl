foreach library [concat $::env(LIBS)] {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STDCELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# wires of the placement, as the flow estimates them before the clock tree
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics estimated from placement: $::env(DEF) -> $::env(SPEF)"
