run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
slice_place,2026-12-25,e3cf18e,slice,stitch,23.5,0.0,-6.5,,,29629,10939,first placement of the synthesized slice; 16 floorplan checks pass
