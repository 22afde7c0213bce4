run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,utilization_pct
plan outline,place,-0.253,-1.470,-0.711,2,not run,1.071,52.9
measured outline,place,-0.253,-1.460,-0.711,0,not run,1.072,51.9
trunk trimmed,place,-0.242,-1.431,-0.714,0,not run,1.072,51.9
pin registers at the pins,place,-0.260,-1.467,-0.718,0,not run,1.075,52.0
six kernel sets,place,-0.256,-1.445,-0.715,1,not run,1.030,51.3
group trees balanced,cts,not read,not read,not read,not run,not run,not read,not read
functional repair,repair,1.186,0.000,0.051,not run,not run,1.121,52.6
routed,route,-0.433,-1.597,0.070,3,16,not read,not read
routed ECO,final,-0.252,-0.699,0.089,3,16,1.122,52.6
packer fix and kept reset bypass,place,-0.283,-1.6,-0.712,1,not run,1.030,51.3
pad nets without bond pad plates and TopMetal1 offset,route,-0.004,-0.006,0.030,2,0,not read,not read
first sign-off layout,final,0.111,0.000,0.085,2,0,not read,not read
test-mode hold stages and SPI mux on its group root,final,0.111,0.000,0.118,3,0,not read,not read
port budgets from the pad pin,final,-0.099,-0.099,0.116,not read,0,not read,not read
reset tree by place and delay line beside the muxes,final,-0.111,-0.111,0.093,not read,0,not read,not read
reset tree under a root buffer and balance on global routes,final,0.473,0.000,0.091,7,0,1.125,52.6
test_mode buffer,final,0.507,0.000,0.092,8,0,1.124,52.6
video I/O registers at their pads (110 MHz),final,0.036,0.000,0.094,11,0,1.129,52.7
classifier paths cut at 110 MHz (commit 51b8e45),place,-1.137,-6.810,-0.712,2,not run,not read,51
110 MHz layout: whole sign-off at both grades (signoff-5),final,0.052,0.000,0.083,8,0,1.136,52.8
release run of 2.0 (commit 0d21035; 110 MHz signed off),final,0.053,0.000,0.083,8,0,1.136,52.8
release run of 2.0 (commit 9441db3; both grades signed off),final,0.053,0.000,0.083,8,0,1.136,52.8
release run of 2.1 (commit c71b36a; both grades signed off),final,0.040,0.000,0.078,7,0,1.170,53.3
release run of 2.2 (commit 943a5cf; both grades signed off),final,0.044,0.000,0.085,7,0,1.180,53.4
release run of 2.3 (commit 087074d; both grades signed off),final,0.039,0.000,0.086,8,0,1.181,53.4
release run of 2.4 (commit ab0da72; both grades signed off),final,0.042,0.000,0.086,7,0,1.181,53.4
