run,record,stage,core_clk_wns_ns,tns_ns,hold_slow_ns,hold_fast_ns,overflow,drc,utilization_pct,instances,cell_area_um2,mux2_1,dlygate4sd,floorplan_place_s,insertion_slow_ns,skew_slow_ns,hold_buffers,hold_buffer_area_pct,stage_s
1,place_1.rst,3_place,-3.57,-2969.24,0.447,0.153,,,54.3,59466,948713,38,0,369,,,,,
2,place_2.rst,3_place,-0.48,-18.15,0.432,0.146,,,54.3,59929,946592,53,0,416,,,,,
3,place_2.rst,3_place,-0.06,-0.50,0.453,0.152,,,54.3,59493,942804,56,0,439,,,,,
4,place_2.rst,3_place,-0.06,-0.50,0.453,0.152,,,54.3,59493,942804,56,0,463,,,,,
5,place_2.rst,3_place,0.00,-0.08,0.366,0.121,,,54.3,60806,975935,62,0,483,,,,,
6,place_2.rst,3_place,-0.03,-0.10,0.345,0.113,,,54.2,60109,972359,61,0,502,,,,,
7,place_3.rst,3_place,-0.025,-0.03,0.365,0.121,,,54.3,50084,824882,65,0,184,,,0,0.00,
8,cts_1.rst,4_cts,-0.048,-0.48,0.208,0.099,,,58.1,54021,943682,65,1151,,3.375,0.951,1151,1.99,73
8,route_1.rst,5_1_grt,0.113,0.00,-0.264,-0.118,0,,58.3,54443,948793,65,1270,,,,1270,2.19,239
8,route_1.rst,5_route,,,,,0,0,,,,,,,,,,,1416
9,cts_1.rst,4_cts,0.050,0.00,0.215,0.100,,,59.4,54531,985689,65,518,,2.287,0.450,518,0.86,84
9,final_1.rst,5_1_grt,0.194,0.00,0.036,-0.014,0,,59.6,55190,992000,65,600,,,,600,0.99,243
9,final_1.rst,6_final,-0.896,-31.96,0.178,0.046,0,0,59.6,55211,992114,65,600,,2.078,0.506,600,0.99,2524
10,final_2.rst,4_cts,0.026,0.00,-0.387,-0.402,,,59.5,54566,986988,65,523,,2.182,0.439,523,0.87,274
10,final_2.rst,6_final,-0.616,-4.97,0.221,0.030,0,0,59.7,55429,995893,65,663,,2.057,0.555,663,1.09,4253
11,final_3.rst,5_2_route (stopped),-2.183,-146.33,0.023,,0,,,,,,,,,,,,
12,final_4.rst,5_2_route (round 2 view),-0.884,-26.19,0.049,,0,,,,,,,,,,,,
13,final_5.rst,4_cts (global route stopped),-0.454,-8.36,0.092,,,,62.0,56706,1073591,55,484,,,,484,0.74,
14,final_5.rst,6_final,-0.078,-0.14,0.266,0.075,0,0,60.3,56257,1019802,55,828,,2.088,0.528,828,1.33,5577
15,final_6.rst,5_1_grt (stopped in detailed routing),-0.069,,,,0,,,,,,,,,,,,
16,final_6.rst,6_final,-0.243,-0.24,0.239,0.057,0,0,60.3,56420,1020406,55,886,,2.261,0.703,886,1.42,6779
17,final_6.rst,6_final (ECO; 25 open clock trunk nets),0.179,0.00,0.260,0.055,0,,60.3,56510,1021473,55,894,,2.054,0.723,894,1.43,4066
18,grt_1.rst,5_1_grt (4 threads),0.327,0.00,-0.053,,0,,60.2,56060,1016387,55,674,,2.362,0.547,674,1.08,
19,grt_1.rst,5_1_grt (4 threads),0.352,0.00,-0.068,,0,,60.1,55979,1014638,55,664,,2.424,0.581,664,1.07,
20,grt_1.rst,3_1_place_gp_skip_io (stopped: GPL-0305 with lane fences),,,,,,,,,,,,,,,,,
21,grt_1.rst,5_1_grt (4 threads),0.308,0.00,0.019,,0,,60.7,56137,1032259,55,680,,2.467,0.623,680,1.08,
22,grt_1.rst,5_1_grt (4 threads),0.384,0.00,-0.005,,0,,60.7,56183,1031987,55,714,,2.449,0.579,714,1.13,
23,final_7.rst,6_final,0.017,0.00,0.213,0.060,0,0,60.8,56495,1036068,55,894,,2.372,0.719,894,1.41,5595
24,grt_1.rst,5_1_grt (4 threads; run 23's placement),0.408,0.00,0.012,,0,,60.5,55928,1028090,55,273,,2.495,0.582,274,0.44,
25,grt_1.rst,5_1_grt (4 threads; run 23's placement),0.327,0.00,0.030,,0,,60.6,55881,1028279,55,278,,2.477,0.571,278,0.44,
26,grt_1.rst,5_1_grt (4 threads; run 23's placement),0.295,0.00,0.032,,0,,60.5,55854,1027362,55,271,,2.485,0.515,271,0.43,
27,grt_1.rst,5_1_grt (4 threads; run 23's placement),0.352,0.00,0.076,,0,,60.6,55881,1028329,55,276,,2.469,0.499,276,0.44,
29,grt_2.rst,5_1_grt (4 threads; run 23's placement),0.511,0.00,-0.357,,0,,57.4,55225,928793,55,245,,2.443,1.019,245,,
30,grt_2.rst,5_1_grt (4 threads; run 23's placement),0.571,0.00,0.049,,0,,57.9,55116,942784,55,249,,2.317,0.892,249,,
31,grt_2.rst,5_1_grt (4 threads; run 23's placement),0.530,0.00,0.049,,0,,58.5,55271,961948,55,237,,2.320,0.512,237,,
32,grt_2.rst,5_1_grt (4 threads; run 23's placement),0.513,0.00,0.040,,0,,57.6,54148,935568,55,213,,2.201,0.490,213,,
33,grt_2.rst,5_1_grt (4 threads; run 23's placement),0.529,0.00,0.046,,0,,57.9,54461,943454,55,223,,2.201,0.440,223,,
34,final_8.rst,6_final,0.024,0.00,0.310,0.061,0,0,58.0,54722,947015,55,412,,1.874,0.513,412,0.71,5040
35,final_9.rst,6_final,-0.114,-0.84,,0.052,0,,57.7,54246,937303,55,307,,1.729,0.449,307,0.53,
36,final_9.rst,5_2_route ECO pass 2 of 4 (8 threads; run 35's global route; stopped),-0.121,-0.94,,,0,,,,,,,,,,,,
37,final_10.rst,5_2_route route repair round 1 (make signoff of f1e3ab9; stopped),-0.878,-7.35,,,,,,,,,,,,,,,
38,final_10.rst,6_final (make signoff of bad1d60; flow's extracted view; sign-off stopped after its timing groups),0.174,0.00,,,,,57.7,54321,938910,55,294,,1.733,0.458,294,0.51,
39,final_10.rst,5_2_route route repair round 1 (7 threads; run 37's global route; one wire-sizing pass within 0.5 ns; stopped),-0.206,-2.62,,,,,,,,,,,,,,,
40,final_10.rst,5_2_route ECO pass 2 (8 threads; run 37's global route; wire sizing as in bad1d60),0.061,0.00,,,,,,,,,,,,,,,
41,final_11.rst,6_final (make signoff of 03c5d53; sign-off),0.174,0.00,,0.051,,0,57.7,54314,938910,55,294,,1.733,0.458,294,0.51,
42,handoff_1.rst,6_final (make eco views of 260948a in an empty build folder; sign-off clocks and power only),0.174,,,,,,,,,55,294,,1.733,0.458,,,
43,power_1.rst,6_final (clock buffers sized for their loads; sign-off clocks power slack electrical only),0.068,0.00,,0.088,,,,,,,,,2.036,0.548,356,0.63,
44,power_1.rst,6_final ECO of run 43 (kit update; sign-off clocks power slack electrical only),0.034,0.00,,0.011,,,,,,0,0,,2.090,0.556,,,
45,power_3.rst,6_final ECO of run 43 with power recovery (make eco of 8c9d99e; sign-off clocks power slack electrical only),0.025,0.00,,0.013,,,,,,0,0,,2.093,0.556,549,0.55,
46,power_3.rst,6_final base (make signoff of cf98411; sign-off),0.068,0.00,0.283,0.088,,0,57.0,54394,916441,55,356,,2.036,0.548,356,0.63,
46,power_3.rst,6_final ECO (make signoff of cf98411; sign-off),0.025,0.00,0.277,0.013,,0,56.7,54628,904756,0,0,,2.093,0.556,549,0.55,
47,handoff_2.rst,5_1_grt (expA: first port cells and sized skew branches on run 46's placement; global-route estimate; detailed route stopped after its first round),0.267,0.00,,,0,,,,,,,,,,,,
48,handoff_2.rst,5_1_grt (expB: with the reset trees; global-route estimate),0.253,0.00,,,0,,,,,,,,,,,,
49,handoff_2.rst,6_final base (make signoff of c397d2b; sign-off slack clocks electrical; power 95.806 mW on a copy with the tree nets renamed),0.154,0.00,0.292,0.004,,,,,,,,,2.173,0.590,,,
49,handoff_2.rst,6_final ECO (make signoff of c397d2b; sign-off slack clocks electrical; power 96.072 mW on a renamed copy),0.111,0.00,0.228,0.050,,,,,,0,0,,2.239,0.606,,,
50,handoff_2.rst,5_1_grt stopped (fe_clk port buffer on run 49's synthesis; hold repair RSZ-3009 at -0.883 ns in shift),,,,,,,,,,,,,,,,,
51,handoff_2.rst,6_final base (main's flow of eb1f962 on run 49's synthesis; flow's extracted view; no sign-off),0.235,0.00,,0.057,,,,,,,,,2.201,0.578,,,
52,handoff_2.rst,6_final base (make signoff of 6c849b5; sign-off; power 96.141 mW),0.235,0.00,0.289,0.057,,0,57.0,54463,916374,,,,2.201,0.578,361,0.65,
52,handoff_2.rst,6_final ECO (make signoff of 6c849b5; sign-off; power 96.386 mW; 2670 of 54470 changed),0.048,0.00,0.249,0.046,,0,56.6,54709,904547,,0,,2.275,0.599,558,0.56,
53,handoff_2.rst,6_1_fill ECO (bd0f407 with pin corridors; flow's extracted view; stopped before sign-off),0.057,0.00,,0.052,,,,,,,,,,,,,
54,handoff_3.rst,4_1_cts base (9748320's stages on run 52's 3_4_place_resized; port cells held; placement estimate),0.243,0.00,,,,,,,,,,,,,,,
55,handoff_3.rst,5_2_route base (run 52's routed base with the useful-skew trim; flow's extracted view),0.226,0.00,,0.051,,,,,,,,,2.076,0.446,,,
56,handoff_3.rst,6_final base (make signoff of 9748320; sign-off PASS; power 96.018 mW),0.060,0.00,0.304,0.068,,0,57.0,54405,915448,,,,2.088,0.480,347,0.62,
56,handoff_3.rst,6_final ECO (make signoff of 9748320; sign-off FAIL electrical 305 fF of 300; power 96.244 mW; 2710 of 54412 changed),0.083,0.00,0.229,0.052,,0,56.6,54685,903999,,,,2.151,0.491,562,0.56,
57,handoff_3.rst,6_final ECO (passes 4 and 5 again on run 56's copy with corridors in the last pass; partial sign-off),0.083,0.00,,0.050,,,,,,,,,,,,,
58,handoff_3.rst,6_final ECO (as run 57 with two rounds of corridors at four threads; partial sign-off),0.083,0.00,,0.050,,,,,,,,,,,,,
59,handoff_4.rst,6_final base (make signoff of 8186461; sign-off PASS; power 95.720 mW; own checks: skew and port cells fail),0.167,0.00,0.242,0.055,,0,,,911134,,,,2.157,0.678,346,0.62,
59,handoff_4.rst,6_final ECO (eco/eco.tcl of fb8ddc8 on run 59's base; sign-off PASS; power 95.974 mW; 2369 of 54149 changed; own checks: skew and port cells fail),0.108,0.00,0.209,0.040,,0,,,899556,,,,2.257,0.721,487,0.49,
60,handoff_5.rst,6_final base (make signoff of 79c3a60 stopped after the base GDS; flow figures; own checks by hand: useful-skew fails),0.267,0.00,,,,,,,911362,,,,2.078,0.428,355,0.64,
61,handoff_5.rst,5_2_route base (make signoff of b998458; the route session ended with a segmentation fault in the route repair's first round),,,,,,,,,,,,,,,,,
62,handoff_5.rst,6_final base (run 61's build at 0764e82 from the global route; partial sign-off; own checks pass),0.105,0.00,,0.068,,,,,911598,,,,2.059,0.428,357,0.64,
62,handoff_5.rst,6_final ECO (make eco on run 62's base; no sign-off; own checks pass; 2582 of 54182 changed),,,,,,,,,901677,,,,2.171,0.481,688,0.69,
63,handoff_5.rst,6_final base (make signoff of 0764e82; sign-off PASS; power 95.835 mW; every own check passes),0.105,0.00,,0.068,,0,,54175,911598,,,,2.059,0.428,357,0.64,
63,handoff_5.rst,6_final ECO (make signoff of 0764e82; sign-off PASS; power 96.080 mW; 2582 of 54182 changed; every own check passes),0.067,0.00,,0.046,,0,,54560,901677,,,,2.171,0.481,688,0.69,
64,handoff_6.rst,6_final base (make gds of ff3220c; no sign-off; check_antenna_gds fails: 4 gates over 200 on the GDS),,,,,,,,,,,,,,,,,
65,handoff_6.rst,5_1_grt base (make signoff of 6828f1f; stopped in global routing: RSZ-3006 on a dont_touch macro pin diode),,,,,,,,,,,,,,,,,
66,handoff_6.rst,6_final base (make signoff of 9c64729 stopped after the base GDS; 694 macro pin diodes and 336 load diodes; check_antenna_gds fails: 1 gate at 226.3),,,,,,,,,,,,,,,,,
67,handoff_7.rst,6_final base (make signoff of 543b9c6 stopped in the ECO and in the base sign-off's DRC; macro abstracts with their own wire; check_antenna_gds passes: no marker),,,,,,,,,,,,,,,,,
68,handoff_7.rst,6_final base and ECO (make signoff of 0a03acd stopped in the ECO sign-off; check_antenna_gds passes both GDS: no marker; base SIGNOFF PASS; every own check passes on both; figures of the base),0.062,0.00,0.197,0.014,,0,,,917858,,,,2.104,0.434,367,0.65,
