# Shift-mode hold at the capturing pins
set mode shift
set previous balance
source [file dirname [info script]]/test_hold.tcl
