# power grid: rails and M5/M6 straps for the top's cells, M7 straps over the whole block down to the
# partitions' M6 pins, and the M8/M9 mesh under the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7

# M8 and M9 straps of each supply 2.5 um off the bump rows and columns, so that every pad of the
# array covers two straps of its own supply
set first_strap [expr {$bump_pitch / 2 - 2.5}]
foreach layer {M8 M9} {
  set settings [set strap_[string tolower $layer]]
  dict set settings -offset [expr {fmod($first_strap - $core_margin, [dict get $settings -pitch])}]
  add_pdn_stripe -grid core -layer $layer {*}$settings
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: supply pins on M6, joined by the top's M7 straps
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# strip macros: supply pins on M4, joined by straps that cross them and stay clear of the signal pin
# edge, M5 on a macro standing upright and M6 on one turned on its side
proc straps_over {length settings} {
  expr {int(($length - 2 * [dict get $settings -offset]) / [dict get $settings -pitch]) + 1}
}
foreach master $strip_masters {
  lassign [size_of $master] width
  define_pdn_grid -name $master -macro -cells $master -orient {R0 MY MX R180}
  add_pdn_stripe -grid $master -layer M5 {*}$strap_m5 -number_of_straps [straps_over $width $strap_m5]
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  define_pdn_grid -name ${master}_turned -macro -cells $master -orient {R90 R270 MXR90 MYR90}
  add_pdn_stripe -grid ${master}_turned -layer M6 {*}$strap_m6 -number_of_straps [straps_over $width $strap_m6]
  add_pdn_connect -grid ${master}_turned -layers {M4 M6}
  add_pdn_connect -grid ${master}_turned -layers {M6 M7} -cut_pitch 0.078
}
