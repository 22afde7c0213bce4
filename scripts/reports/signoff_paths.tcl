# Port and group paths of one mode and corner, timed on the inputs of a sign-off run
package require json
package require sha256

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/reports/timing_paths.tcl
set run [file normalize $::env(PATHS_RUN)]
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out [file normalize $::env(PATHS_OUT)]
file mkdir $out

proc fail {message} {
  puts "paths: FAIL $message"
  exit 1
}

# Inputs of the analysis
# The run's own script names them. Its paths lie in the run folder as it was
# written and in the checkout that the run timed, so both are mapped to the
# folders given here, and each constraint file is checked against the digest
# that the run recorded for it.
set script $run/timing/$mode/$corner/sta.tcl
if {![file isfile $script]} {
  fail "no $script"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $script]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set ::so::(here|odb|libs|spef|sdc|vars|root|helper) } $line]} {
    $reader eval $line
  }
}
close $handle
foreach name {here odb libs spef sdc vars root helper} {
  if {![$reader eval [list info exists ::so::$name]]} {
    fail "$script sets no ::so::$name"
  }
  set input($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
set old_run [file dirname [file dirname [file dirname $input(here)]]]
proc mapped {path} {
  global old_run run input root
  foreach {from to} [list $old_run $run $input(root) $root] {
    if {[string first $from/ $path] == 0} {
      return $to/[string range $path [string length $from/] end]
    }
  }
  return $path
}

set handle [open $run/report.json]
set recorded [dict get [json::json2dict [read $handle]] inputs]
close $handle
set sdc_files {}
foreach file $input(sdc) {
  set relative [string range $file [string length $input(root)/] end]
  set path $root/$relative
  if {![dict exists $recorded $relative]} {
    fail "the run recorded no digest of $relative"
  }
  if {[sha2::sha256 -hex -filename $path] ne [dict get $recorded $relative]} {
    fail "$relative differs from the file that the run timed"
  }
  lappend sdc_files $path
}

set tsv [open $out/paths.tsv w]
tsv_row $tsv session signoff $mode $corner
foreach path [concat $input(libs) [list $input(odb) $input(spef)] $sdc_files] {
  if {![file isfile [mapped $path]]} {
    fail "no input [mapped $path]"
  }
  tsv_row $tsv input [mapped $path]
}

# Analysis as the run set it up
foreach lib $input(libs) {
  read_liberty [mapped $lib]
}
read_db [mapped $input(odb)]
set spef [mapped $input(spef)]
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
source $input(helper)
set ::clock_tree_built 1
foreach {name value} $input(vars) {
  set ::$name $value
  set ::env($name) $value
}
cd $root
foreach file $sdc_files {
  source $file
}
cd $out
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# A load set after an arrival query reaches the timer only once the SPEF is
# read again, so the run reads it twice and so do we.
read_parasitics $spef

# Endpoint and port slacks
file delete $out/ports.rpt $out/groups.rpt
write_slacks $tsv $out/ports.rpt
set handle [open $run/timing/$mode/$corner/sta.tsv]
foreach line [split [read $handle] "\n"] {
  lassign [split $line "\t"] kind side value
  if {$kind eq "worst"} {
    set own [in_ns [sta::worst_slack_cmd $side]]
    if {abs($own - $value) > 2e-6} {
      fail "worst $side slack $own ns, the run's $value ns"
    }
    set matched($side) $own
  }
}
close $handle
if {[array size matched] != 2} {
  fail "no worst slacks in the run's sta.tsv"
}

# Worst paths by group
# Registers include the SRAM macros, so a group's startpoints are every
# clock pin, and its endpoints are flop or macro inputs alone.
set clock_pins [all_registers -clock_pins]
set flop_inputs {}
set macro_inputs {}
foreach pin [all_registers -data_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_inputs $pin
  } else {
    lappend flop_inputs $pin
  }
}

# The SRAM reads start at the macros' clock pins and end at any flop, and the
# diffusion loop runs from the error register back into it.
set macro_clocks {}
set loop_clocks {}
set loop_inputs {}
foreach pin $clock_pins {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_clocks $pin
  } elseif {[string match {u_core.u_rescreen.error_reg\[*} [get_full_name $pin]]} {
    lappend loop_clocks $pin
  }
}
foreach pin $flop_inputs {
  if {[string match {u_core.u_rescreen.error_reg\[*} [get_full_name $pin]]} {
    lappend loop_inputs $pin
  }
}
set groups [list \
  register_to_register [list $clock_pins $flop_inputs] \
  input_to_register [list [all_inputs -no_clocks] $flop_inputs] \
  register_to_output [list $clock_pins [all_outputs]] \
  register_to_macro [list $clock_pins $macro_inputs] \
  sram_read [list $macro_clocks $flop_inputs] \
  diffusion_loop [list $loop_clocks $loop_inputs]]
set index 0
foreach side {max min} {
  foreach {group pins} $groups {
    lassign $pins from to
    if {[llength $from] == 0 || [llength $to] == 0} {
      fail "no start or end pins for $group"
    }
    set rank 0
    set seen {}
    foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 3 -sort_by_slack] {
      set pin [get_full_name [$end pin]]
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      append_path $out/groups.rpt $end
      tsv_row $tsv group $group $side $rank [in_ns [$end slack]] [get_full_name [get_property $end startpoint]] $pin $index
      incr index
      if {[incr rank] == 3} {
        break
      }
    }
  }
}

tsv_row $tsv end
close $tsv
puts "paths: $mode $corner, worst setup $matched(max) ns and hold $matched(min) ns, as in the run"
