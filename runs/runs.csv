run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,utilization_pct
plan outline,place,-0.253,-1.470,-0.711,2,not run,1.071,52.9
measured outline,place,-0.253,-1.460,-0.711,0,not run,1.072,51.9
trunk trimmed,place,-0.242,-1.431,-0.714,0,not run,1.072,51.9
pin registers at the pins,place,-0.260,-1.467,-0.718,0,not run,1.075,52.0
