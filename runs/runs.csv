run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
slice synthesis,lpm_slice,synthesis,-62.1,-1886.3,,,not run,13599 (cells 2366),slice_synthesis.rst
slice placement with 25/41/25 um bands,lpm_slice,detailed placement,-484.3,-1698.6,30.9,,not run,27285 core,slice_first_placement.rst
slice placement with 16/58/16 um bands,lpm_slice,detailed placement,-45.0,-589.2,31.3,,not run,27285 core,slice_first_placement.rst
slice placement with placement repair and barred cells,lpm_slice,placement repair,48.4,0.0,28.6,0 (trial global route),not run,27285 core (cells and taps 3225),slice_first_placement.rst
slice placement with placement repair,lpm_slice,placement repair,30.3,0.0,30.4,0 (trial global route),not run,27285 core (cells and taps 3244),slice_first_placement.rst
top placement with the result port in the north-east corner,kamsack_lpm,detailed placement,48.6,0.0,19.1,,not run,379808 core,top_result_port.rst
top placement with result registers fenced at the spine's east end and 665 ps outputs,kamsack_lpm,detailed placement,-74.3,-628.8,27.1,,not run,361215 core,top_result_port.rst
top placement with the result port above the clock pin,kamsack_lpm,detailed placement,29.3,0.0,18.0,,not run,361215 core,top_result_port.rst
top placement with inclusive spine regions,kamsack_lpm,detailed placement,-263.7,-13740.4,,,not run,361215 core,top_spine_fences.rst
top placement with exclusive spine regions,kamsack_lpm,detailed placement,23.8,0.0,,,not run,361215 core,top_spine_fences.rst
top placement without spine regions,kamsack_lpm,detailed placement,21.5,0.0,35.7,,not run,361215 core (top cells and taps 1504),top_spine_fences.rst
top placement with 100 ps scan budgets outside shift mode,kamsack_lpm,detailed placement,15.8,0.0,27.8,,not run,361215 core (top cells and taps 1512),top_result_port.rst
top placement on views of the placed slice,kamsack_lpm,detailed placement,33.2,0.0,22.4,,not run,361215 core (top cells and taps 1573),top_slice_views.rst
top placement on views of the placed slice with the lower row on its track grid,kamsack_lpm,detailed placement,17.7,0.0,26.7,,not run,361215 core (top cells and taps 1604),top_slice_views.rst
slice placement with bank select copies and write fields per lane,lpm_slice,detailed placement,-95.3,-479.5,29.4,,not run,27285 core,slice_select_copies.rst
slice placement with bank select copies and write fields per lane,lpm_slice,placement repair,25.8,0.0,28.6,0 (trial global route),not run,27285 core (cells and taps 3383),slice_select_copies.rst
top clock tree by the default tree builder on views of the slice's first tree,kamsack_lpm,clock tree before repair,-268.4,-108992.5,-52.2,,not run,361215 core,top_clock_tree.rst
top with the result registers on their own branch,kamsack_lpm,clock tree repair,-139.6,-142.0,15.0,,not run,361215 core,top_clock_tree.rst
top with the result branch planned before placement and chains from the bottom up,kamsack_lpm,detailed route,-12.5,-17.9,15.0,0 (global route),468,361215 core,top_clock_tree.rst
top with every pin on a track,kamsack_lpm,extraction (flat timing at SS),39.0,0.0,-4.3 (inside the slice),0 (global route),0 (router),361215 core (61% utilization),top_clock_tree.rst
top on views of the routed slice,kamsack_lpm,GDS (flat timing at SS and FF),4.5,0.0,-0.2 (FF),0 (global route),0 (router),361215 core (61% utilization),top_clock_tree.rst
slice clock tree on the first placement with the stock tree and 15 ps hold margin,lpm_slice,clock tree,-28.1,-66.7,-11.1,,not run,27285 core,slice_clock_route.rst
slice routed on the first RTL with an own SRAM clock tree,lpm_slice,sign-off of slack and clocks,18.6,0.0,4.6,0 (4 edges over reserve),0,27285 core,slice_clock_route.rst
slice on the RTL with per-lane write fields and DC clock gates,lpm_slice,global route,-16.7,-25.3,,0 (1 edge over reserve),not run,27285 core,slice_clock_route.rst
slice with DC clock gates barred,lpm_slice,global route,-10.3,-10.3,,0 (1 edge over reserve),not run,27285 core,slice_clock_route.rst
slice with port gates delayed before repair,lpm_slice,sign-off,17.7,0.0,2.6,0 (1 edge over reserve),0,27285 core (cells 3873.6),slice_clock_route.rst
slice with scan outputs gated by scan_en,lpm_slice,sign-off,22.3,0.0,3.9,0 (34 edges over reserve),0,27285 core (cells 3732.1),slice_clock_route.rst
slice with the port gate delay kept within 20 ps of the mean,lpm_slice,sign-off (PASS),8.7,0.0,2.9,0 (1 edge over reserve),0,27285 core (cells 3834.2),slice_clock_route.rst
top with the result registers on the balanced tree and the key inputs' hold repaired with 30 ps more,kamsack_lpm,GDS (flat timing at SS and FF),15.9,0.0,2.9 (FF),0 (global route),0 (router),361215 core (61% utilization),top_clock_tree.rst
top signed off a second time with six-row via stacks and the slices' power given,kamsack_lpm,sign-off (FAIL: crossings ir constrained levels),48.9,0.0,20.6,0 (global route),0 (router and deck),361215 core (61% utilization),top_signoff_second.rst
top on the slice views with their scan arcs,kamsack_lpm,sign-off (OPEN: ir),61.1,0.0,23.2,0 (global route),0 (router and deck),361215 core (61% utilization),top_signoff_third.rst
both levels from a clean checkout at e69a9db,lpm_slice,sign-off (PASS),8.7,0.0,2.9,0 (global route),0,27285 core (cells 3834.2),signoff_reproduction.rst
both levels from a clean checkout at e69a9db,kamsack_lpm,sign-off (OPEN: ir),61.1,0.0,23.2,0 (global route),0 (router and deck),361215 core (61% utilization),signoff_reproduction.rst
release 1.0 at d61ef11,lpm_slice,sign-off (PASS),9.5,0.0,2.7,0 (global route),0,27285 core (cells 3837.6),release_1_0.rst
release 1.0 at d61ef11,kamsack_lpm,sign-off (FAIL: record; OPEN: ir),78.1,0.0,18.8,0 (global route),0 (router and deck),361215 core (61% utilization),release_1_0.rst
top sign-off repeated on the release layouts with the renewed record,kamsack_lpm,sign-off (OPEN: ir),78.1,0.0,18.8,0 (global route),0 (router and deck),361215 core (61% utilization),release_1_0.rst
both levels from a clean checkout at 962dd0c,lpm_slice,sign-off (PASS),9.5,0.0,2.7,0 (global route),0,27285 core (cells 3837.6),release_1_0.rst
both levels from a clean checkout at 962dd0c,kamsack_lpm,sign-off (OPEN: ir),78.1,0.0,18.8,0 (global route),0 (router and deck),361215 core (61% utilization),release_1_0.rst
slice with spare cells,lpm_slice,sign-off (FAIL: electrical port_buffers scan_in[1]; record wire length),7.8,0.0,5.0,0 (global route),0,27285 core (cells 3844.8),spare_cells.rst
top with spare cells on the new slice views,kamsack_lpm,"sign-off slack, clocks, electrical, structure, layout (OPEN: ir)",72.2,0.0,20.8,14 (global route),not run,361215 core (61% utilization),spare_cells.rst
1.1 layouts recorded before the release (earlier session; its commits were lost),lpm_slice,sign-off (PASS),38.0,0.0,10.1,1 (global route),0 (58 of 288 windows),27285 core (54.6% utilization),release_1_1.rst
1.1 layouts recorded before the release (earlier session; its commits were lost),kamsack_lpm,"sign-off without drc (OPEN: ir)",107.1,0.0,14.6,2 (global route),not run,361215 core (60.9% utilization),release_1_1.rst
first release 1.1 run from a clean checkout (earlier session; its commit was lost),lpm_slice,sign-off (PASS),38.0,0.0,10.1,1 (global route),0 (58 of 288 windows),27285 core (54.6% utilization),release_1_1.rst
first release 1.1 run from a clean checkout (earlier session; its commit was lost),kamsack_lpm,sign-off (OPEN: ir),107.1,0.0,14.6,2 (global route),0 (740 of 3698 windows),361215 core (60.9% utilization),release_1_1.rst
release 1.0 rebuilt at d61ef11 for the before-and-after table,lpm_slice,"sign-off placement, power, slack, clocks",9.5,0.0,2.7,not read,not run,27285 core (55.4% utilization),release_1_1.rst
release 1.0 rebuilt at d61ef11 for the before-and-after table,kamsack_lpm,"sign-off placement, power, slack, clocks",78.1,0.0,18.8,not read,not run,361215 core (61.0% utilization),release_1_1.rst
slice trial with RVT clock buffers (view arrival 263.2 ps at SS),lpm_slice,views,,,,not read,not run,,release_1_1.rst
slice trial with LVT clock buffers (view arrival 214.4 ps at SS),lpm_slice,"views, sign-off power (62.47 mW, clock 2.59 mW)",,,,not read,not run,,release_1_1.rst
slice trial with a trunk of fewer stronger levels (view arrival 218.9 ps at SS; not kept),lpm_slice,"views, clock depth",,,,not read,not run,,clock_recovery.rst
slice trial with SRAM leaves on any trunk net and sized (view arrival 208.9 ps at SS; not kept),lpm_slice,"views, clock depth",,,,not read,not run,,clock_recovery.rst
release 1.1 from a clean checkout at 51b2a6d,lpm_slice,sign-off (PASS),38.0,0.0,10.1,1 (global route),0 (58 of 288 windows),27285 core (54.6% utilization),release_1_1.rst
release 1.1 from a clean checkout at 51b2a6d,kamsack_lpm,sign-off (OPEN: ir),107.1,0.0,14.6,2 (global route),0 (740 of 3698 windows),361215 core (60.9% utilization),release_1_1.rst
hit-mask ECO on release 1.1's top (working checkout),kamsack_lpm,"metal-only ECO, detailed route",107.1,0.0,14.6,not reported (incremental),0 router violations,361215 core (60.9% utilization),release_1_2.rst
release 1.2 from a clean checkout at b83e605,lpm_slice,sign-off (PASS),38.0,0.0,10.1,1 (global route),0 (58 of 288 windows),27285 core (54.6% utilization),release_1_2.rst
release 1.2 from a clean checkout at b83e605,kamsack_lpm,"sign-off of the ECO (FAIL: record, one figure missing; OPEN: ir)",107.1,0.0,14.6,not reported (incremental),0 (740 of 3698 windows),361215 core (60.9% utilization),release_1_2.rst
release 1.2 top repeated on the build of the b83e605 run at 9335b4f,kamsack_lpm,sign-off of the ECO (OPEN: ir),107.1,0.0,14.6,not reported (incremental),0 (740 of 3698 windows),361215 core (60.9% utilization),release_1_2.rst
release 1.2 from a clean checkout at 23ae13f (release),lpm_slice,sign-off (PASS),38.0,0.0,10.1,1 (global route),0 (58 of 288 windows),27285 core (54.6% utilization),release_1_2.rst
release 1.2 from a clean checkout at 23ae13f (release),kamsack_lpm,sign-off of the ECO (OPEN: ir),107.1,0.0,14.6,not reported (incremental),0 (740 of 3698 windows),361215 core (60.9% utilization),release_1_2.rst
release 1.3 last trial build (working checkout; its layouts equal the release's),lpm_slice,"sign-off slack, clocks, electrical, power; record renewed",27.4,0.0,5.2,0 (global route),not run,27285 core (54.3% utilization),release_1_3.rst
release 1.3 last trial build (working checkout; its layouts equal the release's),kamsack_lpm,"sign-off slack, clocks, electrical, power; record renewed",133.9,0.0,5.7,7 (global route),not run,361215 core (60.9% utilization),release_1_3.rst
release 1.3 first run at 4488964 (stopped in the top's layout),lpm_slice,sign-off (PASS),27.4,0.0,5.2,0 (global route),0 (58 of 288 windows),27285 core (54.3% utilization),release_1_3.rst
release 1.3 from a clean checkout at cb62e0b (release),lpm_slice,sign-off (PASS),27.4,0.0,5.2,0 (global route),0 (58 of 288 windows),27285 core (54.3% utilization),release_1_3.rst
release 1.3 from a clean checkout at cb62e0b (release),kamsack_lpm,sign-off (OPEN: ir),133.9,0.0,5.7,7 (global route),0 (740 of 3698 windows),361215 core (60.9% utilization),release_1_3.rst
release 1.4 from a clean checkout at 6605114 (release) at 1.2 GHz,lpm_slice,sign-off (PASS),32.1,0.0,5.2,,passed (sampled windows),27285 core (54.3% utilization),release_1_4.rst
release 1.4 from a clean checkout at 6605114 (release) at 1.3 GHz,lpm_slice,sign-off (PASS),12.1,0.0,5.2,,passed (sampled windows),27285 core (54.3% utilization),release_1_4.rst
release 1.4 release build at 6605114 (top runs repeated) at 1.2 GHz,kamsack_lpm,sign-off (OPEN: ir),155.0,0.0,5.2,,passed (sampled windows),361215 core (60.9% utilization),release_1_4.rst
release 1.4 release build at 6605114 (top runs repeated) at 1.3 GHz,kamsack_lpm,sign-off (OPEN: ir),107.3,0.0,5.2,,passed (sampled windows),361215 core (60.9% utilization),release_1_4.rst
release 1.5 trial build (working checkout; its layouts equal the release's),kamsack_lpm,"sign-off at both grades; record renewed",148.4,0.0,5.4,,passed (sampled windows),361215 core (60.9% utilization),release_1_5.rst
release 1.5 from a clean checkout at c5f69a0 (release) at 1.2 GHz,lpm_slice,sign-off (PASS),32.1,0.0,5.2,,passed (sampled windows),27285 core (54.3% utilization),release_1_5.rst
release 1.5 from a clean checkout at c5f69a0 (release) at 1.3 GHz,lpm_slice,sign-off (PASS),12.1,0.0,5.2,,passed (sampled windows),27285 core (54.3% utilization),release_1_5.rst
release 1.5 from a clean checkout at c5f69a0 (release) at 1.2 GHz,kamsack_lpm,sign-off (OPEN: ir),148.4,0.0,5.4,,passed (sampled windows),361215 core (60.9% utilization),release_1_5.rst
release 1.5 from a clean checkout at c5f69a0 (release) at 1.3 GHz,kamsack_lpm,sign-off (OPEN: ir),84.3,0.0,5.4,,passed (sampled windows),361215 core (60.9% utilization),release_1_5.rst
release 1.6 trial build (working checkout; its layouts equal the release's),kamsack_lpm,hop hold stage and flat timing at 1.2 GHz,91.7,0.0,5.4,,0 router violations in the stage,361215 core (60.9% utilization),release_1_6.rst
release 1.6 from a clean checkout at 9e45ac8 (release) at 1.2 GHz,lpm_slice,sign-off (PASS),32.1,0.0,5.2,,passed (sampled windows),27285 core (54.3% utilization),release_1_6.rst
release 1.6 from a clean checkout at 9e45ac8 (release) at 1.3 GHz,lpm_slice,sign-off (PASS),12.1,0.0,5.2,,passed (sampled windows),27285 core (54.3% utilization),release_1_6.rst
release 1.6 from a clean checkout at 9e45ac8 (release) at 1.2 GHz,kamsack_lpm,sign-off (OPEN: ir),148.4,0.0,5.4,,passed (sampled windows),361215 core (60.9% utilization),release_1_6.rst
release 1.6 from a clean checkout at 9e45ac8 (release) at 1.3 GHz,kamsack_lpm,sign-off (OPEN: ir),84.3,0.0,5.4,,passed (sampled windows),361215 core (60.9% utilization),release_1_6.rst
