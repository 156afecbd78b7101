foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# the libraries set the units of the kit's wire values
foreach library $::env(STDCELL_LIBS) {
  read_liberty $library
}
read_def $::env(DEF)

# the kit's wire values and via resistances, which the extraction takes from the technology
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_OUT)

set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend vias [format "%s %.1f" [$layer getName] [$layer getResistance]]
  }
}
set note [open $::env(NOTE_OUT) w]
puts $note "extraction rules [file tail $::env(EXTRACTION_RULES)], its only model; via resistance in ohms [join $vias {, }]"
close $note
