# Hierarchical synthesis for the count of cells by structure
#   gatesyn tools/structure.tcl OUT_DIR THREADS keep|free [NAME=VALUE...] SOURCES...
set policy [lindex $argv 2]
set argv [lreplace $argv 2 2]
if {$policy ni {keep free}} {
    error "structure.tcl: the third word must be keep or free, not '$policy'"
}

# The flow's script runs as it is, with these commands wrapped. Every module
# keeps the borders of its text and the netlist is written by module. Under
# free, registers that are constant or equal to another bit may go, and
# reports/removed.tsv lists them.
rename set_keep_hierarchy flow_set_keep_hierarchy
proc set_keep_hierarchy {args} {
    flow_set_keep_hierarchy -all -ports
}

rename write_netlist flow_write_netlist
proc write_netlist {args} {
    flow_write_netlist [lindex $args end]
}

if {$policy eq "free"} {
    rename set_register_policy flow_set_register_policy
    proc set_register_policy {args} {
        flow_set_register_policy free
    }
    rename set_keep_registers flow_set_keep_registers
    proc set_keep_registers {args} {}
    rename synthesize flow_synthesize
    proc synthesize {args} {
        flow_synthesize {*}$args -removed [lindex $::argv 0]/reports/removed.tsv
    }
}

source tools/synth.tcl
