# Hand-off views of the routed chip, one kind a session
set view $::env(HANDOFF_VIEW)
if {$view eq "corner"} {
  set corners [list $::env(HANDOFF_CORNER)]
}
source [file dirname [info script]]/setup.tcl
load_stage final
set handoff $build/handoff
file mkdir $handoff

switch $view {
  abstract {
    write_abstract_lef $handoff/dsr_chip.lef
    write_verilog $handoff/dsr_chip.v
  }
  mode {
    # Each mode's constraints as the timer reads them on the routed chip,
    # loops and queries resolved.
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc $root/constraints/dsr_chip.common.sdc
    read_sdc $root/constraints/dsr_chip.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $handoff/dsr_chip.$mode.sdc
  }
  corner {
    # The timing model comes from the functional constraints without the
    # board driver, load and derates, which would otherwise be counted into
    # every arc of the model as well as by its user. Each corner has a
    # session of its own, so that no view takes another corner's delays.
    set corner [lindex $corners 0]
    set ::clock_tree_built 1
    read_sdc $root/constraints/dsr_chip.func.sdc
    set_propagated_clock [all_clocks]
    extract_routed
    write_spef $handoff/dsr_chip_$corner.spef
    write_timing_model -library_name dsr_chip_$corner $handoff/dsr_chip_$corner.lib
  }
  default {
    error "handoff: unknown view $view"
  }
}
