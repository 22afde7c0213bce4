# Opens, dead ends and rings in the routed metal, counted by the router's own checker
set wiring_faults [check_wiring]
puts "wiring: $wiring_faults faults"
