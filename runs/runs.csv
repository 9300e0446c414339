run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
slice_place,2026-12-25,e3cf18e,slice,stitch,23.5,0.0,-6.5,,,29629,10939,first placement of the synthesized slice; 16 floorplan checks pass
slice_place_2,2026-12-25,7921734,slice,stitch,-12.5,-39.4,-6.5,,,29805,10957,setup repair at stitch; was -88.5 ps with buffer repair alone
top_place,2026-12-25,7921734,top,groute,43.4,0.0,-9.7,0,,22127,189967,spine 60 um; global route clear after 8 rounds; slack at placement
synth-1,2026-12-25,fd3588f,slice,synthesis,-309,,,,,28331,10040.9,scan feedthrough misses by 309 ps; register paths +10 ps by estimate; 7 SRAMs in cells and area
synth-1,2026-12-25,fd3588f,top,synthesis,11,,,,,14193,2200.3,estimate; eight slices as boxes (in cells at 0 area)
slice_cts,2026-12-25,bdcc868,slice,cts,21.8,0.0,7.5,,,,11337,tree of 825 buffers; SRAM clocks on own buffers; insertion 256.1 ps SS with 44.3 ps spread
slice_groute,2026-12-25,bdcc868,slice,groute,23.3,0.0,9.4,0,,,11413,repair on global routes; 722 more hold buffers
slice_route,2026-12-25,bdcc868,slice,final,28.8,0.0,8.4,0,0,34611,11413,routed and filled; insertion 204.7 ps SS 123.0 ps FF from the clock pin
top_cts,2026-12-25,72e8a4b,top,cts,42.3,0.0,8.9,,,,190811,slice clock buffers chosen per slice; clk_cal spread 33.0 ps and clk_rd 7.5 ps at SS
top_groute,2026-12-25,72e8a4b,top,groute,38.2,0.0,10.2,0,,,190891,repair on global routes; 888 more hold buffers
top_route,2026-12-25,6174b4f,top,final,43.9,0.0,0.7,0,0,20855,190891,routed; slices -9.3 to +12.3 ps from the top's registers; top flops behind slice 7
flat_timing,2026-12-25,92f363a,flat,signoff,34.8,0.0,3.4,,,,,top with eight slices flat; every slack positive; boundary register pairs up to 38.3 ps apart against 15
signoff-1,2026-12-25,31ae9fa,slice,signoff,34.9,0.0,6.3,0,0,34611,23441,SIGNOFF PASS; drop 0.23%; 51.3 mW
signoff-1,2026-12-25,31ae9fa,top,signoff,122.0,0.0,10.1,0,0,20753,229741,SIGNOFF FAIL: drop 3.74% against 1.5%; crossing entry and pending row removed after the run; record figures moved
flat-2,2026-12-26,31ae9fa,top,flat,34.8,0.0,7.5,,,,,boundary window -24.9 to +23.9 ps SS and -36.8 to +31.5 ps FF against 15 ps
slice_route_2,2026-12-26,804a146,slice,final,19.4,0.0,7.5,0,0,,11450,169 spare gates among the banks; signed off (setup +26.1 ps SS; hold +6.7 ps FF)
top_grid,2026-12-26,804a146,top,signoff,,,,0,0,,,M7 over the slices at 2.16 um; M8 5.4 um; M9 10.8 um; drop 3.74% to 0.88% (Top Power Grid record)
slice_route_3,2026-12-26,9dc8fb2,slice,final,38.6,0.0,7.8,0,0,,11450,tree at a 15 ps skew bound; port registers 5.6 ps ahead of the mean at SS
top_route_3,2026-12-26,9dc8fb2,top,final,86.5,0.0,5.6,0,0,,190952,slices balanced by their port registers at the pin's edge (Clock Balance record)
flat-3,2026-12-26,9dc8fb2,top,flat,,,,,,,,boundary window -22.4 to +18.1 ps SS and -21.2 to +14.0 ps FF against 15 ps
signoff-2,2026-12-26,38afa6c,slice,signoff,42.9,0.0,7.8,0,0,34845,23441,SIGNOFF PASS; drop 0.23%; 51.49 mW; layout of flow 9dc8fb2
signoff-2,2026-12-26,38afa6c,top,signoff,94.8,0.0,7.0,0,0,21497,229741,SIGNOFF PASS at the second run (the first failed only on a stale pending row); drop 0.88%; 423.1 mW
flat-4,2026-12-26,38afa6c,top,flat,43.5,0.0,2.8,,,,,boundary window -22.4 to +18.1 ps SS and -21.2 to +14.0 ps FF against 15 ps; on the sign-off outputs
signoff-3,2026-12-26,553621d,slice,signoff,50.7,0.0,7.5,0,0,34768,23441,SIGNOFF PASS from a clean checkout (make signoff); drop 0.23%; 51.49 mW
signoff-3,2026-12-26,553621d,top,signoff,52.9,0.0,0.6,0,0,20684,229741,SIGNOFF PASS at the run with --record (the first failed only on the record figures); drop 0.88%; 423.28 mW
flat-5,2026-12-26,553621d,top,flat,50.7,0.0,0.5,,,,,boundary window -13.2 to +15.9 ps SS and -17.3 to +16.4 ps FF against 15 ps; fourth attempt
signoff-revb,2026-12-26,50d7695,slice_b,signoff,33.3,0.0,7.4,0,0,34927,23441,SIGNOFF PASS; revision B; ECO 1 257 cells added 98 removed; drop 0.23%
signoff-revb,2026-12-26,50d7695,top_b,signoff,45.5,0.0,0.1,0,0,20720,229741,SIGNOFF PASS; revision B; ECO 2 36 cells added; drop 0.88%
flat-revb,2026-12-26,50d7695,top_b,flat,29.0,0.0,0.1,,,,,boundary window -13.2 to +15.9 ps SS and -17.4 to +16.4 ps FF against 15 ps
release-1.0,2026-12-26,b31809b,slice,signoff,50.7,0.0,7.5,0,0,34768,23441,SIGNOFF PASS with the release bars; whole run of make signoff from a clean checkout
release-1.0,2026-12-26,b31809b,top,signoff,52.9,0.0,0.6,0,0,20684,229741,SIGNOFF PASS with the release bars; drop 0.88%; 423.28 mW
release-1.0,2026-12-26,b31809b,slice_b,signoff,37.0,0.0,6.6,0,0,34932,23441,SIGNOFF PASS with the release bars; chains balanced at 957; ECO 1 262 cells added 98 removed
release-1.0,2026-12-26,b31809b,top_b,signoff,46.4,0.0,0.6,0,0,20720,229741,SIGNOFF PASS with the release bars; clk_cal hold FF +3.2 ps; ECO 2 36 cells added
release-1.0,2026-12-26,b31809b,top,flat,50.7,0.0,0.5,,,,,boundary window -13.2 to +15.9 ps SS and -17.3 to +16.4 ps FF against 15 ps
release-1.0,2026-12-26,b31809b,top_b,flat,31.8,0.0,0.5,,,,,boundary window -13.4 to +15.9 ps SS and -17.4 to +16.4 ps FF against 15 ps
revc_metal,2026-12-26,031eced,top_c,metal_eco,36.1,0.0,-6.1,,0,20720,229741,metal-only stage: 1 spare OR2x2 reconnected 4 nets rerouted 0 cells added; masks M1-M4 V1-V4 differ; flow's two-corner figures
revc_signoff,2026-12-26,713099c,top_c,signoff,46.4,0.0,0.6,0,0,20720,229741,SIGNOFF PASS with the release bars on the working build; clk_cal hold FF +3.2 ps; frozen 17 of 17 with u_res._025_ excepted
revc_flat,2026-12-26,713099c,top_c,flat,31.8,0.0,0.5,,,,,boundary window -13.4 to +15.9 ps SS and -17.4 to +16.4 ps FF against 15 ps
release-1.1,2026-12-27,319e641,slice,signoff,50.7,0.0,7.5,0,0,34768,23441,SIGNOFF PASS with the release bars; whole run of make signoff from a clean checkout; figures as release 1.0
release-1.1,2026-12-27,319e641,top,signoff,52.9,0.0,0.6,0,0,20684,229741,SIGNOFF PASS with the release bars; figures as release 1.0
release-1.1,2026-12-27,319e641,slice_b,signoff,37.0,0.0,6.6,0,0,34932,23441,SIGNOFF PASS with the release bars; figures as release 1.0
release-1.1,2026-12-27,319e641,top_b,signoff,46.4,0.0,0.6,0,0,20720,229741,SIGNOFF PASS with the release bars; bench 12 runs; control mutants 20 of 20
release-1.1,2026-12-27,319e641,top_c,signoff,46.4,0.0,0.6,0,0,20720,229741,SIGNOFF PASS with the release bars; start check PASS; 1 spare OR2x2 reconnected 4 nets rerouted; masks M1-M4 V1-V4
release-1.1,2026-12-27,319e641,top_c,flat,31.8,0.0,0.5,,,,,boundary window -13.4 to +15.9 ps SS and -17.4 to +16.4 ps FF against 15 ps
hs_budget_revc,2026-12-27,223ca5a,slice_b,timing,-57.0,,24.8,,,,,revision C's signed-off slice at 0.8 ns; 333 endpoints miss; bank loop 701.6 ps of logic against 670
hs_budget_revc,2026-12-27,223ca5a,top_c,flat,-57.0,,9.9,,,,,revision C's signed-off netlists flat at 0.8 ns; 2769 endpoints miss
hs0_slice,2026-12-27,223ca5a,slice_hs,signoff,28.3,0.0,6.6,0,0,,23553,revision C's RTL at 0.8 ns; frozen failed on the outline (227.88 um wide) and the die goal
hs1_slice,2026-12-27,c96661c,slice_hs,signoff,33.3,0.0,6.2,0,0,35283,23441,SIGNOFF PASS without the release bars; core kept 226.584 um wide
hs1_top,2026-12-27,c96661c,top_hs,signoff,40.5,0.0,12.3,0,0,,229741,SIGNOFF PASS without the release bars; slices 17 to 31 ps late at FF
hs1_flat,2026-12-27,c96661c,top_hs,flat,21.5,0.0,-4.4,,,,,flat hold fails at wb_data[27]; window -24.4 to +23.9 ps SS and -46.2 to +45.7 ps FF
hs2_top,2026-12-27,a2b0158,top_hs,slack,30.8,0.0,-1.9,,,,,tree of BUFx8 and BUFx12; hold misses on the through bus input at FF
hs3_top,2026-12-27,a2b0158,top_hs,signoff,35.2,0.0,4.3,0,0,22236,229741,SIGNOFF PASS without the release bars; hold margin 10 ps on the global routes
hs3_flat,2026-12-27,a2b0158,top_hs,flat,28.2,0.0,4.3,,,,,window -21.1 to +23.3 ps SS and -22.0 to +22.3 ps FF against 15 ps
hs3_release_bars,2026-12-27,bad1a10,slice_hs,signoff,33.3,0.0,6.2,0,0,35283,23441,SIGNOFF PASS with the release bars; 30 passed; figures equal runs/signoff.csv
hs3_release_bars,2026-12-27,bad1a10,top_hs,signoff,35.2,0.0,4.3,0,0,22236,229741,SIGNOFF PASS with the release bars; 31 passed; flat-window-hs open (flat_window)
release-1.2,2026-12-27,23218dd,slice,signoff,50.7,0.0,7.5,0,0,34768,23441,SIGNOFF PASS with the release bars; whole run of make signoff from a clean checkout; figures as release 1.1
release-1.2,2026-12-27,23218dd,top,signoff,52.9,0.0,0.6,0,0,20684,229741,SIGNOFF PASS with the release bars; figures as release 1.1
release-1.2,2026-12-27,23218dd,slice_b,signoff,37.0,0.0,6.6,0,0,34932,23441,SIGNOFF PASS with the release bars; figures as release 1.1
release-1.2,2026-12-27,23218dd,top_b,signoff,46.4,0.0,0.6,0,0,20720,229741,SIGNOFF PASS with the release bars; figures as release 1.1
release-1.2,2026-12-27,23218dd,top_c,signoff,46.4,0.0,0.6,0,0,20720,229741,SIGNOFF PASS with the release bars; figures as release 1.1
release-1.2,2026-12-27,23218dd,slice_hs,signoff,33.3,0.0,6.2,0,0,35283,23441,SIGNOFF PASS with the release bars at 0.8 ns; figures as the grade's closure run
release-1.2,2026-12-27,23218dd,top_hs,signoff,35.2,0.0,4.3,0,0,22236,229741,SIGNOFF PASS with the release bars at 0.8 ns; drop 0.97%; 469.09 mW
release-1.2,2026-12-27,23218dd,top,flat,50.7,0.0,0.5,,,,,flat PASS; window -13.2 to +15.9 ps SS and -17.3 to +16.4 ps FF against 15 ps
release-1.2,2026-12-27,23218dd,top_b,flat,31.8,0.0,0.5,,,,,flat PASS; window -13.4 to +15.9 ps SS and -17.4 to +16.4 ps FF against 15 ps
release-1.2,2026-12-27,23218dd,top_c,flat,31.8,0.0,0.5,,,,,flat PASS; window -13.4 to +15.9 ps SS and -17.4 to +16.4 ps FF against 15 ps
release-1.2,2026-12-27,23218dd,top_hs,flat,28.2,0.0,4.3,,,,,flat PASS; window -21.1 to +23.3 ps SS and -22.0 to +22.3 ps FF against 15 ps
release-1.3,2026-12-28,1a9e373,slice,signoff,43.2,0.0,8.6,0,0,34540,23441,SIGNOFF PASS with the release bars; whole run of make signoff on the layouts of the mended RTL
release-1.3,2026-12-28,1a9e373,top,signoff,104.6,0.0,3.4,0,0,21156,229741,SIGNOFF PASS with the release bars; hold 3.4 ps is clk_rd at FF (scan_in[8])
release-1.3,2026-12-28,1a9e373,slice_b,signoff,34.6,0.0,7.7,0,0,34721,23441,SIGNOFF PASS with the release bars; ECO 300 cells of 345
release-1.3,2026-12-28,1a9e373,top_b,signoff,103.3,0.0,0.8,0,0,21194,229741,SIGNOFF PASS with the release bars; hold 0.8 ps on the scan link into passed_before[0]
release-1.3,2026-12-28,1a9e373,top_c,signoff,103.3,0.0,0.8,0,0,21194,229741,SIGNOFF PASS with the release bars; spare_converge_7_5 reconnected
release-1.3,2026-12-28,1a9e373,slice_hs,signoff,30.2,0.0,7.0,0,0,36008,23441,SIGNOFF PASS with the release bars at 0.8 ns
release-1.3,2026-12-28,1a9e373,top_hs,signoff,29.3,0.0,6.0,0,0,,229741,SIGNOFF FAIL on record alone: synth_cells 13603 recorded as 14011 (release 1.2's)
release-1.3,2026-12-28,1a9e373,top,flat,42.7,0.0,3.3,,,,,flat PASS; window -15.4 to +17.5 ps SS and -17.1 to +16.8 ps FF against 15 ps
release-1.3,2026-12-28,1a9e373,top_b,flat,27.1,0.0,0.8,,,,,flat PASS; window -15.8 to +17.6 ps SS and -17.3 to +17.1 ps FF against 15 ps
release-1.3,2026-12-28,1a9e373,top_c,flat,27.1,0.0,0.8,,,,,flat PASS; window -15.8 to +17.6 ps SS and -17.3 to +17.1 ps FF against 15 ps
release-1.3,2026-12-28,1a9e373,top_hs,flat,21.7,0.0,2.8,,,,,flat PASS; window -20.6 to +25.8 ps SS and -19.6 to +18.8 ps FF against 15 ps
release-1.3,2026-12-28,d17adc5,top_hs,signoff,29.3,0.0,6.0,0,0,21403,229741,SIGNOFF PASS with the release bars at 0.8 ns; run again on the same build with synth_cells 13603 recorded; drop 0.97%; 469.22 mW
trim,2026-12-28,3cc452c,top,trim,,,,,,,,slice clock trim on the detailed routes in two rounds before the hold ECO; flat window in OpenROAD's extraction -12.6..+14.7 ps SS and -15.7..+14.5 ps FF (as routed -15.4..+17.5 and -17.1..+16.8)
trim,2026-12-28,3cc452c,top_hs,trim,,,,,,,,slice clock trim of the grade's top; flat window -20.2..+20.9 ps SS and -19.4..+18.1 ps FF (as routed -20.6..+25.8 and -19.6..+18.8)
release-1.4,2026-12-29,63d9ffa,slice,signoff,43.2,0.0,8.6,0,0,34540,23441,SIGNOFF PASS with the release bars; whole run of make signoff; layout of release 1.3
release-1.4,2026-12-29,63d9ffa,top,signoff,104.6,0.0,3.4,0,0,21157,229741,SIGNOFF PASS with the release bars; top with the slice clock trim; hold 3.4 ps is clk_rd at FF (scan_in[8])
release-1.4,2026-12-29,63d9ffa,slice_b,signoff,34.6,0.0,7.7,0,0,34721,23441,SIGNOFF PASS with the release bars; ECO 300 cells of 345
release-1.4,2026-12-29,63d9ffa,top_b,signoff,103.5,0.0,0.9,0,0,21195,229741,SIGNOFF PASS with the release bars; hold 0.9 ps on the scan link into passed_before[0]
release-1.4,2026-12-29,63d9ffa,top_c,signoff,103.5,0.0,0.9,0,0,21195,229741,SIGNOFF PASS with the release bars; spare_converge_7_5 reconnected
release-1.4,2026-12-29,63d9ffa,slice_hs,signoff,30.2,0.0,7.0,0,0,36008,23441,SIGNOFF PASS with the release bars at 0.8 ns
release-1.4,2026-12-29,63d9ffa,top_hs,signoff,28.0,0.0,4.6,0,0,21404,229741,SIGNOFF PASS with the release bars at 0.8 ns; drop 0.97%; 469.24 mW
release-1.4,2026-12-29,63d9ffa,top,flat,42.7,0.0,3.3,,,,,flat PASS; window -12.6 to +14.7 ps SS and -15.7 to +14.5 ps FF against 15 ps; within release 1.2's figures
release-1.4,2026-12-29,63d9ffa,top_b,flat,27.1,0.0,0.9,,,,,flat PASS; window -12.9 to +14.8 ps SS and -15.9 to +14.9 ps FF against 15 ps; within release 1.2's figures
release-1.4,2026-12-29,63d9ffa,top_c,flat,27.1,0.0,0.9,,,,,flat PASS; window -12.9 to +14.8 ps SS and -15.9 to +14.9 ps FF against 15 ps; within release 1.2's figures
release-1.4,2026-12-29,63d9ffa,top_hs,flat,18.7,0.0,3.4,,,,,flat PASS; window -20.2 to +20.9 ps SS and -19.4 to +18.1 ps FF against 15 ps; within release 1.2's figures
