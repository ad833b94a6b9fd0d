run,commit,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,note
trial_place_4slices,a737a07,NUM_SLICES=4 trial netlist,placement,-2.91,-856.5,-0.69,9.7% of die over capacity,,79866,,first floorplan; slice issue path 35 levels
fp_r1_5slices,cc287dc,NUM_SLICES=5,placement,-2.42,-568.4,-0.63,11.6% of die over capacity,,,,first five-slice floorplan
fp_final_5slices,86b228c,NUM_SLICES=5,placement,-0.06,-0.22,-0.63,2.9% of die over capacity,,,,rows of three SRAMs in pairs; slice 4 north-west
make_place,d46476c,NUM_SLICES=5,placement,-0.09,-0.97,-0.62,3.1% of die over capacity (93728),,97873,1751729,make place from the committed flow; scan stitched 1028-1029
clock_tree,e584054,NUM_SLICES=5,clock tree,-1.59,,0.05,,,,,sched skew 1.63 ns; SRAM clocks 0.74-1.00 ns early; scan_en paths -2.27 (constraint)
route_first,e584054,NUM_SLICES=5,detailed route (time limit),-2.60,,-0.29,3.7% of die over capacity (99490 edges),26066,,,hold buffers 3453 (1.82% of cell area); stopped at its limit
