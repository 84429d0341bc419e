level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
opa_slice,lanes3,3_place,6.1,0.0,-29.7,,,2765.2,18779,6a0d736,
opa_slice,lanes4,3_place,29.7,0.0,-30.3,,,2909.8,19859,6a0d736,
opa_slice,lanes5,3_place,29.3,0.0,-29.9,,,3089.6,21319,6a0d736,
opa_slice,lanes8,3_place,-2.4,-2.4,-30.0,,,3556.2,24894,6a0d736,
opa_slice,first,3_place,29.3,0.0,-29.9,12456,,3089.6,21319,6a0d736,
opa_slice,sram_south,3_place,33.9,0.0,-29.7,916,,3080.8,21172,4f93b44,
opa_slice,sram_strip,3_place,22.4,0.0,-30.1,4058,,3083.3,21256,4f93b44,
opa_slice,sram_south_pins,3_place,31.6,0.0,-30.0,825,,3081.4,21178,7278bad,
opa_slice,scan_enable_tree,3_place,31.6,0.0,-30.0,,,3127.0,21320,124511b,
opa_slice,tree_first_repair,4_cts,-44.0,-3238.3,7.5,,,3467.4,24035,8d8a041,
opa_slice,tree_halo_gates,4_cts,6.8,0.0,0.8,,,3407.2,23413,8d8a041,
opa_slice,global_route_025,5_1_global_route,,,,1088,,3396.3,23264,8d8a041,
opa_slice,routed_abutted_srams,6_final,-25.3,-189.5,0.7,0,1,3407.2,23413,813f2c3,
opa_slice,routed_sram_gap,6_final,-20.3,-36.0,-5.3,0,1,3407.9,23341,34568bd,
opa_top,tree_latest_arrival,4_cts,17.8,0.0,14.0,,,,,4f3a120,
opa_top,tree_mean_arrival,4_cts,19.0,0.0,14.0,,,1541.7,,ebe74e3,
opa_top,routed_pins_on_straps,final,162.1,0.0,-11.3,0,0,1547.7,6456,ebe74e3,
opa_top,routed_pins_off_straps,final,162.1,0.0,-11.3,0,0,1558.7,6513,ffb41a6,
opa_slice,halo_split_eco,6_final,23.0,0.0,4.0,0,0,3411.7,23376,38cfc0c,
opa_top,m6_pair_on_signed_slice,final,72.4,0.0,9.8,0,0,,,38cfc0c,
opa_top,strap_ends_slew_limit,final,40.9,0.0,5.1,0,0,1128.6,6712,0d66c97,
opa_top,rtl_freeze,final,40.9,0.0,5.1,0,0,137285,193720,0d66c97,RTL frozen at eaaee80; die 508.464 x 270.0 um (137285 um2) as built; cells and area of all levels
opa_top,dev_trunk_row4,final,59.2,0.0,4.7,0,0,,,990b4af,development run on the slice views of 38cfc0c: trunk 4 rows above the slices; clock skew 40.1 ps and slice pins 213.4 to 235.2 ps at SS (runs/clock_distribution.rst)
opa_top,dev_trunk_taps_trim,final,53.7,0.0,3.2,0,0,,,b93173a,development run: trunk 40 rows up with taps; repair stage trimmed 25 clock buffers; slew 39.9 ps at a slice pin from a smaller leaf (runs/clock_distribution.rst)
opa_slice,north_early_0ps,6_final,27.6,0.0,4.2,0,0,3405.9,23316,990b4af,north inputs hold from 0 ps; SIGNOFF PASS in a separate run; dropped after review row A1
opa_slice,make_signoff,6_final,17.9,0.0,3.8,0,0,3410.3,23377,740235f,whole make signoff; SIGNOFF PASS; north inputs hold from -13 ps
opa_top,make_signoff,final,54.2,0.0,6.8,0,0,1261.9,7534,740235f,whole make signoff; SIGNOFF OPEN on ir (tool item); flat timing passes; clock check misses slew 35.7 ps and earliest register 22.3 ps
opa_top_rev2,make_signoff,5_grt,,,,107,,,,740235f,whole make signoff; global routing stopped with 107 overflows at receive stage 1
opa_top_rev2,rev2a,5_grt,-23.9,,11.8,0,,,,4f58176,development run; output inverters fenced and groups biased as in that commit, trees built before its other tree changes; converged after 27 congestion iterations (runs/second_revision_routing.rst)
opa_top_rev2,rev2b,5_grt,-42.9,-117.0,-34.3,0,,,,4f58176,development run; as rev2a with the tree changes; converged after 37 iterations
opa_top_rev2,rev2e,5_grt,59.9,0.0,10.9,0,,,,93a5ed2,development run; M4 and M5 at 0.15 and M6 and M7 at 0.10; converged after 8 iterations
opa_top_rev2,rev2e,6_route,,,,0,0,,,93a5ed2,development run; detailed routing with 0 violations in 1513 s
opa_top,base_b,final,67.5,0.0,9.7,0,0,,,4f58176,development run; clock check misses the earliest register at FF by 1.0 ps (runs/clock_distribution.rst)
opa_slice,make_signoff,6_final,17.9,0.0,3.8,0,0,3410.3,23377,05dbdcd,whole make signoff; SIGNOFF PASS; stages built in the same clone on dfdd2ec with the same inputs
opa_top,make_signoff,final,66.2,0.0,4.8,0,0,1231.7,7193,05dbdcd,whole make signoff; SIGNOFF FAIL on one pin's slew (output810/A 322.7 ps against 320 ps); ir open (tool item)
opa_top_rev2,make_signoff,final,69.8,0.0,1.8,0,0,1225.4,7163,05dbdcd,whole make signoff; SIGNOFF OPEN on ir (tool item); clock check misses the earliest register at FF (28.5 ps against 20)
opa_top,vt_eco,final,71.6,0.0,4.8,0,0,1231.7,7193,77a89c2,threshold-voltage ECO stage on the whole run's routed base revision; SIGNOFF OPEN on ir (tool item); every own check passes
opa_top_rev2,branch,final,84.2,0.0,8.4,0,0,,,c2fbd99,development run; branch leaf at the tree stage; clock check misses the slice pin spread (18.4 ps against 15) (runs/clock_distribution.rst)
opa_slice,make_signoff,6_final,17.9,0.0,3.8,0,0,3410.3,23377,b11528b,whole make signoff from an empty folder (started on 5e940dc with the same slice inputs); SIGNOFF PASS
opa_top,make_signoff,final,71.2,0.0,5.4,0,0,1231.9,7192,b11528b,whole make signoff; SIGNOFF OPEN on ir (tool item); clock check 7 of 7; cell count check run again on c2946db after a stage race
opa_top_rev2,make_signoff,final,68.3,0.0,12.9,0,0,1226.6,7188,b11528b,whole make signoff; SIGNOFF OPEN on ir (tool item); clock check 7 of 7; cell count and north legs run again on c2946db after a stage race
opa_slice,make_signoff,6_final,17.9,0.0,3.8,0,0,3410.3,23377,f1fa018,whole make signoff from an empty folder on one commit; SIGNOFF PASS; every step passed in the run
opa_top,make_signoff,final,71.2,0.0,5.4,0,0,1231.9,7192,f1fa018,whole make signoff; SIGNOFF OPEN on ir (tool item); clock check 7 of 7; every own check passed in the run
opa_top_rev2,make_signoff,final,68.3,0.0,12.9,0,0,1226.6,7188,f1fa018,whole make signoff; SIGNOFF OPEN on ir (tool item); clock check 7 of 7; every own check passed in the run
opa_slice,release_1_1_build,6_final,9.8,0.0,4.8,0,0,3452.7,23411,8f746c0,stage-by-stage build with spares and decap; SIGNOFF PASS (without --record)
opa_top_rev2,release_1_1_build,final,62.4,0.0,9.6,0,0,1296.0,7192,8f746c0,stage-by-stage build; OPEN on ir; record fails on cell area; clock check misses slew 33.4 ps at a spare flop
opa_top,change_trial_fixture,change,65.2,0.0,2.9,,0,,,8f746c0,metal-only change trial on the release 1.0 top with three clusters added in filler windows; frozen base_layers passes
opa_top,change_trial,change,13.3,0.0,10.1,,0,,,8f746c0,metal-only change trial on the release 1.1 top build (base setup 14.8 ps); frozen base_layers passes, 92 nets rerouted
opa_slice,change_trial,change,13.7,0.0,2.8,,0,,,8f746c0,metal-only change trial on the release 1.1 slice build; frozen base_layers passes, 204 nets rerouted
opa_top,release_1_1_build,final,17.5,0.0,10.0,0,0,1303.4,7205,8f746c0,stage-by-stage build; OPEN on ir; record fails on cell area and setup; clock check 7 of 7
opa_slice,make_signoff_404a51e,signoff,15.7,0.0,-8.6,,0,3452.7,23724,404a51e,whole run; SIGNOFF FAIL on slack (hold at FF at a halo input) and electrical (7 FF slew pins on one select net)
opa_top_rev2,make_signoff_404a51e,signoff,72.6,0.0,11.8,,0,1294.2,7831,404a51e,whole run; SIGNOFF FAIL on levels alone (the slice) and OPEN on ir; clock check 7 of 7
opa_top,make_signoff_404a51e,7_final,74.2,0.0,2.9,,,,,404a51e,whole run; repair stage killed for want of memory and built again in a later step; no GDS or sign-off; clock check 7 of 7
opa_slice,slice_ad1e42c,signoff,13.4,0.0,4.1,,0,3451.7,,ad1e42c,make signoff-slice in a clean clone; SIGNOFF FAIL on electrical alone (13 to 18 slew pins on the select net of S13)
opa_slice,make_signoff_042939c,signoff,12.5,0.0,3.8,,0,3452.7,23408,042939c,whole run (release 1.1); SIGNOFF PASS
opa_top,make_signoff_042939c,signoff,75.3,0.0,2.5,,0,1299.7,7199,042939c,whole run (release 1.1); SIGNOFF OPEN on ir alone (tool item); clock check 7 of 7
opa_top_rev2,make_signoff_042939c,signoff,79.1,0.0,10.3,,0,1296.0,7196,042939c,whole run (release 1.1); SIGNOFF OPEN on ir alone (tool item); clock check 7 of 7
opa_slice,proof_2cf2d7b_A,5_2_eco,16.0,0.0,1.5,,0,3447.0,,2cf2d7b,proof build A (bytes equal to build B); flow figures after the repair stage's round 2; SDC read on estimated wires
opa_slice,proof_2cf2d7b_A,signoff_slack,5.8,,1.5,,,,,2cf2d7b,signoff run --only slack on proof build A; not a sign-off
opa_top,proof_2cf2d7b_A,7_final,89.2,0.0,8.5,,,,,2cf2d7b,proof build A (bytes equal to build B); flow figures on the extracted wires
opa_top,proof_2cf2d7b_A,signoff_slack,91.6,,7.8,,,,,2cf2d7b,signoff run --only slack on proof build A; not a sign-off
opa_top_rev2,proof_2cf2d7b_A,7_final,74.9,0.0,8.8,,,,,2cf2d7b,proof build A (built once); flow figures on the extracted wires
opa_top_rev2,proof_2cf2d7b_A,signoff_slack,74.8,,8.2,,,,,2cf2d7b,signoff run --only slack on proof build A; not a sign-off
opa_slice,eco_639f4d2_on_A,5_2_eco,18.4,0.0,2.7,,0,,,639f4d2,scratch run of the repair stage of 639f4d2 on proof build A's 5_route.odb (8 threads); SDC read on extracted wires; 7 delay cells trimmed; met in round 1
opa_slice,eco_5c0c83e_on_A,5_2_eco,17.9,0.0,4.9,,0,,,5c0c83e,scratch run of the repair stage of 5c0c83e (hold margin 10 ps) on proof build A's 5_route.odb (8 threads); SDC read on extracted wires; 7 delay cells trimmed; 363 hold buffers; met in round 1
opa_slice,release_1_2_1,6_final,17.1,,4.3,,0,3479.1,,9f81569,stage-by-stage build on an AMD EPYC host; final.odb and final.gds equal release 1.2's manifest; SIGNOFF PASS
opa_top,release_1_2_1,6_vt,68.0,,-0.3,,0,1301.3,,6b033d5,stage-by-stage build; repair stage two rounds with one slice output buffered for slew; sign-off FAIL on one hold path (scan_in[3]) and open on ir
opa_top_rev2,release_1_2_1,6_vt,61.2,,5.5,,0,1300.6,,6b033d5,stage-by-stage build; repair stage one round; SIGNOFF OPEN on ir alone
opa_top,hold_keep_wires,6_hold,,,,,,,,c6fec91,scratch run outside make (8 threads) of a first hold stage that routed only the 28 changed nets over the kept wires: stopped at 428321 violations at 70% of the first pass
opa_top,release_1_2_1_hold,6_hold,68.1,,5.9,,0,1302.3,7852,c6fec91,hold ECO stage on the first layout's 6_vt: 14 hold buffers; every net routed again; 0 violations; sign-off OPEN on ir (run at ee50a81 after the pending hold rows went)
opa_top_rev2,release_1_2_1_hold,6_hold,61.2,,5.5,,0,1300.6,7823,c6fec91,hold +8.2 ps at FF in the flow meets the margin; database passed on; final.odb bytes as in the first layout; SIGNOFF OPEN on ir
opa_top,grt_clock_m6_m7,5_grt,,,,,,,,7042a2e,scratch global routing of the placed base top with the clock nets between buffers given M6 to M7 (a clone with the route scripts edited): trunk guides on M6 in both halves; not a layout
opa_top,explore_clock_m6_m7,6_route,,,,,0,,,7042a2e,scratch layout to detailed routing with the clock nets between buffers on M6 to M7 on slice views written from the slice's 4_cts: west repeater net M6 63.3 um and M7 14.6 um; east M6 62.7 um and M7 13.8 um; own clock check at FF earliest register 8.9 ps
opa_slice,release_1_2_2,6_final,17.1,,4.3,,0,3479.1,,74503bb,slice stages built at 7042a2e (same slice inputs) and copied into the run's folder; bytes equal to release 1.2's manifest; SIGNOFF PASS
opa_top,release_1_2_2,7_final,57.1,0.0,9.4,,0,1296.8,,74503bb,whole make signoff (runs/make_signoff_74503bb.rst); clock nets between buffers on M6 and M7; 6_hold passed on; sign-off setup +59.2 hold +7.1 OPEN on ir; clock distribution 7 of 7 (earliest register 14.1 ps at FF)
opa_top_rev2,release_1_2_2,7_final,73.7,0.0,8.5,,0,1303.5,,74503bb,whole make signoff; 6_hold added 21 cells and routed with 0 violations; sign-off setup +81.3 hold +12.2 OPEN on ir; clock distribution 7 of 7 (earliest register 14.5 ps at FF)
opa_top_rev2,probe_reference_pin,6_vt,,,2.5,,,,,74503bb,scratch probe outside make on the run's 6_vt.odb: hold at FF +2.5 ps with the constraints' own reference register (u_rx_stage_1.out_data[116]) and +8.7 ps with the repair stage's pre-trim choice (u_rx_stage_0.out_data[103]) set back on the command and core scan input ports
opa_top,release_1_2_2_B,7_final,57.1,0.0,9.4,,0,1296.8,,74503bb,second whole make signoff from an empty folder (build B); all 115 files equal to the first run's; SIGNOFF OPEN on ir
