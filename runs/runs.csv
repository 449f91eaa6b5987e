run,name,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,slice-first-place,place,-30.2,-21775.7,12.3,,,9543,28219
002,slice-scan-enable,place,15.1,0.0,17.3,,,9402,27826
003,slice-modes-and-bands,place,2.1,0.0,18.1,,,9393,27265
004,slice-macro-grid-and-chain-order,place,1.3,0.0,17.5,,,9395,27260
005,floorplan-check-on-a-broken-copy,check,,,,,,,
006,top-grid,pdn,,,,,,,
007,top-first-place,place,-5.4,-10.5,13.1,,,76771,35113
008,slice-depth-and-way-hit,place,95.4,0.0,6.4,,,8460,26260
009,top-place-on-final-slice,place,2.5,0.0,13.1,,,77275,34693
010,slice-clock-tree,cts,23.2,0.0,-14.6,,,9130,
011,slice-route,route,37.2,0.0,-55.1,0,0,9136,
012,top-global-route,grt,-11.8,-14.7,-52.4,0,,78238,
013,slice-final,final,15.6,0.0,-19.0,0,,,
014,slice-grid-density,place,,,,,,,
015,slice-clock-layers,grt,5.0,0.0,-35.1,0,,9127,
016,slice-route-and-eco,route,17.4,0.0,-39.6,0,0,9162,
017,top-route-faults,grt,-0.2,-0.2,-56.1,0,,,
018,top-detailed-route,route,-30.9,-88.2,-35.0,0,0,,
019,slice-eco-whole-reroute,eco,9.1,0.0,7.0,0,0,9487,
020,top-eco-repair-probe,eco-repair,0.8,0.0,15.0,,,,
021,slice-eco-two-rounds,eco,19.6,0.0,-3.6,0,0,9534,
022,slice-signoff,signoff,24.2,0.0,-3.65,0,0,,
023,slice-hold-fix-first-attempt,hold-fix,19.8,0.0,5.0,0,113,,
024,top-eco-on-final-views,eco,-45.8,-525.4,-28.6,0,0,78638,
025,top-layout-on-routed-slice-views,grt,0.1,0.0,-46.5,0,,77249,
026,slice-hold-fix-whole-reroute,hold-fix,18.4,0.0,5.2,0,0,9589,
027,slice-signoff-after-hold-fix,signoff,21.8,0.0,5.16,0,0,,
028,slice-slew-fix-trial,slew-fix,18.6,0.0,4.9,0,0,9591,
029,top-final-and-first-signoff,signoff,-86.1,-86.1,-50.1,0,0,78173,
030,top-clock-layers-probe,grt,0.6,0.0,-20.7,0,,78172,
031,slice-slew-fix-halfway-buffers,slew-fix,18.6,0.0,5.1,0,0,9590,
032,top-signoff-file,signoff-partial,,,,,,,
033,slice-signoff-pass,signoff,19.9,0.0,5.06,0,0,,
034,top-relayout-clock-m4,signoff,-30.6,-129.7,-29.3,0,0,78208,
035,rebuild-and-route-views,signoff,19.9,0.0,5.06,0,0,9590,
036,top-tracker-grid,pdn,,,,,,,
037,top-hold-on-global-routes,grt,-49.4,-86.0,-6.2,0,,78596,
038,top-route-and-eco-round,route,-57.8,-489.6,-7.9,0,0,78596,
039,top-eco-partial-reroute-again,eco (stopped),,,,,,,
040,top-port-balance,eco,-27.3,-98.2,-10.2,0,0,78632,
041,top-extracted-sizing,hold (slew repair failed),-74.0,-1474.5,-1.6,,0,78647,
042,top-final-vt-swaps,final and GDS (sign-off OPEN),-20.7,-32.1,0.4,,0,78654,48829
043,slice-revised-outline,final and GDS,30.8,0.0,4.9,0,0,9653,39815
044,top-port-strip-trial,grt,-101.2,-620.2,-79.8,0,,78988,
045,top-strip-on-revised-slice,grt,2.0,0.0,7.4,0,,83193,
046,slice-second-slew-round,final and GDS,30.9,0.0,5.0,0,0,9653,39816
047,top-route-at-revised-outline,final and GDS,7.0,0.0,9.2,0,0,83198,48645
048,clean-build-stops-at-slice-hold-fix,slice ECO rounds (hold fix stopped at 12 and 18 violations),8.7,0.0,-1.5,0,18,9570,
049,clean-build-slice-signed-off,slice signoff (PASS); top ECO round stopped (65 violations),8.0,0.0,12.7,0,0,9570,38605
050,top-resistance-aware-routing,top signoff (FAIL: 17 slew pins and one open net),19.7,0.0,6.5,0,0,83209,48578
051,top-crossings-off-thin-layers,top signoff (PASS),16.6,0.0,5.1,0,0,83207,48558
052,top-bench-random-start,top bench (PASS; FAIL with the upper-half counter reset dropped),,,,,,,
