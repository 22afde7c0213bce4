# Power grid: Metal1 rails, TopMetal1/TopMetal2 ring and mesh, Metal5 straps over the SRAMs
source [file dirname [info script]]/setup.tcl
load_stage scan

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the twelve core supply pads through the ring
# The ring's two 10 um lines run side by side along each side, horizontal on
# TopMetal2, and the kit's rule TM2.bR asks for 5.0 um of TopMetal2 space beside
# a line wider than 5.0 um over a run of more than 50 um. So the rings lie 5 um
# apart, and the inner ring 6 um off the core, which keeps it 6.1 um from the
# last TopMetal2 strap, 6 um wide and ending 0.1 um inside the core's top edge.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The TopMetal1 offset keeps every strap at least 2 um clear of the SRAMs'
# side edges. A strap across an edge with rows beside it takes TopVia1 cuts
# from both the SRAM grid's Metal5 straps and the rail stacks, which overlap
# (the router's cut short and spacing markers east of CL1 at x = 3290 um).
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 6.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars.
# Horizontal Metal5 straps cross them every 12 um, close enough that three
# land on the 39 um periphery strip that alone carries VDD!, and join the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

# TopMetal1 straps against the SRAM side edges that have rows beside them
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set open_edges {}
foreach inst $macros {
  set outline [$inst getBBox]
  set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach edge [list [$outline xMin] [$outline xMax]] side {-1 1} {
    set x [expr {$edge + $side * [dbu 1.0]}]
    if {$x <= [$core xMin] || $x >= [$core xMax]} {
      continue
    }
    set covered 0
    foreach other $macros {
      set box [$other getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_edges [list $edge [$inst getName]]
    }
  }
}
set clashes {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] != [dbu 6.0]} {
        continue
      }
      foreach item $open_edges {
        lassign $item edge name
        if {$edge > [$box xMin] - [dbu 2.0] && $edge < [$box xMax] + [dbu 2.0]} {
          lappend clashes [format "%s strap at %.2f um, edge of %s" $net [um [$box xMin]] $name]
        }
      }
    }
  }
}
if {[llength $clashes] > 0} {
  error "power: TopMetal1 straps on SRAM edges: [join $clashes {; }]"
}

save_stage power
