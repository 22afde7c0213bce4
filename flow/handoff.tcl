# Hand-off views of the routed chip, one kind a session
set view $::env(HANDOFF_VIEW)
if {$view eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set corners {}
}
source [file dirname [info script]]/setup.tcl

# Liberty of the corner
# The shared setup names the slow and fast views only, so the typical corner
# is added to its table here and every corner is read by this script.
if {$view eq "corner"} {
  dict set corner_suffix typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  if {![dict exists $corner_suffix $corner]} {
    error "handoff: unknown corner $corner"
  }
  set suffix [dict get $corner_suffix $corner]
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
  read_liberty $platform/lib/sg13g2_io_[dict get $suffix io].lib
  foreach cell $sram_cells {
    read_liberty $sram_kit/lib/${cell}_[dict get $suffix sram].lib
  }
}

load_stage final
set handoff $build/handoff
file mkdir $handoff

switch $view {
  abstract {
    write_abstract_lef $handoff/dsr_chip.lef
    # The netlist serves timing and simulation. The bond pads and the pad
    # ring's corner and filler cells hold no logic and have no timing view,
    # and the extraction leaves the bond pads out, so they are left out here
    # too and every net of the netlist finds its parasitics in the SPEF.
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $handoff/dsr_chip.v
  }
  mode {
    # Each mode's constraints at one speed grade (DSR_GRADE) as the timer
    # reads them on the routed chip, loops and queries resolved.
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc $root/constraints/dsr_chip.common.sdc
    read_sdc $root/constraints/dsr_chip.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $::env(HANDOFF_SDC)
  }
  corner {
    # The timing model comes from the functional constraints of one speed
    # grade (DSR_GRADE) without the board driver, load and derates, which
    # would otherwise be counted into every arc of the model as well as by
    # its user. Each corner has a session of its own, so that no view takes
    # another corner's delays. The SPEF does not depend on the grade and is
    # written only where HANDOFF_SPEF names it.
    set ::clock_tree_built 1
    read_sdc $root/constraints/dsr_chip.func.sdc
    set_propagated_clock [all_clocks]

    # The extraction takes each cut layer's resistance from the technology
    # LEF, as sign-off does, in place of the platform's 2 ohm.
    puts "handoff: via resistances [lef_via_resistances]"
    extract_routed
    if {[info exists ::env(HANDOFF_SPEF)]} {
      write_spef $::env(HANDOFF_SPEF)
    }
    set model $::env(HANDOFF_LIB)
    write_timing_model -library_name [file rootname [file tail $model]] $model
  }
  default {
    error "handoff: unknown view $view"
  }
}
