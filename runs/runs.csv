run,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,cells
trial-d32-place-norepair,detail_place,-1.490,-64.250,-0.760,,,,
trial-d32-place,detail_place,0.480,0.000,,,,,
trial-d64-place,detail_place,0.610,0.000,-0.760,,,564553,39812
trial-d64-cts-stock,cts,-0.860,-7.790,-2.280,,,605523,42474
d16-synth,synth,-0.27,,,,,213233,19084
d32-synth,synth,-0.27,,,,,269446,23475
d48-synth,synth,-0.27,,,,,326036,28025
d64-synth,synth,-0.27,,,,,380638,32642
d32-place,detail_place,0.600,0.000,-0.760,,,335611,27173
d64-place-norepair,detail_place,-1.190,-43.080,-0.760,,,482558,38037
d64-place,detail_place,0.680,0.000,-0.760,,,490148,40147
