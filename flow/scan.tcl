# Scan flop swap: every flop to its scan twin, scan inputs tied off until stitching
source [file dirname [info script]]/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# The kit has no scan flop without a reset. Synthesis gives every register a
# reset pin, tied off where the RTL has none, so every flop has a twin here.
set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# one tie for the scan data and enable pins until the chains are stitched
set tie_lo [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie_lo findITerm L_LO] connect $tie_net

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    # The scan twin has two more pins, which swapMaster refuses, so the flop is
    # made anew under its own name and takes over the old connections.
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCD] connect $tie_net
    [$inst findITerm SCE] connect $tie_net
    incr swapped
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
# Placement repair would buffer the tie's thousands of loads, so it is kept out.
$tie_net setDoNotTouch 1
$tie_lo setDoNotTouch 1
global_connect
puts "scan: $swapped flops swapped to scan flops"
if {[llength $left] > 0} {
  puts "scan: [llength $left] sequential cells without a scan twin: [lrange $left 0 9]"
}

save_stage scan
