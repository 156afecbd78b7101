set label "power classes $::env(DESIGN)"

proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

if {![file readable $::env(DB)] || [file size $::env(DB)] == 0} {
  fail "missing database '$::env(DB)'"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "unreadable database '$::env(DB)': $message"
}
set block [ord::get_db_block]

# the clock network: every buffer, inverter and clock gate reached from a clock port through the clock
# input of a gate or the input of a buffer, down to the clock pins of the registers and partitions
set clock_cells [dict create]
set clock_pins [dict create]
set nets {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port '$port' in $::env(DB)"
  }
  lappend nets [$bterm getNet]
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      dict set clock_cells [$inst getName] clock_gate
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      dict set clock_cells [$inst getName] clock_buffer
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } else {
      dict set clock_pins "[$inst getName]/$pin" 1
    }
  }
}

# every instance with its class and threshold; hold buffers carry the names that the repair gives them
set out [open $::env(OUT) w]
puts $out "instance,master,class,threshold"
set count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set threshold -
  regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> threshold
  if {[$master isBlock]} {
    set class block
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set class physical
  } elseif {[dict exists $clock_cells $name]} {
    set class [dict get $clock_cells $name]
  } elseif {[regexp {^(eco_)?hold_?[0-9]+$} $name]} {
    set class hold_buffer
  } elseif {[string match ICG* $master_name]} {
    fail "$name ($master_name) is a clock gate off the clock tree"
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    if {![dict exists $clock_pins $name/CLK]} {
      fail "$name ($master_name) is a register whose clock pin no clock port reaches"
    }
    set class register
  } else {
    set class logic
  }
  if {$class ni {block physical} && $threshold eq "-"} {
    fail "$name ($master_name) has no threshold in its master's name"
  }
  puts $out [join [list [string map {\\ {}} $name] $master_name $class $threshold] ,]
  dict incr count $class
}
close $out

foreach class {clock_gate clock_buffer register hold_buffer logic} {
  if {![dict exists $count $class]} {
    fail "no instance of class $class in $::env(DB)"
  }
}
dict for {class number} $count {
  puts [format "class %-13s %6d" $class $number]
}
puts "PASS $label: [llength [$block getInsts]] instances, [dict size $clock_cells] on the clock tree from\
  $::env(CLOCK_PORTS), see $::env(OUT)"
