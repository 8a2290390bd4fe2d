run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,synth,-225,,,,,14452,106580
001,place,-35.4,-3760.6,9.1,1.13,,16256,116162
