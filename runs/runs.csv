run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,loop_wns_ps,record
01,sse_slice rev A (three output blocks as placeholders),global placement,-2234.1,-8858931.4,-9.4,0.10,not routed,12331,76300,53.0,77.6,01_first_placement.rst
02,sse_slice rev A E=6,global placement,-333.4,-441158.9,-9.2,0.10,not routed,14331,62852,50.2,114.4,02_synthesis_six_engines.rst
03,sse_slice rev A E=6 (reset pin unregistered),placement,-18.9,-230.6,5.0,,not routed,14305,62650,50.2,90.6,03_first_repair.rst
04,sse_slice rev A E=6,placement,-0.1,-0.1,4.8,,not routed,14455,63353,50.7,108.8,04_registered_reset.rst
05,sse_slice rev A E=6,clock tree,0.5,0.0,4.9,,not routed,14906,67388,52.3,97.5,05_clock_tree.rst
06,sse_slice rev A E=6,global route,-0.0,-0.0,5.0,0,not routed,14922,67575,52.3,73.0,06_global_route.rst
L1,sse_slice rev A E=6 (loop block restructured),placement,-1.1,-1.1,4.9,,not routed,14559,63935,50.8,318.4,loop_restructuring.rst
L2,sse_slice rev A E=6 (loop block restructured),global route,-0.0,-0.0,5.0,0,not routed,15038,68282,52.7,197.9,loop_restructuring.rst
07,sse_slice rev A E=6,detailed route (lost at fill),,,,0,4,,,,,07_detailed_route.rst
top_01,sse_top (slice floorplan views),placement,-1749.4,-22896.1,-6.8,,not routed,5431,40122,87.6,,top_01_placement.rst
top_03,sse_top (slice placed views),placement,-36.6,-103.5,-6.6,,not routed,5772,39945,87.6,,top_03_placement.rst
top_04,sse_top (slice placed views),global route probe,,,,21241,not routed,,,,,top_04_global_route.rst
top_05,sse_top (central fence; slice clock tree views),placement repair (not legalized),-928.0,-169205.3,,,not routed,,,,,top_05_central_fence.rst
top_06,sse_top (row-free spine; slice clock tree views),placement repair (not legalized),-186.1,-56220.6,,,not routed,,,,,top_06_open_spine.rst
08,sse_slice rev A E=6 restructured loop,placement,-0.7,-0.7,4.9,,not routed,14569,64013,51.1,304.9,08_restructured_loop.rst
08,sse_slice rev A E=6 restructured loop,clock tree,1.0,0.0,4.9,,not routed,15036,68258,52.7,259.8,08_restructured_loop.rst
08,sse_slice rev A E=6 restructured loop,global route,0.1,0.0,4.9,0,not routed,15050,68419,52.8,216.6,08_restructured_loop.rst
top_07,sse_top (spine blocked in global placement; slice global route views),placement,-561.1,-211105.0,-7.1,,not routed,,41161,87.7,,top_07_spine_blockage.rst
top_07,sse_top (placement of top_07; M8 as global router top layer without capacity),global route without repair (ideal clocks),-1246.7,-438559.3,,0,not routed,,,,,top_07_spine_blockage.rst
top_08,sse_top (spine and outer channels blocked in global placement),placement,-993.3,-261140.8,-6.7,,not routed,,41669,87.7,,top_08_channel_blockage.rst
top_09,sse_top (placement of top_07; own clock script),clock tree (hold repair stopped RSZ-0060),-702.7,-199859.0,-724.2,,not routed,,,,,top_09_clock_tree.rst
top_10,sse_top (open spine; density 0.55; timing-driven),placement,-117.4,-755.4,-6.7,,not routed,,40036,87.6,,top_10_open_spine_placement.rst
top_10,sse_top (placement of top_10; M8 as global router top layer without capacity),global route probe (5 congestion iterations),-244.9,-25329.4,-6.2,16439,not routed,,,,,top_10_open_spine_placement.rst
top_11,sse_top (spine blocked in global placement; density 0.55; timing-driven),placement,-617.8,-218017.2,-7.1,,not routed,,40505,87.6,,top_10_open_spine_placement.rst
top_12,sse_top (open spine as run 10; slice global route views),placement,-204.9,-1566.9,-6.7,,not routed,,39975,87.6,,top_12_central_region.rst
top_12,sse_top (open spine as run 10; slice floorplan views),global route probe (5 congestion iterations),-150.0,-36784.4,-6.2,16854,not routed,,39975,87.6,,top_12_central_region.rst
top_12,sse_top (central region; slice global route views),placement,-42.3,-618.3,-5.5,,not routed,,39439,87.7,,top_12_central_region.rst
top_12,sse_top (central region; slice global route views),global route probe (5 congestion iterations),-130.6,-9376.8,-5.0,0,not routed,,39439,87.7,,top_12_central_region.rst
top_13,sse_top (placement of top_12 without scan repeaters; -no_insertion_delay),clock tree,-154.6,-1693.1,4.3,,not routed,,46283,87.9,,top_13_clock_tree.rst
top_13,sse_top (placement of top_12 without scan repeaters; gate insertion counted),clock tree,-181.6,-2030.2,4.8,,not routed,,45949,87.9,,top_13_clock_tree.rst
top_13,sse_top (placement of top_12; gate insertion counted),clock tree,-153.9,-1398.0,4.8,,not routed,,45962,87.9,,top_13_clock_tree.rst
top_13,sse_top (placement of top_12; slice tap feed corrected),clock tree,-42.5,-162.9,4.4,,not routed,,46824,87.9,,top_13_clock_tree.rst
top_14,sse_top (clock tree of top_13 before tap correction; adjustment 0.25),global route (stopped after 50 + 1 iterations),,,,,not routed,,,,,top_14_global_route.rst
top_14,sse_top (clock tree of top_13; clock NDRs off; adjustment 0.2),global route with repair,-42.9,-213.2,4.7,0,not routed,,48412,88.0,,top_14_global_route.rst
top_15,sse_top (global route of top_14; slice abstract clipped at its pins),detailed route (extracted SPEF per corner),-71.5,-1091.1,-9.9,,0,,1042232,88.0,,top_15_detailed_route.rst
09,sse_slice rev A E=6 restructured loop,detailed route (databases lost with the machine),1.2,0.0,-4.5,0,0,,,,,09_detailed_route.rst
10,sse_slice rev A E=6 (run 09 rebuilt),final after one ECO round (sign-off timing),0.4,0.0,-0.9,0,14 M4.S.2 (fakeram abstract),9330,68619,52.8,212.0,10_routed_signoff.rst
11,sse_slice rev A E=6 (M5 straps at 2.7 um),global route,0.4,0.0,4.6,0,not routed,,68792,52.9,213.5,11_grid.rst
11,sse_slice rev A E=6 (M5 straps at 2.7 um),final after two ECO rounds (sign-off),2.3,0.0,3.9,0,0,9362,69051,52.9,207.7,11_grid.rst
12,sse_slice rev A E=6 (run 11 layout; RTL without redundant registers),sign-off,2.3,0.0,3.9,0,0,9362,69051,52.9,207.7,12_register_correspondence.rst
13,sse_slice rev A E=6 (rebuilt from the RTL of run 12),global route,-12.4,-15.7,4.8,0,not routed,,68780,52.8,227.7,13_rebuild.rst
13,sse_slice rev A E=6 (rebuilt from the RTL of run 12),detailed route before ECO (stopped),-14.4,-36.3,-9.8,0,0,,,52.8,,13_rebuild.rst
top_15b,sse_top (top_15 routed; clock buffers and port nets renamed),sign-off netlist and timing checks (final slice views),-34.2,,-16.9,,not run,,1042232,88.0,,top_15b_netlist_checks.rst
top_16,sse_top (final slice views of run 11; reset synchronizers in the central region; port buffers),placement,-17.2,-131.0,3.1,,not routed,,39464,87.7,,top_16_final_views.rst
top_16,sse_top (placement of top_16; port-register leaves fed straight from the trunk),clock tree,-73.3,-1956.6,4.1,,not routed,,47470,88.0,,top_16_final_views.rst
top_16,sse_top (clock tree of top_16 fed straight from the trunk),global route (stopped on GRT-0228 in setup repair),,,,,not routed,,,,,top_16_final_views.rst
top_16,sse_top (placement of top_16; port-register leaves fed through a buffer at the tap),clock tree,-40.7,-136.7,4.2,,not routed,,46514,87.9,,top_16_final_views.rst
top_16,sse_top (clock tree of top_16 with tap buffers; central region kept),global route (stopped on DPL-0036 in hold repair),,,,,not routed,,,,,top_16_final_views.rst
top_16,sse_top (clock tree of top_16 with tap buffers; central region removed before repair; setup capped at 200 iterations),global route with repair,-98.3,-2559.2,4.3,0,not routed,,47850,88.0,,top_16_final_views.rst
top_16,sse_top (global route of top_16),detailed route,-77.4,-1655.1,-32.4,0,1,,47850,88.0,,top_16_final_views.rst
top_16,sse_top (routed top_16),routed ECO round 1 (5_3_eco),-42.3,-264.0,-9.6,0,2,,,88.0,,top_16_final_views.rst
top_16,sse_top (routed top_16),routed ECO round 2 (5_4_eco),-42.4,-125.9,4.9,0,2,,,88.0,,top_16_final_views.rst
top_16,sse_top (5_4_eco with the grid patch),final (6_final),-44.6,-140.3,4.9,0,2,,,88.0,,top_16_final_views.rst
top_17,sse_top (5_5_grid of top_16; leaf split by distance; port repeaters; skew lookup missed bracketed names),routed ECO round 3 (5_6_eco),-44.6,-107.2,-0.3,0,2,,,88.0,,top_17_eco_rounds.rst
top_17,sse_top (5_6_eco; useful skew on 35 registers; slice edge strips closed around the shorts),routed ECO round 4 (5_7_eco),1.3,0.0,3.8,0,3,,,88.0,,top_17_eco_rounds.rst
top_17,sse_top (5_7_eco),final (6_final),-10.2,-10.6,3.8,0,3,,,88.0,,top_17_eco_rounds.rst
top_18,sse_top (5_7_eco; skew skips clock gates and the budgets' reference; SDC read again after skew; strips closed before global route on M6 and M7),routed ECO round 5 (5_8_eco),1.2,0.0,-0.7,0,2,,,88.0,,top_18_eco_round.rst
top_18,sse_top (5_8_eco; M7 run of net2072 moved off slice a2_r1's blockage; core_value[31] to its RVT twin),routed fix (5_9_vias),1.2,0.0,1.9,0,0 in the moved run's window,,,88.0,,top_18_eco_round.rst
top_18,sse_top (5_9_vias),final (6_final),1.2,0.0,1.9,0,,,,88.0,,top_18_eco_round.rst
15,sse_slice rev A E=6 (make from an empty build; six threads),global route,-18.4,-47.7,4.8,0,not routed,,68162,52.6,272.0,15_make_signoff.rst
15,sse_slice rev A E=6 (make from an empty build; six threads),detailed route (timed in ECO round 1),1.7,0.0,-2.5,0,0,,517825,52.6,,15_make_signoff.rst
15,sse_slice rev A E=6 (leaf split moves the half with the worst sink),ECO round 1 (timed in round 2),1.2,0.0,-5.9,0,0,,517470,52.7,,15_make_signoff.rst
15,sse_slice rev A E=6 (leaf split moves the half with the worst sink),final after two ECO rounds (sign-off SIGNOFF PASS),1.4,0.0,4.9,0,0,9300,517420,52.7,278.3,15_make_signoff.rst
15,sse_top (make from an empty build on run 15's slice views; eight threads),placement,-17.2,-130.6,3.1,,not routed,,39466,87.7,,15_make_signoff.rst
15,sse_top (placement of run 15),clock tree,-39.4,-497.0,4.4,,not routed,,46700,88.0,,15_make_signoff.rst
15,sse_top (clock tree of run 15),global route with repair,-93.1,-2019.2,-12.7,0,not routed,,47805,88.0,,15_make_signoff.rst
15,sse_top (global route of run 15),detailed route,-94.3,-1465.4,-35.7,,1,,47805,88.0,,15_make_signoff.rst
15,sse_top (routed run 15; resumed once after DRT-1231),routed ECO round 1 (5_3_eco),-65.9,-896.2,-38.5,,0,,1040766,88.0,,15_make_signoff.rst
15,sse_top (5_3_eco),routed ECO round 2 (5_4_eco),-1.1,-1.1,-57.5,,0,,1040239,88.0,,15_make_signoff.rst
15,sse_top (5_4_eco),routed ECO round 3 (5_6_eco),-7.8,-8.3,-84.9,,0,,1040133,88.0,,15_make_signoff.rst
15,sse_top (5_6_eco; clock tree frozen; data paths repaired on routed parasitics),routed ECO round 4 (5_7_eco),-1.1,-1.1,4.9,,0,,1040094,88.0,,15_make_signoff.rst
15,sse_top (5_7_eco; SDC read after the SPEF; _40940_ to its SL twin),routed fix (5_9_vias),2.6,0.0,4.9,,0,,1040094,88.0,,15_make_signoff.rst
15,sse_top (5_9_vias),final (6_final),2.6,0.0,4.9,,0,,1040094,88.0,,15_make_signoff.rst
16,sse_top (run 15's 5_7_eco; clock tree frozen; 47 skew stages taken off 20 port registers; setup not repaired),routed ECO round 5 (5_8_eco),-13.8,-19.0,5.0,,0,,1040227,88.0,,16_port_skew_round.rst
16,sse_top (5_8_eco; 13 cells to a faster flavour: fill[4] and fill[1] paths and chain outputs),routed fix (5_9_vias),2.6,0.0,5.0,,0,,1040227,88.0,,16_port_skew_round.rst
16,sse_top (5_9_vias; SIGNOFF PASS),final (6_final),2.6,0.0,5.0,,0,,1040227,88.0,,16_port_skew_round.rst
17,sse_slice (make -j2 signoff on a clean clone; every stage equal to run 15),final (sign-off SIGNOFF PASS),1.4,0.0,4.9,0,0,9300,517420,52.7,278.3,17_clean_make_signoff.rst
17,sse_top (make -j2 signoff on a clean clone; equal to run 15 up to here; chain interrupted at the third round),routed ECO round 2 (5_4_eco),-1.1,-1.1,-57.5,,,,1040239,88.0,,17_clean_make_signoff.rst
17,sse_top (make -j2 signoff given again; rounds 3 to 5 and the fix stage equal to run 16),final (6_final; sign-off SIGNOFF PASS; checks pass),2.6,0.0,5.0,,0,,1040227,88.0,,17_clean_make_signoff.rst
revb_01,sse_slice rev B (ECO on run 15's 6_final; pin loads only on new nets),netlist ECO before routing,1.4,0.0,-0.8,,not routed,,68503,52.8,198.1,revb_01_netlist_eco.rst
revb_01,sse_slice rev B (window route with the die cut; writer stopped on signal 11 after 64 iterations),detailed route (lost),,,,,130,,,,,revb_01_netlist_eco.rst
revb_01,sse_slice rev B (netlist ECO and whole-slice route; 24 pins over the slew limit at sign-off),routed ECO (5_3_eco),1.4,0.0,4.9,,0,,517053,52.8,72.6,revb_01_netlist_eco.rst
revb_01,sse_slice rev B (3 drivers to SLVT twins; SIGNOFF PASS),final (6_final),1.4,0.0,5.0,,0,9314.6,517053,52.8,79.3,revb_01_netlist_eco.rst
revb_01,sse_top rev B (revision A's layout with revision B's slice; SIGNOFF PASS),final (6_final),2.6,0.0,5.0,,0,,1040227,88.0,,revb_01_netlist_eco.rst
20,sse_slice rev A (release run; equal to run 15 byte for byte; SIGNOFF PASS with --release),final (6_final),1.4,0.0,4.9,,0,9300.1,517420,52.7,278.3,20_release.rst
20,sse_slice rev B (release run; equal to revb_01 byte for byte; SIGNOFF PASS with --release),final (6_final),1.4,0.0,5.0,,0,9314.6,517053,52.8,79.3,20_release.rst
20,sse_top rev A (release run; equal to run 16 byte for byte; resumed once at 5_3_eco),routed ECO round 1 (5_3_eco),-65.9,-896.2,-38.5,,,,1040766,88.0,,20_release.rst
20,sse_top rev A (release run; equal to run 16 byte for byte; SIGNOFF PASS with --release),final (6_final),2.6,0.0,5.0,,0,,1040227,88.0,,20_release.rst
20,sse_top rev B (release run; revision A's layout with revision B's slice; SIGNOFF PASS with --release),final (6_final),2.6,0.0,5.0,,0,,1040227,88.0,,20_release.rst
21,sse_slice rev A (mended RTL of 7cc46f9; six threads),final (6_final; sign-off FAIL: rtl and slew),5.7,0.0,4.5,,0,9344.0,516351,52.9,282.0,21_mended_rtl.rst
21,sse_slice rev B (netlist ECO on run 21's slice),final (6_final; sign-off FAIL: rtl and one setup endpoint),-6.8,-6.8,5.0,,0,9359.1,515968,52.9,20.1,21_mended_rtl.rst
21,sse_top rev A (mended RTL on run 21's slice views; probe),global route with repair,-166.9,-13692.2,-7.0,0,not routed,,48686,88.0,,21_mended_rtl.rst
21,sse_top rev A (probe),routed ECO round 1 (5_3_eco),-109.5,-2662.1,-30.7,,,,1037995,88.1,,21_mended_rtl.rst
21,sse_top rev A (probe),routed ECO round 2 (5_4_eco; stopped in round 3),-95.8,-2694.2,-34.0,,,,1037291,88.1,,21_mended_rtl.rst
22,sse_slice rev A (mended RTL with the one-register send order; net split in the routed rounds; six threads),final (6_final; sign-off SIGNOFF PASS with --record),10.0,0.0,4.8,,0,9321.7,516784,52.8,260.5,22_mended_rebuild.rst
22,sse_slice rev B (netlist ECO on run 22's slice),final (6_final; sign-off FAIL: one setup endpoint; flavour stage given again),-38.1,-38.1,4.9,,0,,516428,52.8,28.1,22_mended_rebuild.rst
22,sse_top rev A (run 22's slice views; edge fix),global route with repair,-86.4,-2708.8,4.6,0,not routed,,48408,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22),detailed route,-79.1,-2320.5,-26.6,,0,,48408,88.0,,22_mended_rebuild.rst
22,sse_slice rev B (flavour stage with the 60 ps guard; 4d2dc8b),final (6_final; sign-off SIGNOFF PASS with --record and with --release),9.9,0.0,4.9,,0,9335.9,516428,52.8,29.6,22_mended_rebuild.rst
22,sse_top rev A (run 22),routed ECO round 1 (5_3_eco; resumed twice),-72.1,-1494.6,-34.6,,,,1039774,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22),routed ECO round 2 (5_4_eco; resumed once),-83.3,-3104.0,-78.4,,,,1039513,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22),routed ECO round 3 (5_6_eco),-72.5,-535.8,-34.2,,,,1039341,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22; 7d139c8),routed ECO round 4 (5_7_eco; setup repair again without buffering after RSZ-0074),-61.7,-345.4,1.6,,,,1039196,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22),routed ECO round 5 (5_8_eco; 23 skew stages off port registers),-130.8,-590.4,2.9,,,,1039259,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22; 7d139c8),fix stage (5_9_vias; one sweep),-77.7,-77.7,2.9,,,,1039259,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22; 942ff6c),final (6_final; fix stage with three sweeps),1.1,0.0,2.9,,,,1039259,88.0,,22_mended_rebuild.rst
22,sse_top rev A (run 22; 942ff6c),sign-off (--record; SIGNOFF FAIL: slack -2.8 ps SS; clocks port skew 63.0 ps and clock slew 63.7 ps; electrical slew 0.359 ns),-2.8,,2.9,,0,5788.8,36993,88.0,,22_mended_rebuild.rst
22,sse_top rev A (copy of run 22 from round 4; 5ffa290),final (6_final; fifth round with the data-net split and fix stage of bba6be2; partial sign-off: slack and electrical pass),8.2,0.0,2.5,,,,1039245,88.0,,22_mended_rebuild.rst
24,sse_top rev A (run 24; 840de73; from run 22's round 4),routed ECO round 5 (5_8_eco; port-leaf hub with three delay cells; 23 skew stages off port registers),-107.0,-500.6,4.1,,,,1039240,88.0,,24_port_leaf_hub.rst
24,sse_top rev A (run 24; 840de73),final (6_final; fix stage: 5 SLVT drivers for slew and 54 flavour swaps),8.3,0.0,4.1,,,,1039240,88.0,,24_port_leaf_hub.rst
24,sse_top rev A (run 24; 840de73),sign-off (--release; SIGNOFF PASS 30 checks; port skew 41.0 ps FF; clock slew 42.8 ps TT),1.5,,4.1,,0,5789.8,37008,88.0,,24_port_leaf_hub.rst
