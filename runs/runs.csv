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
