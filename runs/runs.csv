run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
slice_place,2026-12-25,e3cf18e,slice,stitch,23.5,0.0,-6.5,,,29629,10939,first placement of the synthesized slice; 16 floorplan checks pass
slice_place_2,2026-12-25,7921734,slice,stitch,-12.5,-39.4,-6.5,,,29805,10957,setup repair at stitch; was -88.5 ps with buffer repair alone
top_place,2026-12-25,7921734,top,groute,43.4,0.0,-9.7,0,,22127,189967,spine 60 um; global route clear after 8 rounds; slack at placement
synth-1,2026-12-25,fd3588f,slice,synthesis,-309,,,,,28331,10040.9,scan feedthrough misses by 309 ps; register paths +10 ps by estimate; 7 SRAMs in cells and area
synth-1,2026-12-25,fd3588f,top,synthesis,11,,,,,14193,2200.3,estimate; eight slices as boxes (in cells at 0 area)
