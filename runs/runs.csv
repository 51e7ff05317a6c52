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
backend-1-cts,cts,0.840,0.000,0.090,,,521469,43229
backend-1-route,detail_route,0.650,0.000,0.110,0,0,529223,44402
backend-6-cts,cts,0.970,0.000,-2.110,,,536721,43440
backend-6-route,detail_route,0.910,0.000,-2.130,0,0,550806,46477
backend-13-final,final,-1.909,-3.815,0.039,0,0,579221,50315
backend-14-final,final,0.680,0.000,0.068,,0,567294,47611
backend-15-final,final,1.018,0.000,0.134,,0,578007,51691
clock-attempt1-route,global_route,,,,16%,,554345,51066
clock-c1-route,global_route,,,,13%,,,
clock-attempt3-route,detail_route,,,,0,,,
closure-c2-final,final,1.150,0.000,0.123,,,,
closure-rel-final,final,1.149,0.000,0.133,,0,565780,
closure-final,final,1.136,0.000,0.105,0,0,568680,49728
release-1.0,final,1.136,0.000,0.105,0,0,568680,49728
clock-trees-final-0217bdd,final,0.116,0.000,0.108,0,0,626924,52884
release-1.1,final,0.116,0.000,0.108,0,0,626924,52884
power-recovery-5_4,final,0.122,0.000,0.108,0,0,,
clock-trees-1-2-a539a08,final,0.354,0.000,0.101,0,0,565635,49893
release-1.2,final,0.354,0.000,0.101,0,0,565635,49893
spares-7d10f26,final,0.509,0.000,0.111,,0,583019,50730
eco-1-3-ee65a1c,eco_final,0.506,0.000,0.111,0,0,583020,
clock-trees-1-3-c8b13ad,final,0.302,0.000,0.117,,,564439,
clock-trees-1-3-4cf171a,final,0.373,0.000,0.106,,,574148,
clock-trees-1-3-8bacdba,final,0.259,0.000,0.113,,,565426,
clock-trees-1-3-d2db8aa,final,0.805,0.000,0.111,,,566641,
release-1.3-base-68f08ec,final,0.452,0.000,0.116,0,0,568528,48556
eco-1-3-68f08ec,eco_final,0.452,0.000,0.116,0,0,568528,48556
int1-spares-power-90b682f,final,0.538,0.000,0.113,,,579112,
int2-power-aef0a8a,power,,,,,,,
release-1.3-make-signoff-26b5414,eco_final,0.452,0.000,0.116,0,0,568528,48556
release-1.4-b-ac23493,final,0.744,0.000,0.017,,,583740,
release-1.4-c-abd2998,power,,,,,,,
release-1.4-f-ad7cd3f,final,0.434,0.000,0.082,,,574382,
release-1.4-h-e3325b7,final,0.428,0.000,0.072,0,0,574157,
release-1.4-stitch-12380f1,final,0.665,0.000,0.024,,,594428,
release-1.4-third-crossing-0a8204d,final,0.229,0.000,0.120,,1,571750,
release-1.4-make-signoff-b0e0b72,final,0.428,0.000,0.072,0,0,574160,
release-1.4-l-reorder-5a2ffa6,final,0.420,0.000,0.070,0,0,573834,
release-1.4-m-first-549fe64,final,0.420,0.000,0.120,,1,,
release-1.4-m-21f9e5f,final,0.420,0.000,0.120,0,0,572112,
release-1.4-make-signoff-c1ad74e,final,0.420,0.000,0.120,0,0,572112,
release-1.5-trial-12ns-6d05bb1,cts,,,,,,548198,
release-1.5-trial-10ns-6d05bb1,cts,,,,,,576596,
retiming-1-5-before-7886a5f,cts,,,,,,576596,
retiming-1-5-31b1fde,detail_place,,,,,,,
retiming-1-5-4b92a7b,detail_place,,,,,,,
retiming-1-5-after-d0c17f5,cts,,,,,,572921,
constraints-1-5-864be0b-12ns,final,0.968,0.000,0.095,,,,
route-mend-1-5-a1-d3df1c3,final,0.194,0.000,,,0,,
route-mend-1-5-a2-e4a498e,final,0.194,0.000,,,0,,
route-mend-1-5-b-289fdb5,final,0.194,0.000,,,0,,
route-mend-1-5-a3-c1b07af,final,0.194,0.000,,,0,,
placement-1-5-before-98a31ce,route,0.230,,0.100,0,0,575108,50648
placement-1-5-after-5d89863,route,0.010,,0.110,0,0,594279,52283
placement-1-5-first-regs-with-table,route,0.160,,,,,,
placement-1-5-first-wide-table,route,-0.810,,,,,,
placement-1-5-first-clock-south,route,-1.060,,,,,,
placement-1-5-first-regs-ahb-gap,detail_place,,,,,,,
placement-1-5-second-base-871680d,route,0.080,,0.110,,0,575967,
placement-1-5-second-first-form-e866124,route,-0.140,,0.112,,0,586436,
placement-1-5-second-first-form-classes-e866124,detail_place,,,,,,,
placement-1-5-second-form-8b7755c,route,0.470,,0.121,0,0,594125,
placement-1-5-second-regs-own-box,route,0.680,,,,,,
placement-1-5-second-regs-column,route,0.430,,,,,,
placement-1-5-second-routability,route,0.150,,,,,,
clock-trees-1-5-base-98a31ce,final,0.194,0.000,,,,,
clock-trees-1-5-t4a-65cac94,final,0.183,0.000,,,,,
clock-trees-1-5-t4b-4c1a3d3,final,0.451,0.000,,,,,
clock-trees-1-5-t4b-6-threads-4c1a3d3,eco,,,,,,,
clock-trees-1-5-s1-e7567ee,final,0.233,0.000,,,,,
clock-trees-1-5-s2-e7567ee,final,,,,,,,
clock-trees-1-5-s3-e7567ee,power,0.000,,,,,,
clock-trees-1-5-r1-b97fc6e,cts,,,,,,,
clock-trees-1-5-r2-b97fc6e,cts,,,,,,,
clock-trees-1-5-q1-15136b2,final,,,,,,,
clock-trees-1-5-q2-15136b2,final,,,,,,,
clock-trees-1-5-q3-15136b2,final,,,,,,,
release-1.5-base-33321a2,final,0.482,0.000,,,0,,
release-1.5-rec1-7d3cea5,final,0.208,0.000,,,,,
release-1.5-ant1-e2b5eb5,final,0.237,0.000,0.083,,0,573349,
release-1.5-int15-ee92380,final,,,,,,,
release-1.5-int15b-fa74f81,final,,,,,,,
release-1.5-rc1-0d3a2d5,final,0.260,0.000,0.055,,,598393,
release-1.5-rc1-seed2-0d3a2d5,final,,,,,,,
release-1.5-rc1-seed3-0d3a2d5,final,,,,,,,
release-1.5-rc2-0a355a6,final,,,,,,,
release-1.5-release-36a76a4,final,0.237,0.000,0.083,,0,573349,
release-1.5-release-seed2-36a76a4,final,,,,,,,
release-1.5-release-seed3-36a76a4,final,,,,,,,
release-1.5-make-signoff-c1bd5bf,final,0.237,0.000,0.083,,0,573349,
placement-1-6-ports-seed1-e0a6e11,final,0.493,0.000,0.123,,,601874,
placement-1-6-ports-seed2-e0a6e11,final,0.533,0.000,0.132,,,593365,
placement-1-6-ports-seed3-e0a6e11,final,0.496,0.000,0.145,,,613948,
release-1.6-a-5e229fa,final,0.414,0.000,0.146,,0,594274,
release-1.6-norecovery-5ec4fce,final,0.608,0.000,0.150,,,,
release-1.6-release-5ec4fce,final,0.366,0.000,0.136,,0,594597,
release-1.6-seed2-5ec4fce,final,0.423,0.000,0.152,,,,
release-1.6-seed3-5ec4fce,final,0.421,0.000,0.155,,,,
release-1.6-make-signoff-7aa4cbb,final,0.366,0.000,0.136,,0,594597,
