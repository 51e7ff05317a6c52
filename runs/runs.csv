run,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,cells,power_mw
trial-d32-place-norepair,detail_place,-1.490,-64.250,-0.760,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
trial-d32-place,detail_place,0.480,0.000,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
trial-d64-place,detail_place,0.610,0.000,-0.760,not measured: not routed,not measured: not routed,564553,39812,not measured: stopped before the final layout
trial-d64-cts-stock,cts,-0.860,-7.790,-2.280,not measured: not routed,not measured: not routed,605523,42474,not measured: stopped before the final layout
d16-synth,synth,-0.27,not measured: synthesis gives its clock estimate only,not measured: synthesis gives its clock estimate only,not measured: not routed,not measured: not routed,213233,19084,not measured: synthesis only
d32-synth,synth,-0.27,not measured: synthesis gives its clock estimate only,not measured: synthesis gives its clock estimate only,not measured: not routed,not measured: not routed,269446,23475,not measured: synthesis only
d48-synth,synth,-0.27,not measured: synthesis gives its clock estimate only,not measured: synthesis gives its clock estimate only,not measured: not routed,not measured: not routed,326036,28025,not measured: synthesis only
d64-synth,synth,-0.27,not measured: synthesis gives its clock estimate only,not measured: synthesis gives its clock estimate only,not measured: not routed,not measured: not routed,380638,32642,not measured: synthesis only
d32-place,detail_place,0.600,0.000,-0.760,not measured: not routed,not measured: not routed,335611,27173,not measured: stopped before the final layout
d64-place-norepair,detail_place,-1.190,-43.080,-0.760,not measured: not routed,not measured: not routed,482558,38037,not measured: stopped before the final layout
d64-place,detail_place,0.680,0.000,-0.760,not measured: not routed,not measured: not routed,490148,40147,not measured: stopped before the final layout
backend-1-cts,cts,0.840,0.000,0.090,not measured: not routed,not measured: not routed,521469,43229,not measured: stopped before the final layout
backend-1-route,detail_route,0.650,0.000,0.110,0,0,529223,44402,not measured: stopped before the final layout
backend-6-cts,cts,0.970,0.000,-2.110,not measured: not routed,not measured: not routed,536721,43440,not measured: stopped before the final layout
backend-6-route,detail_route,0.910,0.000,-2.130,0,0,550806,46477,not measured: stopped before the final layout
backend-13-final,final,-1.909,-3.815,0.039,0,0,579221,50315,not measured: power check not run
backend-14-final,final,0.680,0.000,0.068,not measured: log not kept,0,567294,47611,not measured: power check stopped on nets without parasitics
backend-15-final,final,1.018,0.000,0.134,not measured: log not kept,0,578007,51691,113.77
clock-attempt1-route,global_route,not measured: global route failed,not measured: global route failed,not measured: global route failed,16%,not measured: global route failed,554345,51066,not measured: stopped before the final layout
clock-c1-route,global_route,not measured: global route failed,not measured: global route failed,not measured: global route failed,13%,not measured: global route failed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
clock-attempt3-route,detail_route,not measured: log not kept,not measured: log not kept,not measured: log not kept,0,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
closure-c2-final,final,1.150,0.000,0.123,not measured: log not kept,not measured: sign-off not run,not measured: log not kept,not measured: log not kept,not measured: sign-off not run
closure-rel-final,final,1.149,0.000,0.133,not measured: log not kept,0,565780,not measured: log not kept,not measured: log not kept
closure-final,final,1.136,0.000,0.105,0,0,568680,49728,114.37
release-1.0,final,1.136,0.000,0.105,0,0,568680,49728,114.37
clock-trees-final-0217bdd,final,0.116,0.000,0.108,0,0,626924,52884,135.36
release-1.1,final,0.116,0.000,0.108,0,0,626924,52884,135.36
power-recovery-5_4,final,0.122,0.000,0.108,0,0,621470,52884,135.2
clock-trees-1-2-a539a08,final,0.354,0.000,0.101,0,0,565635,49893,119.99
release-1.2,final,0.354,0.000,0.101,0,0,565635,49893,119.99
spares-7d10f26,final,0.509,0.000,0.111,not measured: log not kept,0,583019,50730,120.81
eco-1-3-ee65a1c,eco_final,0.506,0.000,0.111,0,0,583020,not measured: log not kept,120.83
clock-trees-1-3-c8b13ad,final,0.302,0.000,0.117,not measured: log not kept,not measured: log not kept,564439,not measured: log not kept,120.9 (estimate)
clock-trees-1-3-4cf171a,final,0.373,0.000,0.106,not measured: log not kept,not measured: log not kept,574148,not measured: log not kept,119.81
clock-trees-1-3-8bacdba,final,0.259,0.000,0.113,not measured: log not kept,not measured: log not kept,565426,not measured: log not kept,119.31
clock-trees-1-3-d2db8aa,final,0.805,0.000,0.111,not measured: log not kept,not measured: log not kept,566641,not measured: log not kept,119.59
release-1.3-base-68f08ec,final,0.452,0.000,0.116,0,0,568528,48556,119.82
eco-1-3-68f08ec,eco_final,0.452,0.000,0.116,0,0,568528,48556,119.85
int1-spares-power-90b682f,final,0.538,0.000,0.113,not measured: log not kept,not measured: log not kept,579112,not measured: log not kept,120.52
int2-power-aef0a8a,power,not measured: log not kept,not measured: log not kept,0.017,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped in the power stage recheck
release-1.3-make-signoff-26b5414,eco_final,0.452,0.000,0.116,0,0,568528,48556,119.85
release-1.4-b-ac23493,final,0.744,0.000,0.017,not measured: log not kept,not measured: log not kept,583740,not measured: log not kept,88.17
release-1.4-c-abd2998,power,not measured: log not kept,not measured: log not kept,0.025,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped in the power stage recheck
release-1.4-f-ad7cd3f,final,0.434,0.000,0.082,not measured: log not kept,not measured: log not kept,574382,not measured: log not kept,88.07
release-1.4-h-e3325b7,final,0.428,0.000,0.072,0,0,574157,not measured: log not kept,88.23
release-1.4-stitch-12380f1,final,0.665,0.000,0.024,not measured: log not kept,not measured: log not kept,594428,not measured: log not kept,91.4 (estimate)
release-1.4-third-crossing-0a8204d,final,0.229,0.000,0.120,not measured: log not kept,1,571750,not measured: log not kept,89.3 (estimate)
release-1.4-make-signoff-b0e0b72,final,0.428,0.000,0.072,0,0,574160,not measured: log not kept,88.23
release-1.4-l-reorder-5a2ffa6,final,0.420,0.000,0.070,0,0,573834,not measured: log not kept,88.18
release-1.4-m-first-549fe64,final,0.420,0.000,0.120,not measured: log not kept,1,not measured: log not kept,not measured: log not kept,not measured: log not kept
release-1.4-m-21f9e5f,final,0.420,0.000,0.120,0,0,572112,not measured: log not kept,87.98
release-1.4-make-signoff-c1ad74e,final,0.420,0.000,0.120,0,0,572112,not measured: log not kept,87.98
release-1.5-trial-12ns-6d05bb1,cts,1.010,0.000,not measured: log not kept,not measured: not routed,not measured: not routed,548198,not measured: log not kept,not measured: stopped before the final layout
release-1.5-trial-10ns-6d05bb1,cts,0.456,0.000,not measured: log not kept,not measured: not routed,not measured: not routed,576596,not measured: log not kept,not measured: stopped before the final layout
retiming-1-5-before-7886a5f,cts,0.456,0.000,not measured: log not kept,not measured: not routed,not measured: not routed,576596,not measured: log not kept,not measured: stopped before the final layout
retiming-1-5-31b1fde,detail_place,"not measured: two classes given, products -0.115 and read-back -0.048",not measured: log not kept,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
retiming-1-5-4b92a7b,detail_place,"not measured: two classes given, products -0.587 and read-back +0.721",not measured: log not kept,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
retiming-1-5-after-d0c17f5,cts,"not measured: seven classes given, the worst +0.343",0.000,not measured: log not kept,not measured: not routed,not measured: not routed,572921,not measured: log not kept,not measured: stopped before the final layout
constraints-1-5-864be0b-12ns,final,0.968,0.000,0.095,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
route-mend-1-5-a1-d3df1c3,final,0.194,0.000,not measured: log not kept,not measured: log not kept,0,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
route-mend-1-5-a2-e4a498e,final,0.194,0.000,not measured: log not kept,not measured: log not kept,0,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
route-mend-1-5-b-289fdb5,final,0.194,0.000,not measured: log not kept,not measured: log not kept,0,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
route-mend-1-5-a3-c1b07af,final,0.194,0.000,not measured: log not kept,not measured: log not kept,0,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
placement-1-5-before-98a31ce,route,0.230,not measured: log not kept,0.100,0,0,575108,50648,not measured: stopped at the route stage
placement-1-5-after-5d89863,route,0.010,not measured: log not kept,0.110,0,0,594279,52283,not measured: stopped at the route stage
placement-1-5-first-regs-with-table,route,0.160,not measured: log not kept,not measured: log not kept,"not measured: log not kept (5,210 edges over the adjusted capacity)",not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-first-wide-table,route,-0.810,not measured: log not kept,not measured: log not kept,"not measured: log not kept (6,462 edges over the adjusted capacity)",not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-first-clock-south,route,-1.060,not measured: log not kept,not measured: log not kept,"not measured: log not kept (6,123 edges over the adjusted capacity)",not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-first-regs-ahb-gap,detail_place,"not measured: 4,984 paths to the table failing before the repair",not measured: log not kept,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
placement-1-5-second-base-871680d,route,0.080,not measured: log not kept,0.110,not measured: log not kept (520 edges over the adjusted capacity),0,575967,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-second-first-form-e866124,route,-0.140,not measured: log not kept,0.112,"not measured: log not kept (6,017 edges over the adjusted capacity)",0,586436,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-second-first-form-classes-e866124,detail_place,"not measured: classes given, the worst -1.292 (read-back)",not measured: log not kept,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
placement-1-5-second-form-8b7755c,route,0.470,not measured: log not kept,0.121,0,0,594125,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-second-regs-own-box,route,0.680,not measured: log not kept,not measured: log not kept,"not measured: log not kept (2,716 edges over the adjusted capacity)",not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-second-regs-column,route,0.430,not measured: log not kept,not measured: log not kept,"not measured: log not kept (3,206 edges over the adjusted capacity)",not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped at the route stage
placement-1-5-second-routability,route,0.150,not measured: log not kept,not measured: log not kept,"not measured: log not kept (5,014 edges over the adjusted capacity)",not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: stopped at the route stage
clock-trees-1-5-base-98a31ce,final,0.194,0.000,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,104.1 (estimate)
clock-trees-1-5-t4a-65cac94,final,0.183,0.000,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,106.8 (estimate)
clock-trees-1-5-t4b-4c1a3d3,final,0.451,0.000,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,107.6 (estimate)
clock-trees-1-5-t4b-6-threads-4c1a3d3,eco,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
clock-trees-1-5-s1-e7567ee,final,0.233,0.000,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,107.3 (estimate)
clock-trees-1-5-s2-e7567ee,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,108.4 (estimate)
clock-trees-1-5-s3-e7567ee,power,0.000,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,not measured: stopped in the power stage recheck
clock-trees-1-5-r1-b97fc6e,cts,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
clock-trees-1-5-r2-b97fc6e,cts,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: not routed,not measured: not routed,not measured: log not kept,not measured: log not kept,not measured: stopped before the final layout
clock-trees-1-5-q1-15136b2,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,107.3 (estimate)
clock-trees-1-5-q2-15136b2,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,107.1 (estimate)
clock-trees-1-5-q3-15136b2,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,105.8 (estimate)
release-1.5-base-33321a2,final,0.482,0.000,not measured: log not kept,not measured: log not kept,0,not measured: log not kept,not measured: log not kept,106.82
release-1.5-rec1-7d3cea5,final,0.208,0.000,not measured: log not kept,not measured: log not kept,not measured: sign-off routing check not run,not measured: log not kept,not measured: log not kept,105.51
release-1.5-ant1-e2b5eb5,final,0.237,0.000,0.083,not measured: log not kept,0,573349,not measured: log not kept,100.80
release-1.5-int15-ee92380,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,110.83
release-1.5-int15b-fa74f81,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,113.68
release-1.5-rc1-0d3a2d5,final,0.260,0.000,0.055,not measured: log not kept,not measured: log not kept,598393,not measured: log not kept,106.40
release-1.5-rc1-seed2-0d3a2d5,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
release-1.5-rc1-seed3-0d3a2d5,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
release-1.5-rc2-0a355a6,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,110.60
release-1.5-release-36a76a4,final,0.237,0.000,0.083,not measured: log not kept,0,573349,not measured: log not kept,100.80
release-1.5-release-seed2-36a76a4,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
release-1.5-release-seed3-36a76a4,final,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: log not kept,not measured: sign-off power check not run
release-1.5-make-signoff-c1bd5bf,final,0.237,0.000,0.083,not measured: log not kept,0,573349,not measured: log not kept,100.80
placement-1-6-ports-seed1-e0a6e11,final,0.493,0.000,0.123,"not measured: log not kept (2,403 edges over the adjusted capacity)",not measured: sign-off drc not run,601874,not measured: log not kept,104.90
placement-1-6-ports-seed2-e0a6e11,final,0.533,0.000,0.132,"not measured: log not kept (1,256 edges over the adjusted capacity)",not measured: sign-off drc not run,593365,not measured: log not kept,102.58
placement-1-6-ports-seed3-e0a6e11,final,0.496,0.000,0.145,"not measured: log not kept (1,294 edges over the adjusted capacity)",not measured: sign-off drc not run,613948,not measured: log not kept,106.31
release-1.6-a-5e229fa,final,0.414,0.000,0.146,"not measured: log not kept (2,642 edges over the adjusted capacity)",0,594274,not measured: log not kept,102.02
release-1.6-norecovery-5ec4fce,final,0.608,0.000,0.150,0,not measured: sign-off drc not run,not measured: not read by make reports,not measured: log not kept,103.31
release-1.6-release-5ec4fce,final,0.366,0.000,0.136,0,0,594597,51335,102.01
release-1.6-seed2-5ec4fce,final,0.423,0.000,0.152,not measured: log not kept,not measured: sign-off drc not run,595869,not measured: log not kept,102.06
release-1.6-seed3-5ec4fce,final,0.421,0.000,0.155,not measured: log not kept,not measured: sign-off drc not run,602046,not measured: log not kept,104.45
release-1.6-make-signoff-7aa4cbb,final,0.366,0.000,0.136,0,0,594597,51335,102.01
release-1.7-compact-first-5eb2a1b,final,0.285,0.000,0.151,not measured: build folder reused,not measured: sign-off drc not run,604616,not measured: build folder reused,104.11
release-1.7-compact-seed2-7fc6ead,final,0.487,0.000,0.145,0,not measured: sign-off drc not run,596085,51634,102.66
release-1.7-compact-seed3-7fc6ead,final,0.590,0.000,0.147,0,not measured: sign-off drc not run,594364,51292,102.74
release-1.7-compact-seed4-7fc6ead,final,0.577,0.000,0.150,0,not measured: sign-off drc not run,590471,50651,102.62
release-1.7-compact-13468f0,final,0.487,0.000,0.145,0,0,596085,51634,102.66
release-1.7-block-7fc6ead,final,0.366,0.000,0.136,0,0,594597,51335,102.01
release-1.7-block-seed2-7fc6ead,final,0.490,0.000,0.149,0,not measured: sign-off drc not run,not measured: sign-off placement check not run,51662,102.05
release-1.7-block-seed3-7fc6ead,final,0.326,0.000,0.142,0,not measured: sign-off drc not run,not measured: sign-off placement check not run,51748,104.44
release-1.7-compact-seed1-7fc6ead,power,not measured: power stage stopped (recheck 0.403),not measured: power stage stopped,not measured: power stage stopped,0,not measured: sign-off drc not run,not measured: power stage stopped,not measured: power stage stopped,not measured: stopped before the final layout
release-1.8-block-4bad6e1,final,0.469,0.000,0.145,0,0,596933,51263,102.22
release-1.8-compact-first-4bad6e1,final,0.558,0.000,0.134,0,0,597197,not measured: final DEF replaced by the root trunk stage's,102.69
release-1.8-compact-root-fb54f89,root trunk stage,0.407,0.000,0.120,0,not measured: stopped by the rechecks,not measured: stopped by the rechecks,not measured: stopped by the rechecks,not measured: stopped before the final layout
release-1.8-compact-dca6194,final,0.557,0.000,0.118,0,0,597197,50837,102.76
release-1.8-block-rebuild-50d1dd5,final,0.469,0.000,0.145,0,0,596933,51263,102.22
release-1.8-compact-rebuild-50d1dd5,final,0.557,0.000,0.118,0,0,597197,50837,102.76
release-1.9-block-first-3335658,final,0.469,0.000,0.145,0,0,5.9693e+05,not measured: final DEF replaced by the next build,102.22
release-1.9-compact-first-3335658,final,0.557,0.000,0.118,0,0,5.972e+05,not measured: final DEF replaced by the next build,102.76
release-1.9-block-second-f9e3a65,final,0.327,0.000,0.138,0,0,597616,not measured: final DEF replaced by the next build,102.11
release-1.9-compact-second-f9e3a65,final,0.491,0.000,0.122,0,0,594054,51508,102.00
release-1.9-block-west20-0f386a4,final,0.520,0.000,0.145,0,0,602632,not measured: final DEF replaced by the next build,102.85
release-1.9-block-west10-uncommitted,final,0.441,0.000,0.136,not measured: slack and power checks alone,not measured: slack and power checks alone,601742,not measured: build folder removed,102.79
release-1.9-block-eec87fa,final,0.469,0.000,0.145,0,0,596933,51263,102.22
release-1.9-compact-eec87fa,final,0.557,0.000,0.118,0,0,597197,50837,102.76
