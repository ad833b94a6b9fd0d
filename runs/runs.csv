run,commit,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,note
trial_place_4slices,a737a07,NUM_SLICES=4 trial netlist,placement,-2.91,-856.5,-0.69,9.7% of die over capacity,,79866,,first floorplan; slice issue path 35 levels
fp_r1_5slices,cc287dc,NUM_SLICES=5,placement,-2.42,-568.4,-0.63,11.6% of die over capacity,,,,first five-slice floorplan
fp_final_5slices,86b228c,NUM_SLICES=5,placement,-0.06,-0.22,-0.63,2.9% of die over capacity,,,,rows of three SRAMs in pairs; slice 4 north-west
make_place,d46476c,NUM_SLICES=5,placement,-0.09,-0.97,-0.62,3.1% of die over capacity (93728),,97873,1751729,make place from the committed flow; scan stitched 1028-1029
clock_tree,e584054,NUM_SLICES=5,clock tree,-1.59,,0.05,,,,,sched skew 1.63 ns; SRAM clocks 0.74-1.00 ns early; scan_en paths -2.27 (constraint)
route_first,e584054,NUM_SLICES=5,detailed route (time limit),-2.60,,-0.29,3.7% of die over capacity (99490 edges),26066,,,hold buffers 3453 (1.82% of cell area); stopped at its limit
fp_fifo_fence_mid,db9dbb3+variant,NUM_SLICES=5,placement,-1.71,-28.13,-0.61,5.6% of die above 100% (107977),,98713,1768380,add FIFOs of slices 0-3 fenced under the middle open width; old scan_en constraint; not taken
fp_fifo_fence_west,db9dbb3+variant,NUM_SLICES=5,placement,-0.75,-16.37,-0.63,4.9% of die above 100% (121205),,98725,1764898,add FIFOs fenced at the channels' west ends; old scan_en constraint; not taken
fp_middle_200,ae0f2ef,NUM_SLICES=5,placement,-0.40,-17.10,-0.61,2.1% of die above 100% (100928; 523 edges short),,99151,1767053,west strip 246.7 um and middle open width 200 um; worst 210%; taken
fp_middle_200_fifo,ae0f2ef+variant,NUM_SLICES=5,placement,-0.55,-5.45,-0.62,2.3% of die above 100% (100228; 3597 edges short),,99833,1774881,same with the FIFO fence; not taken
fp_middle_200_fence50,ae0f2ef+variant,NUM_SLICES=5,placement,-0.17,-1.97,-0.61,2.6% of die above 100% (103976; 1117 edges short),,99120,1764491,port fence at 50% density; not taken
fp_middle_200_pins,ae0f2ef+variant,NUM_SLICES=5,placement,-2.58,-7.36,-0.62,2.5% of die above 100% (103008; 1855 edges short),,98586,1763350,port fence at 50% and add pins at twice the pitch; not taken
place_second,00e6a19,NUM_SLICES=5,placement,-2.41,-18.60,-0.63,1.8% of die above 100% (304 edges short),,,,split picker; worst path picker first stage with ideal clocks
clock_second,00e6a19,NUM_SLICES=5,clock tree,0.07,0.00,0.05,,,,,1420 hold cells (1.02%)
route_second_51min,00e6a19,NUM_SLICES=5,detailed route (51 min limit),-1.22,-21.85,0.05,,11540,109274,1962711,antenna 596 nets; whole sign-off run on this one
route_second,00e6a19,NUM_SLICES=5,detailed route (stopped itself),-1.22,-21.85,0.05,,3000,109274,1962711,2 h 26 min; antenna 592 nets; hold cells 5338 (3.70%)
signoff_second,1eb60a4 (layout 00e6a19),NUM_SLICES=5,whole sign-off,-1.96,-125.8,pass,,11540,,,FAIL; setup func -1.96 ns; recovery -1.15 ns; IR 1.16%; see runs/signoff.rst
stitch_sram_gr,941fc42,NUM_SLICES=5,global route after repair,-1.52,-5.26,0.07,2% of die above 100%,,107276,1924714,SRAM registers kept on their group; 3901 hold cells (2.43%)
stitch_sram_spine300_gr,941fc42+variant,NUM_SLICES=5,global route after repair,-0.39,-5.91,0.07,,,107948,1924157,also SRAM spine step 300 um; 3896 hold cells (2.30%); not taken
fifo_fence_75_corner,af1943d+variant,NUM_SLICES=5,placement,-0.39,-1.11,-0.62,1.2% of die above 100%,,,,add FIFOs fenced at 75% under the notch corner; worst spot 162%; 116 edges short; not taken
fifo_fence_75_eva,af1943d+variant,NUM_SLICES=5,placement,-0.60,-39.30,-0.64,3.4% of die above 100%,,,,add FIFOs fenced at 75% under the EVA column; worst spot 263%; 4786 edges short; not taken
fifo_fence_60_corner,af1943d+variant,NUM_SLICES=5,placement,-0.11,-1.02,-0.59,0.8% of die above 100%,,96856,1776885,add FIFOs fenced at 60% under the notch corner; worst spot 172%; 219 edges short; taken in c37f07f
fifo_fence_60_gr,af1943d+variant,NUM_SLICES=5,global route after repair,-0.42,-11.69,0.00,2% of die above 100%,,107039,1914676,fences at 60%; spine head buffer; registers at group maximum; 3019 hold cells (1.74%); 1123 edges short
clock_rebalance_gr,c37f07f (fence centre 1753.0),NUM_SLICES=5,global route after repair,-0.26,-1.20,-0.04,2% of die above 100%,,106726,1914796,registers 1 ns after latest spine; groups rebalanced on global routes (3.47 to 3.58 ns); 2963 hold cells (1.80%); 1057 edges short
fifo_fence_60_ci,12185bf,NUM_SLICES=5,placement,-0.42,-5.03,,1.4% of die above 100%,,,,CI sequence at eight threads; fence centre 1758.3 um; worst spot 208%; 707 edges short; 2489 tracks over 115%
ci_sequence_gr,12185bf,NUM_SLICES=5,global route after repair,-0.18,-0.78,-0.06,1% of die above 100%,,,,CI sequence at eight threads; clock stage 729 hold cells (0.49%) and WNS 0.00; 986 hold cells on global routes; groups 3.52 to 3.61 ns; worst spot 207%
route_third_ci,4d13f6a,NUM_SLICES=5,detailed route (1 h) and whole sign-off,-1.46,-224.5,-0.03,,6786,105506,1907506,router stopped after its hour; 4300 violations in the middle open width by slice 3; sign-off figures (setup and hold at the slow and fast corners); 1729 hold cells (1.15%); clocks pass
route_third,4d13f6a,NUM_SLICES=5,detailed route (no limit),,,,,1950,,,same path as route_third_ci; iteration starts 5860 4624 3523 3120 2694 2431 2107; stopped in iteration 14 after 2 h 55 min at about 1950; database not saved
fifo_fence_b_east,4d13f6a+variant,NUM_SLICES=5,placement,,,,4.9% of die above 100%,,,,fence of slices 2 and 3 moved east of the middle open width; worst spot 256%; 11115 edges short; 16537 tracks over 115%; not taken
sram_eva3_west60,4d13f6a+variant,NUM_SLICES=5,global route after repair,-0.39,-3.21,0.05,2% of die above 100%,,,,slice 3 EVA 60 um west (middle open width 270 um at row 3); placement 0.6% over and worst 131%; after repair worst 202% at the channel B corners; 4272 tracks over 115%; 817 edges short; not taken
ci_sequence_5f0c262,5f0c262,NUM_SLICES=5,detailed route (1 h) and layout sign-off,-2.15,-226.1,,,6614,,,CI sequence run locally; timing checks stopped on a SPEF syntax error (net10875 wire missing its driver); with that wire removed clocks sdc constrained exceptions pass; slack open
route_fourth,79b6142,NUM_SLICES=5,detailed route (no limit) and whole sign-off,-0.67,-8.9,-0.03,0.6% of die above 100% at placement,208,108175,1917848,rail via stacks of two cuts; router finished in 27.5 min with 208 markers between the add pins and the notch; sign-off routing antenna lvs parasitics pass; recovery -1.39 ns; 4278 hold cells (2.40%)
eco_fourth,b2f1cae,NUM_SLICES=5,ECO round on route_fourth and whole sign-off,0.01,0.0,-0.024,,1 short,108424,1926069,hold cells taken out and repaired again on extracted wires (3561 cells 1.89%); sign-off: setup recovery electrical antenna drc pass; one shift hold miss; one short at the notch inner corner (routing and lvs); 211.72 mW; 21 checks pass
eco_fourth_single,b2f1cae,NUM_SLICES=5,ECO round on route_fourth in one session,,,,,1 short,,,same as eco_fourth up to the shorted-net pass; its fresh route left the short on Metal4 (clock net and one other) at the notch inner corner; not signed off
place_corner_none,fa1c03e (density rows off),NUM_SLICES=5,placement and its global route (4 threads),0.00,0.0,-0.60,"25,803 tracks (corner 1,554)",,,,notch obstructions moved 0.21 um off the die edge; no density limit at the inner corner
place_corner_40,fa1c03e (40% variant),NUM_SLICES=5,placement and its global route (4 threads),-0.34,-7.3,-0.59,"27,597 tracks (corner 1,215)",,,,40% cell density 100 x 50 um south and 60 x 50 um north of the inner corner
place_corner_20,fa1c03e,NUM_SLICES=5,placement and its global route (4 and 8 threads),-0.22,-0.4,-0.62,"19,497 tracks (corner 1,039)",,96142,1768439,20% cell density 100 x 50 um south and 60 x 50 um north; taken; same figures on 8 threads
place_corner_10_wide,fa1c03e (10% wide variant),NUM_SLICES=5,placement and its global route (4 threads),-0.42,-8.5,,"26,172 tracks (corner 1,064)",,,,10% cell density 160 x 80 um south and 100 x 80 um north
place_corner_20_wide,fa1c03e (20% wide variant),NUM_SLICES=5,placement and its global route (4 threads),-1.99,-31.2,,"23,069 tracks (corner 1,049)",,,,20% cell density 160 x 80 um south and 100 x 80 um north
route_fifth,2d861d9,NUM_SLICES=5,route stage (8 threads),-0.36,-1.0,-0.15,"19,497 tracks at placement",0,,,global-route estimate; router ended by itself with 0 violations after 7.4 min (stage 15 min); two rings of wire
eco_fifth,3e2fbc2 (built at 2d861d9),NUM_SLICES=5,ECO round on route_fifth and whole sign-off,0.011,0.0,0.025,,0,105040,1887967,two passes; 3642 hold cells taken out and 2248 at the end (1.146%); round 5.3 min; sign-off: 24 checks pass and none fails; open only bench coverage mutants gatesim goals (slice throughput); 212.81 mW; static drop 1.21%
strap_whatif_fifth,2d861d9 (final stage copied),NUM_SLICES=5,own 1.25x drop check on the fifth final stage with widened TopMetal straps,,,,,,,,"TopMetal1/TopMetal2 6/8 um: VSS 1.936%; 12/8: 1.625%; 18/8: 1.503%; 10/16: 1.494%; 12/12: 1.476%; 18/12: 1.385%; 24/16: 1.261% (via arrays between the straps not widened)"
place_sixth,4576ba8,NUM_SLICES=5,placement and its global route (8 threads),-0.30,-4.3,-0.62,"19,871 tracks",,,,12 um TopMetal1 and TopMetal2 straps on the fifth run's centre lines; 187 of 23902 rail via stacks moved
route_sixth,4576ba8,NUM_SLICES=5,route stage (8 threads),-0.14,-0.7,-0.04,"19,871 tracks at placement",0,,,global-route estimate; router ended by itself with 0 violations after 11.1 min (stage 13.9 min); wiring check 0 faults
eco_sixth_two_pass,4576ba8,NUM_SLICES=5,ECO round of 4576ba8 on route_sixth,-0.05,-0.07,0.03,,0,,,second pass repaired to +0.02 on estimated wires; its route left a clock gate enable in the ingress at -0.05 ns (own extraction); not signed off
eco_sixth_trial,ad1c290 (default area price),NUM_SLICES=5,ECO round with repeated passes on route_sixth,0.01,0.0,0.03,,0,,,four passes (-0.53 / -0.052 / -0.007 ns at their starts); later repairs took back the buffer the path needed; 18.8 min; not signed off
eco_sixth,ad1c290 (route stage built at 4576ba8),NUM_SLICES=5,ECO round on route_sixth and whole sign-off,0.035,0.0,0.029,,0,108329,1913601,three passes; 1826 hold cells taken out and 2589 at the end (1.185%); round 24.3 min; sign-off: 24 checks pass and none fails; open only bench coverage mutants gatesim goals (slice throughput); 211.06 mW; static drop 0.67%; own 1.25x drop 1.27%
fill_sixth,fade649 (ECO stage of ad1c290; pending rows fb6954f),NUM_SLICES=5,fill stage and seventh whole sign-off,0.035,0.0,0.029,,0,108329,1913601,"Metal1 to Metal5 filled at 0.42 um (0.52 to 2.05 mm2 a layer); die outline on the placement boundary layer; sign-off DRC runs the density rules: Activ 31.6% and Metal2 32.7% of the L below 35%, windows over the notch flagged; all other checks as eco_sixth; parasitics and slack unchanged"
trial_band_seventh,scratch of 3cad62a,NUM_SLICES=5,placement and its global route (4 threads),-0.17,,-0.63,"27,914 tracks",,,,density limit of 20% on the band above slice 3 from the queue column to its EVB east edge; 148% at the notch corner; not routed since the route stage closed; not taken
place_seventh,ef0fed5 (flow of fb6954f),NUM_SLICES=5,placement and its global route (8 threads),-0.35,,-0.63,"30,068 tracks",,,,76486 synthesized cells; tightest 199% at (1872; 1281 um) at the top left of slice 3 EVB
route_seventh,ef0fed5 (flow of fb6954f),NUM_SLICES=5,route stage (8 threads),-0.18,-0.47,-0.07,"36,689 tracks at the route stage",0,,,global-route estimate; router ended by itself with 0 violations after 62 iterations and 51.9 min
eco_seventh_first,33b241e (route stage of ef0fed5),NUM_SLICES=5,ECO round and fill; eighth whole sign-off (stopped),0.03,0.0,0.03,,0,109284,1946570,"two passes; 3827 hold cells out and 2973 at the end (1.342%); sign-off routing failed on 10 Via3 and Via4 cuts 0.27 um from the notch edge on the packet add pins; 22 checks had passed when the run was stopped"
fill_seventh,b88d99d (route stage of ef0fed5),NUM_SLICES=5,ECO round with the notch cut obstructions; fill; ninth whole sign-off,0.0995,0.0,0.026,,0,109284,1946570,"last router call mended 9 cuts at the notch edge; sign-off: 23 checks pass and none fails; open bench coverage mutants gatesim goals (throughput) and drc (density); recovery +0.072 ns; 214.72 mW; static drop 0.69%; own 1.25x drop 1.48%; Activ 31.7% and Metal2 32.4% of the L"
signoff_tenth,edc5cfd (fill stage of b88d99d),NUM_SLICES=5,tenth whole sign-off on the unchanged fill stage,0.0995,0.0,0.026,,0,109284,1946570,"testbench holds every load to rule C4; 23 checks pass and none fails; open bench coverage mutants gatesim goals (throughput 2.41 on the workload) and drc (density); 208.88 mW; static drop 0.67%; own 1.25x drop 1.47%"
signoff_eleventh,b55beea (fill stage of b88d99d),NUM_SLICES=5,eleventh whole sign-off on the unchanged fill stage,0.0995,0.0,0.026,,0,109284,1946570,"pending rows give the bounds over 2000 seeds; 23 checks pass and none fails; open bench coverage mutants gatesim goals (throughput 2.41 on the workload) and drc (density); every figure equal to the tenth run; own checks equal to the tenth run"
