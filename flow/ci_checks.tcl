# CI checks on the globally placed design: constraints, macros and supplies
source [file dirname [info script]]/setup.tcl
load_stage gplace

set block [ord::get_db_block]
set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "ci: PASS $name"
  } else {
    incr failures
    puts "ci: FAIL $name: [llength $problems] found, such as [lrange $problems 0 4]"
  }
}

# constraints that match nothing
sta::with_output_to_variable sdc_log { load_constraints }
set problems {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing|STA-0366|STA-0363|STA-0364|STA-0365} $line]} {
    lappend problems [string trim $line]
  }
}
verdict "constraints match the design" $problems

# Unconstrained endpoints. An output port that is the source of a generated
# clock (the forwarded vout_clk) carries a clock, not data, and is left out.
set_parasitics
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      lappend clock_ports [get_property $source full_name]
    }
  }
}
sta::with_output_to_variable setup_log { check_setup -unconstrained_endpoints -verbose }
set problems {}
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne "" && [string trim $line] ni $clock_ports} {
    lappend problems [string trim $line]
  }
}
verdict "every endpoint constrained" $problems

# Macros lie fixed inside the core, on the 5 nm grid, in their row's
# orientation, and apart from each other.
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    lappend problems "$name off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "$name not fixed"
  }
  set orient [expr {[regexp {u_(lb[012]|ts[012])[./]} $name] ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], not $orient"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 13} {
  lappend problems "[llength $macros] macros, not 13"
}
verdict "13 macros legal" $problems

# every supply pin on its net, and each core net a connected grid
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
# The rails reach only legal cells, so the check legalizes a copy first.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {sta::with_output_to_variable grid_log { check_power_grid -net $net }} message]} {
    lappend problems "$net: $message"
  }
}
verdict "every supply pin connected" $problems

if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"
