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
003,synth,24,,,,,12491,90964
003,place,-28.6,-294.5,13.3,,,13823,96045
003,cts,-73.8,-1501.0,15.0,,,14286,99863
003,groute,-68.6,-1332.5,15.0,0,,14411,101300
003,route,-64.5,-1172.5,17.7,0,0,14632,104068
003,eco,-64.6,-1182.2,17.7,0,0,14658,104388
003,final,-64.6,-1182.2,17.7,0,0,14658,104388
003,signoff,-62.5,-1053.0,17.6,,0,14658,104388
004,synth,,,,,,12420,91129
004,place,8.9,0.0,10.7,,,13963,96972
004,cts,0.0,0.0,15.0,,,14396,100813
004,route,2.7,0.0,17.3,0,0,14627,103596
004,eco,2.7,0.0,17.3,0,0,14723,104776
004,final,2.7,0.0,17.3,0,0,14723,104776
004,signoff_slack,5.9,0.0,17.2,,,14584,104776
005,synth,,,,,,12420,89956
005,place,11.2,0.0,11.1,,,13887,94662
005,cts,0.8,0.0,14.5,,,14230,97322
005,route,22.9,0.0,18.0,0,0,14438,99898
005,eco,22.5,0.0,18.0,0,0,14520,100907
005,final,22.5,0.0,18.0,0,0,14520,100907
005,signoff,21.8,0.0,18.0,,0,14381,100907
006,synth,,,,,,12420,89956
006,place,11.2,0.0,11.1,,,13887,94662
006,cts,0.8,0.0,14.5,,,14230,97322
006,route,22.9,0.0,18.0,0,0,14438,99898
006,eco,22.5,0.0,18.0,0,0,14520,100907
006,final,22.5,0.0,18.0,0,0,14520,100907
006,signoff,21.8,0.0,18.0,,0,14381,100907
007,synth,,,,,,12420,89956
007,place,11.2,0.0,11.1,,,13887,94662
007,cts,0.8,0.0,14.5,,,14230,97322
007,route,22.9,0.0,18.0,0,0,14438,99898
007,eco,22.5,0.0,18.0,0,0,14520,100907
007,final,22.5,0.0,18.0,0,0,14520,100907
007,signoff,21.8,0.0,18.0,,0,14381,100907
009,synth,,,,,,12420,89956
009,place,11.2,0.0,11.1,,,13887,94662
009,cts,0.8,0.0,14.5,,,14230,97322
009,groute,15.6,0.0,15.0,0,,,
009,route,19.0,0.0,18.0,0,0,14474,100166
009,eco,18.9,0.0,18.0,0,0,14552,101123
009,recover,10.2,0.0,17.9,0,0,14552,101123
009,final,10.2,0.0,17.9,0,0,14552,101123
009,signoff,9.9,0.0,17.9,,0,14413,101123
010,synth,,,,,,12420,89956
010,place,11.2,0.0,11.1,,,13887,94662
010,cts,0.8,0.0,14.5,,,14230,97322
010,groute,15.6,0.0,15.0,0,,,
010,route,19.0,0.0,18.0,0,0,14474,100166
010,eco,18.9,0.0,18.0,0,0,14552,101123
010,recover,10.2,0.0,17.9,0,0,14552,101123
010,final,10.2,0.0,17.9,0,0,14552,101123
010,signoff,9.9,0.0,17.9,,0,14413,101123
012,synth,,,,,,12420,89956
012,place,13.6,0.0,9.7,,,14070,96064
012,cts,0.5,0.0,15.0,,,14461,99314
012,groute,15.6,0.0,15.2,0,,,
012,route,17.6,0.0,18.1,0,0,14675,102045
012,eco,17.6,0.0,18.1,0,0,14757,103074
012,recover,10.0,0.0,18.0,0,0,14757,103074
012,final,10.0,0.0,18.0,0,0,14757,103074
012,signoff,10.3,0.0,18.0,,0,14617,103074
013,synth,,,,,,12420,89956
013,place,13.6,0.0,9.7,,,14070,96064
013,cts,0.5,0.0,15.0,,,14461,99314
013,groute,15.6,0.0,15.2,0,,,
013,route,17.6,0.0,18.1,0,0,14675,102045
013,eco,17.6,0.0,18.1,0,0,14757,103074
013,recover,10.0,0.0,18.0,0,0,14757,103074
013,final,10.0,0.0,18.0,0,0,14757,103074
013,signoff,10.3,0.0,18.0,,0,14617,103074
014,final,10.0,0.0,18.0,0,0,14757,103074
014,patch,10.0,0.0,18.0,0,0,14757,103074
014,signoff,10.3,0.0,18.0,,0,14617,103074
017,final,10.0,0.0,18.0,0,0,14757,103074
017,patch,10.0,0.0,18.0,0,0,14757,103074
017,signoff,10.3,0.0,18.0,,0,14617,103074
018,synth,,,,,,12465,90659
019,place_a,-2.6,-2.6,6.3,,,14082,
019,cts_a,4.4,0.0,14.9,,,,
019,route_a,16.1,0.0,18.1,0,0,,
019,signoff_a,10.1,0.0,18.1,,,,
019,synth_b,,,,,,11545,84664
019,place_b,8.3,0.0,3.4,,,,
019,synth,,,,,,11199,81862
019,place,10.5,0.0,4.1,,,12639,
019,cts,5.9,0.0,15.0,,,13072,
019,route,13.8,0.0,17.5,0,0,13184,
020,synth,,,,,,11199,81862
020,place,10.5,0.0,4.1,,,12639,
020,cts,5.9,0.0,15.0,,,13072,
020,route,13.8,0.0,17.5,0,0,13184,
020,final,10.0,0.0,17.5,0,0,13142,93350
020,signoff,10.0,0.0,17.5,,0,13142,93350
021,final,10.0,0.0,17.5,0,0,13142,93350
021,signoff,10.0,0.0,17.5,,0,13142,93350
023,place,-0.9,,8.6,,,12531,85338
023,final,8.4,0.0,17.5,0,0,,
024,cts,0.7,,15.0,,,13118,
024,route,13.9,0.0,17.2,0,0,13275,
024,final,6.9,0.0,16.8,0,0,13261,93863
024,signoff,6.6,0.0,17.0,,0,13261,93863
025,final,7.0,0.0,16.8,0,0,13261,93863
025,signoff,6.8,0.0,17.0,,0,13261,93863
026,final,10.1,0.0,17.8,0,0,13447,94985
026,signoff,10.0,0.0,17.8,,0,13447,94985
027,final,10.1,0.0,17.8,0,0,13447,94985
027,signoff,10.0,0.0,17.8,,0,13447,94985
028,final,10.1,0.0,16.6,0,0,13187,92489
028,signoff,9.8,0.0,16.6,,0,13187,92489
029,final,10.1,0.0,16.6,0,0,13187,92489
029,signoff,9.8,0.0,16.6,,0,13187,92489
