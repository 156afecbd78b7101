set label "hold stages $::env(DESIGN)"

proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

if {![file readable $::env(DB)]} {
  fail "missing stage database '$::env(DB)'"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "unreadable stage database '$::env(DB)': $message"
}

# hold buffers of one stage database with their cell, place and nets
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(eco_)?hold_?[0-9]+$} [$inst getName]]} continue
  set nets {}
  foreach pin {A Y} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $micron}] \
    [expr {double($y) / $micron}] {*}$nets] "\t"]
  incr count
}
close $out
puts "hold stages: $count hold buffers in $::env(DB)"
