run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,synth,-225,,,,,14452,106580
001,place,-35.4,-3760.6,9.1,1.13,,16256,116162
002,synth,-225,,,,,14452,106580
002,place,-10.0,-63.8,13.7,,,16405,116400
002,cts,-81.3,-2207.5,4.7,,,16736,119423
002,groute,-53.0,-1306.6,14.3,0,,16822,120398
002,route,-33.9,-348.4,14.1,0,0,16958,122094
002,eco,-33.9,-353.6,14.1,0,0,17043,123148
002,final,-33.9,-354.7,14.1,0,0,17043,123148
002,signoff,-38.3,-141.6,14.0,,0,17043,123148
