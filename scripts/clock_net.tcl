set label "clock net $::env(REGISTERS)"

proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

foreach file [concat $::env(LIBS) [list $::env(DB) $::env(SDC) $::env(SPEF)]] {
  if {![file readable $file]} {
    fail "missing input '$file'"
  }
}

# the routed level at the typical corner, clocks propagated, wires as extracted
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set parasitics [read_spef $::env(SPEF)]
set block [ord::get_db_block]

proc ps {value} {
  format %.1f $value
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

# slew of a clock pin, the worse edge, and its rising arrival, in the libraries' ps
proc pin_figures {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $slew] || ![string is double -strict $arrival]} {
    fail "no slew or arrival at [get_full_name $pin]"
  }
  list $slew $arrival
}

# the named registers: every instance whose name starts with the given prefix and has a clock pin
set registers {}
foreach inst [$block getInsts] {
  if {[string equal -length [string length $::env(REGISTERS)] $::env(REGISTERS) [$inst getName]]} {
    if {[clock_pin $inst] ne "NULL"} {
      lappend registers $inst
    }
  }
}
if {![llength $registers]} {
  fail "no register named $::env(REGISTERS)*"
}

# the nets that clock them, each with its driver, wire and load, and every register on it
set nets [dict create]
foreach inst $registers {
  set net [[clock_pin $inst] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock net"
  }
  dict set nets [$net getName] $net
}
set worst_slew 0
set rows {}
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fail "clock net $name has no driver"
  }
  set capacitance [get_property [get_nets $name] capacitance]
  puts [format "net %s driven by %s (%s), %.1f fF, %d pins" $name [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] $capacitance [llength [$net getITerms]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    if {[clock_pin $inst] eq "NULL" || [clock_pin $inst] ne $iterm} continue
    lassign [pin_figures $iterm] slew arrival
    set named [expr {[lsearch -exact $registers $inst] >= 0}]
    lappend rows [list $name [string map {\\ {}} [$inst getName]] $named $slew $arrival]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
}

# arrival of the named registers against the other registers on their nets
set named_arrivals [lmap row $rows { expr {[lindex $row 2] ? [lindex $row 4] : [continue]} }]
set other_arrivals [lmap row $rows { expr {[lindex $row 2] ? [continue] : [lindex $row 4]} }]
puts [format "%-52s %6s %9s %9s" register named "slew ps" "arrival ps"]
foreach row [lsort -index 4 -real $rows] {
  lassign $row net name named slew arrival
  puts [format "%-52s %6s %9s %9s" $name [expr {$named ? "yes" : "no"}] [ps $slew] [ps $arrival]]
}
set summary [format "%d registers on %d nets, slew at most %s ps, arrival %s to %s ps" [llength $named_arrivals] \
  [dict size $nets] [ps $worst_slew] [ps [tcl::mathfunc::min {*}$named_arrivals]] [ps [tcl::mathfunc::max {*}$named_arrivals]]]
if {[llength $other_arrivals]} {
  append summary [format ", their %d neighbours %s to %s ps" [llength $other_arrivals] \
    [ps [tcl::mathfunc::min {*}$other_arrivals]] [ps [tcl::mathfunc::max {*}$other_arrivals]]]
}
if {$worst_slew > $::env(SLEW_LIMIT)} {
  fail "$summary, over $::env(SLEW_LIMIT) ps"
}
puts "PASS $label: $summary (limit $::env(SLEW_LIMIT) ps)"
