run,level,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,global_route_wns_ps,congestion_markers,drc,cell_area_um2,record
slice-01,sdu_slice,early RTL,placed,99.8,0.0,23.5,,56.3,19,,5342.0,
tracker-01,sdu_tracker,early RTL,placed,31.9,0.0,15.1,,-10.5,8,,3179.7,
top-01,sdu_top,early RTL,placed,-355.6,-2889.6,-6.5,,,896,,2254.8,top-01.rst
top-02,sdu_top,early RTL,placed,-207.0,-2701.8,-6.6,,,70,,2285.6,top-02.rst
top-03,sdu_top,early RTL,placed,184.4,0.0,-6.6,,68.1,3,,2046.5,top-02.rst
slice-02,sdu_slice,synthesis,placed,89.6,0.0,21.9,,77.7,15,,5254.1,placed-05.rst
tracker-02,sdu_tracker,synthesis,placed,110.3,0.0,16.2,,84.7,2,,3197.6,placed-05.rst
top-04,sdu_top,early RTL,placed,118.8,0.0,-6.6,,-12.8,7,,2059.5,
top-05,sdu_top,synthesis,placed,124.8,0.0,-6.6,,19.4,13,,2075.4,placed-05.rst
slice-03,sdu_slice,synthesis,placed,102.5,0.0,21.0,,79.8,8,,5248.0,slice-03.rst
top-06,sdu_top,synthesis,placed,6.7,0.0,-6.5,,-76.0,20,,2084.9,top-06.rst
top-07,sdu_top,synthesis,placed,250.3,0.0,-6.6,,191.1,12,,1984.5,top-06.rst
slice-04,sdu_slice,synthesis,placed,108.5,0.0,24.3,0.0,60.8,14,,4482.4,placed-08.rst
tracker-03,sdu_tracker,synthesis,placed,111.0,0.0,17.4,0.0,55.6,9,,3187.7,placed-08.rst
top-08,sdu_top,synthesis,placed,141.5,0.0,-6.6,-508.5,135.9,3,,1962.6,placed-08.rst
slice-05,sdu_slice,synthesis,placed,96.6,0.0,23.8,0.0,97.0,6,,4472.8,slice-06.rst
slice-06,sdu_slice,synthesis,placed,152.5,0.0,23.3,0.0,130.1,7,,4473.0,slice-06.rst
top-09,sdu_top,synthesis,placed,141.1,0.0,-6.6,-548.2,119.2,4,,1960.8,slice-06.rst
slice-07,sdu_slice,synthesis,placed,142.8,0.0,23.9,0.0,110.9,4,,4473.4,slice-07.rst
slice-08,sdu_slice,synthesis,cts,-0.2,-0.2,-39.0,-201.2,,,,,slice-08.rst
slice-09,sdu_slice,synthesis,routed,47.6,0.0,9.1,0.0,20.6,11,0,4696.1,slice-09.rst
slice-10,sdu_slice,synthesis,routed,40.1,0.0,8.1,0.0,16.8,11,0,4705.3,slice-10.rst
tracker-04,sdu_tracker,synthesis,placed,87.8,0.0,17.2,0.0,55.0,8,,3188.1,tracker-04.rst
tracker-05,sdu_tracker,synthesis,cts,32.9,0.0,8.0,0.0,,,,3286.0,tracker-05.rst
tracker-06,sdu_tracker,synthesis,routed,65.7,0.0,8.0,0.0,33.0,2,0,3357.1,tracker-06.rst
slice-11,sdu_slice,synthesis,routed,61.6,0.0,8.6,0.0,25.4,11,0,4718.2,slice-11.rst
tracker-07,sdu_tracker,synthesis,routed,65.7,0.0,8.2,0.0,29.0,21,0,3350.2,tracker-07.rst
top-10,sdu_top,synthesis,placed,66.3,0.0,-6.6,-509.7,,,,1965.9,top-10.rst
top-11,sdu_top,synthesis,placed,131.3,0.0,-6.6,-531.6,84.9,6,,1968.2,top-10.rst
top-12,sdu_top,synthesis,placed,132.5,0.0,-6.6,-524.7,102.2,9,0,1959.3,top-10.rst
top-13,sdu_top,synthesis,placed,106.4,0.0,20.5,0.0,47.7,21,0,2073.5,top-10.rst
top-14,sdu_top,synthesis,placed,196.1,0.0,20.4,0.0,135.0,11,0,2077.3,top-10.rst
top-16,sdu_top,synthesis,routed,184.9,0.0,4.0,0.0,,,0,2709.9,top-10.rst
top-17,sdu_top,synthesis,routed,184.5,0.0,6.7,0.0,,,0,2709.3,top-10.rst
slice-12,sdu_slice,synthesis,routed,48.4,0.0,7.3,0.0,25.2,13,0,4666.4,slice-12.rst
tracker-08,sdu_tracker,synthesis,routed,69.9,0.0,5.4,0.0,37.7,20,0,3317.0,slice-12.rst
top-18,sdu_top,synthesis,routed,130.7,0.0,9.8,0.0,,,0,,top-18.rst
top-19,sdu_top,synthesis,routed,116.5,0.0,8.3,0.0,,,0,,top-18.rst
top-20,sdu_top,synthesis,routed,158.7,0.0,8.6,0.0,150.7,11,0,2385.9,top-18.rst
tracker-09,sdu_tracker,synthesis,routed,38.4,0.0,6.0,0.0,19.0,22,0,3519.5,eco-01.rst
top-21,sdu_top,synthesis,routed,113.1,0.0,8.6,0.0,,,0,2385.9,eco-01.rst
slice-13,sdu_slice,synthesis,routed,51.0,0.0,6.8,0.0,25.6,1,0,4644.1,grade-02.rst
tracker-10,sdu_tracker,synthesis,routed,36.7,0.0,5.5,0.0,18.5,134,0,3568.4,grade-02.rst
top-22,sdu_top,synthesis,routed,78.4,0.0,7.3,0.0,44.2,10,0,2338.3,grade-02.rst
slice-14,sdu_slice,synthesis,routed with spares,50.2,0.0,6.8,0.0,,,0,4800.7,spares-01.rst
tracker-11,sdu_tracker,synthesis,routed with spares,35.8,0.0,5.4,0.0,,,0,3899.9,spares-01.rst
top-23,sdu_top,synthesis,routed with spares,75.7,0.0,7.3,0.0,,,0,2473.4,spares-01.rst
tracker-12,sdu_tracker,synthesis,routed with spares,28.9,0.0,6.0,0.0,8.3,2128,0,4722.8,probe-01.rst
top-24,sdu_top,synthesis,routed with spares,73.7,0.0,8.4,0.0,50.5,15,0,2492.3,probe-01.rst
