run,date,block,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
top-01-outline,2026-12-22,nfb_top,place,-2.282,-45.700,-0.763,,,5604573
top-02-notch-pins,2026-12-22,nfb_top,drt,0.946,0.000,0.049,0,53,5761388
top-03-strip-330,2026-12-22,nfb_top,finish,0.851,0.000,0.069,0,0,5767792
top-04-strip-260,2026-12-22,nfb_top,finish,1.232,0.000,0.061,0,0,5770737
slice-01-scan-enable,2026-12-22,nfb_slice,place,-0.256,-143.238,0.050,,,734784
slice-02-full-size,2026-12-22,nfb_slice,finish,0.439,0.000,0.103,0,0,749931
slice-03-port-registers,2026-12-22,nfb_slice,finish,0.477,0.000,0.109,0,0,749441
slice-04-early-signoff,2026-12-22,nfb_slice,place,0.403,0.000,0.091,,,740944
top-05-partition-abstract,2026-12-22,nfb_top,finish,1.067,0.000,0.101,0,0,5479437
slice-05-port-buffers,2026-12-22,nfb_slice,finish,0.432,0.000,0.124,0,0,750031
slice-06-grid,2026-12-22,nfb_slice,finish,0.437,0.000,0.125,0,0,750025
slice-07-openroad-options,2026-12-22,nfb_slice,finish,0.443,0.000,0.123,0,0,749931
top-06-openroad-options,2026-12-22,nfb_top,finish,1.180,0.000,0.097,0,0,5477177
top-07-flat-timing,2026-12-22,nfb_top,flat,0.729,0.000,0.091,,,
top-08-partition-repeaters,2026-12-22,nfb_top,finish,1.400,0.000,0.099,0,0,5491026
signoff-06,2026-12-22,nfb_slice,signoff,0.499,0.000,0.138,0,0,749931
signoff-06,2026-12-22,nfb_top,signoff,0.958,0.000,0.098,0,0,5493334
top-11-port-buffers,2026-12-22,nfb_top,finish,0.945,0.000,0.100,0,0,5494450
signoff-07,2026-12-22,nfb_slice,signoff,0.499,0.000,0.138,0,0,749931
signoff-07,2026-12-22,nfb_top,signoff,0.973,0.000,0.099,0,0,5494450
antenna-02-release,2026-12-22,nfb_top,antenna,,,,,0,
top-12-vss-drop,2026-12-22,nfb_top,finish,1.006,0.000,0.104,0,0,5496776
release-1.1,2026-12-22,nfb_slice,signoff,0.448,0.000,0.113,0,0,757022
release-1.1,2026-12-22,nfb_top,signoff,0.838,0.000,0.099,0,0,5501976
release-1.2,2026-12-23,nfb_slice,signoff,0.448,0.000,0.113,0,0,757022
release-1.2,2026-12-23,nfb_top,signoff,0.838,0.000,0.099,0,0,5501976
respin-1.2,2026-12-23,nfb_top,signoff,0.414,0.000,0.090,0,0,5501374
power-02-clock-gating,2026-12-23,nfb_slice,finish,0.452,0.000,0.110,0,0,742091
power-02-clock-gating,2026-12-23,nfb_top,finish,0.775,0.000,0.060,0,0,5481950
power-03-clock-tree,2026-12-23,nfb_slice,finish,0.462,0.000,0.099,0,0,733643
power-03-clock-tree,2026-12-23,nfb_top,finish,1.203,0.000,0.103,0,0,5481205
power-04-register-enables,2026-12-23,nfb_slice,finish,0.442,0.000,0.098,0,0,737927
power-04-register-enables,2026-12-23,nfb_top,finish,1.001,0.000,0.096,0,0,
release-1.3,2026-12-23,nfb_slice,signoff,0.532,0.000,0.107,0,0,737927
release-1.3,2026-12-23,nfb_top,signoff,0.625,0.000,0.105,0,0,5486956
area-02-partition-outline,2026-12-23,nfb_slice,finish,0.401,0.000,0.094,0,0,739743
area-02-partition-outline,2026-12-23,nfb_slice,finish,0.386,0.000,0.114,0,0,739072
area-03-strip-outline,2026-12-23,nfb_top,finish,0.807,0.000,0.096,0,0,5324403
area-03-strip-outline,2026-12-23,nfb_top,finish,0.076,0.000,0.132,0,0,5338396
area-03-strip-outline,2026-12-23,nfb_top,finish,0.094,0.000,0.081,0,0,5333256
area-04-pilot-sram,2026-12-23,nfb_top,finish,0.594,0.000,0.090,0,0,5333871
area-04-pilot-sram,2026-12-23,nfb_top,finish,0.496,0.000,0.094,0,0,5337005
area-04-pilot-sram,2026-12-23,nfb_top,finish,0.992,0.000,0.069,0,0,5335252
area-05-hold-repair,2026-12-23,nfb_top,finish,0.076,0.000,0.097,0,0,5335940
area-05-hold-repair,2026-12-23,nfb_top,finish,1.161,0.000,0.061,0,0,5332625
antenna-03-release-1.4,2026-12-23,nfb_top,gds,,,,,0,
release-1.4,2026-12-23,nfb_slice,signoff,0.476,0.000,0.121,0,0,739072
release-1.4,2026-12-23,nfb_top,signoff,0.991,0.000,0.069,0,0,5335252
speed-01-time-budget,2026-12-23,nfb_slice,signoff,-0.545,-21.327,0.121,,,739072
speed-01-time-budget,2026-12-23,nfb_top,signoff,-0.034,-0.050,0.069,,,5335252
speed-02-partition,2026-12-23,nfb_slice,finish,0.356,0.000,0.107,0,0,738948
speed-02-partition,2026-12-23,nfb_slice,drt,0.364,0.000,0.109,0,,739224
speed-02-partition,2026-12-23,nfb_slice,finish,-0.138,-18.615,0.107,0,0,741073
speed-02-partition,2026-12-23,nfb_slice,finish,0.438,0.000,0.107,0,0,738928
speed-03-corner-wires,2026-12-23,nfb_top,signoff-timing,0.123,0.000,0.089,0,,5337892
speed-03-corner-wires,2026-12-23,nfb_top,signoff-timing,0.534,0.000,0.089,0,0,5339403
speed-04-preamble-port-count,2026-12-23,nfb_top,signoff-timing,0.390,0.000,0.078,0,,5341501
speed-05-top-repair,2026-12-23,nfb_top,signoff-timing,0.585,0.000,0.089,0,,5338148
release-1.5,2026-12-23,nfb_slice,signoff,0.470,0.000,0.111,0,0,738928
release-1.5,2026-12-23,nfb_top,signoff,0.585,0.000,0.089,0,0,5338148
antenna-04-release-1.5,2026-12-23,nfb_top,gds,,,,,0,
speed-06-top-hold,2026-12-23,nfb_top,signoff-timing,0.689,0.000,0.066,0,,5338148
nw-01-outline,2026-12-23,nfb_top_nw,drt,0.527,0.000,0.104,0,0,
nw-02-crossings,2026-12-23,nfb_top_nw,route-trial,,,,0,0,
nw-03-signoff,2026-12-23,nfb_top_nw,signoff,0.441,0.000,0.067,0,0,5351248
release-1.6,2026-12-23,nfb_slice,signoff,0.470,0.000,0.111,0,0,738928
release-1.6,2026-12-23,nfb_top,signoff,0.742,0.000,0.076,0,0,5333773
release-1.6,2026-12-23,nfb_top_nw,signoff,0.441,0.000,0.067,0,0,5351248
mbist-02-bist-clock,2026-12-24,nfb_slice,signoff,0.492,0.000,0.116,0,0,759349
release-1.7,2026-12-24,nfb_slice,signoff,0.514,0.000,0.109,0,0,759349
release-1.7,2026-12-24,nfb_top,signoff,0.449,0.000,0.057,0,0,5359044
release-1.7,2026-12-24,nfb_top_nw,signoff,0.191,0.000,0.055,0,0,5368932
release-1.8,2026-12-25,nfb_slice,signoff,0.466,0.000,0.104,0,0,758827
release-1.8,2026-12-25,nfb_top,signoff,0.403,0.000,0.051,0,0,5490836
release-1.8,2026-12-25,nfb_top_nw,signoff,0.486,0.000,0.053,0,0,5502990
verify-06,2026-12-25,nfb_slice,signoff,0.466,0.000,0.104,0,0,758827
verify-06,2026-12-25,nfb_top,signoff,0.403,0.000,0.051,0,0,5490836
verify-06,2026-12-25,nfb_top_nw,signoff,0.486,0.000,0.053,0,0,5502990
