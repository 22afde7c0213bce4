# Capture-mode hold at the capturing pins
set mode capture
set previous hold_shift
source [file dirname [info script]]/test_hold.tcl
