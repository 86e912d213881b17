run,commit,level,stage,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells
001,7eed861-dirty,bsf_channel,1_synth,,,,,,3056,22220
002,90130cb-dirty,bsf_channel,2_1_floorplan,,,,,,,
003,90130cb-dirty,bsf_channel,3_place,4.9,0,-0.3,0.276,,3414,21804
004,447eafb-dirty,bsf_channel,4_cts,,,,,,,
005,9d2ac6b-dirty,bsf_channel,3_place,1.0,0,-0.3,0.044,,3413,21793
006,150a18c-dirty,bsf_top,3_4_place_resized,-150.0,-1169.4,-13.3,96.5,,,
007,9d2ac6b-dirty,bsf_top,3_place,-10.8,-17.8,-12.3,186.5,,2789,19153
008,905f6bf-dirty,bsf_channel,3_3_place_gp,,,,0.044,,,
009,905f6bf-dirty,bsf_top,3_place,47.2,0,-12.3,175.0,,2814,19263
010,f4dbce5-dirty,bsf_top,3_place,,,,,,,
011,2225ec6-dirty,bsf_channel,4_cts,,,,,,,
012,2225ec6-dirty,bsf_channel,6_final,17.5,0,3.2,0,0,3783,25053
013,d2dc6f6-dirty,bsf_top,4_cts,-33.9,-41.2,7.4,,,,
014,d2dc6f6-dirty,bsf_channel,6_final,16.7,0,4.1,0,0,3782,25058
015,cd7b524-dirty,bsf_top,6_final,-12.2,-41.9,-15.5,0,8,3782,24669
016,cd7b524-dirty,both,6_final,,,,,,,
018,04e1740,bsf_channel,6_final,16.7,0,4.1,0,0,3782,25058
018,04e1740,bsf_top,6_final,2.4,0,-11.0,0,0,3334,24751
019,88e3918,bsf_top,6_final,1.2,0,2.6,0,0,3664,29282
021,9f8dcfd,bsf_channel,6_final,4.7,0,2.5,0,0,3646,24016
022,47e648d,bsf_top,5_2_route repair (not kept; one trunk net open),,,-10.8,0,0,,
022,47e648d,bsf_top,6_final,12.8,0,1.8,0,6,3557,25698
023,2b6da93-dirty,bsf_top,4_1_cts trial s4 (record 022 tree),,,,,,,
023,2b6da93-dirty,bsf_top,4_1_cts trial s5 (pin buffers and SRAM buffers),,,,,,,
023,2b6da93-dirty,bsf_top,4_1_cts trial s0 (new trunk rule),,,,,,,
023,2b6da93-dirty,bsf_top,4_1_cts trial s2 (s5 with the new rule; kept),,,,,,,
023,2b6da93-dirty,bsf_top,4_1_cts trials s1 and s3 (SRAM buffers on the tap),,,,,,,
023,2b6da93-dirty,bsf_top,4_1_cts trial s6 (band roots on half buffers),,,,,,,
023,33a9b6b,bsf_channel,6_final (make signoff from a clean clone),4.7,0,2.5,0,0,3646,24016
023,33a9b6b,bsf_top,6_final (make signoff from a clean clone; setup miss),-44.2,-885.9,,0,0,,
023,103bb08,bsf_top,6_final after top-eco (make signoff in the same checkout),26.7,0,0.1,0,0,3514,24959
024,869808a,bsf_channel,6_final (make signoff and signoff run --release),4.7,0,2.5,0,0,3646,24016
024,869808a,bsf_top,6_final after top-eco with the hold pass (make signoff and signoff run --release),26.7,0,4.9,0,0,3514,24959
025,17507da,bsf_channel,6_final (make signoff in one piece from a clean clone; signoff run --release),4.7,0,2.5,0,0,3646,24016
025,17507da,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; signoff run --release),26.7,0,4.9,0,0,3514,24959
026,b657f49,bsf_top,4_cts trial s0 (release 1.0's tree rebuilt; placement estimate),,,,,,,
026,b657f49-dirty,bsf_top,4_0_tree trial s1 (tree only),,,,,,,
026,b657f49-dirty,bsf_top,4_0_tree trial s2 (tree only),,,,,,,
026,b657f49-dirty,bsf_top,4_0_tree trial s3 (tree only),,,,,,,
026,b657f49-dirty,bsf_top,4_0_tree trial s4 (tree and hold repair stopped at 5761 buffers),,,,,,,
026,b657f49-dirty,bsf_top,4_0_tree trial s5 (tree only),,,,,,,
026,b657f49-dirty,bsf_top,4_cts trial s6 (placement estimate),,,,,,,
026,b657f49-dirty,bsf_top,4_0_tree trial s7 (tree only),,,,,,,
027,9003dca,bsf_channel,6_final (make signoff in one piece from a clean clone; stopped in the top's detailed routing),,,,,,,
027,9003dca,bsf_top,4_cts and 5_1_grt (make signoff in one piece; detailed routing stopped after eight iterations with 22 violations),16.2,,,0,22,,
028,df4e3bf,bsf_top,4_cts of record 027 to 5_2_route trial s8 (short clock nets on the signal layers; stopped in routing iteration 0),,,,0,,,
028,8e71b0a,bsf_top,4_cts of record 027 to 5_2_route trial s9 (and branch nets at the default width; stopped after routing iteration 0 with 8713 violations),,,,0,8713,,
028,b657f49,bsf_top,release 1.0 rebuild 5_1_grt to 5_2_route at 5 threads (stopped after routing iteration 0 with 8478 violations; memory),,,,0,8478,,
028,8e71b0a,bsf_channel,6_final (make signoff in one piece from a clean clone; SIGNOFF PASS),4.7,0,2.5,0,0,3646,24016
028,8e71b0a,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; SIGNOFF FAIL: hold FF 17 endpoints; slew 2 pins; DRC M6.W.3/M7.W.3 178),19.5,0,-11.3,0,0,3464,24543
029,4a7a5b7-dirty,bsf_top,4_cts trial s10a on record 028's placement (half buffers drive taps and band feeds; SRAM BUFx24 kept; tree stage alone),,,,,,,
029,b832842,bsf_top,4_cts trial s10c on record 028's placement (feeds drive the SRAM buffers; nets over 120 um buffered; tree stage alone),15.0,,18.9,,,,
029,b832842,bsf_top,4_cts to 6_final after top-eco (staged: record 028's placement and release 1.0's partition; detailed routing clean after 7 iterations),11.9,0,4.9,0,0,3555,25013
029,b657f49,bsf_top,release 1.0 rebuild 5_1_grt to 5_2_route at 8 threads (stopped in iteration 1 by the memory guard; 6231 violations after iteration 0),,,,0,6231,,
030,2fd04e1,bsf_channel,6_final (make signoff in one piece from a clean clone; signoff run --release),4.7,0,2.5,0,0,3646,24016
030,2fd04e1,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; top's release run gave no verdict before the session's end),11.9,0,4.9,0,0,3555,25013
031,de1eb3d,bsf_channel,6_final (make signoff in one piece from a clean clone on an empty build cache; signoff run --release),4.7,0,2.5,0,0,3646,24016
031,de1eb3d,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; first release run FAIL on levels and record: started before the partition's sign-off had ended),11.9,0,4.9,0,0,3555,25013
031,de1eb3d,bsf_top,release run again after the partition's sign-off (SIGNOFF PASS 29 passed); make views; make pictures; bad-input targets,11.9,0,4.9,0,0,3555,25013
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v3 on record 031's placement (no branch level),-7.8,-14.3,16.5,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v1 on record 031's placement (v3 + no taps + beat gate ICGx8DC + gate buffers of 8),15.3,0,19.3,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v5 on record 031's placement (v1 + gate buffers of 6),4.3,0,18.1,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v6 on record 031's placement (v1 + large gates copied),15.6,0,19.1,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v7 on record 031's placement (v6 + no band roots),15.6,0,12.4,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v8 on record 031's placement (v6 + roots within 60 um),15.1,0,19.1,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v9 on record 031's placement (gates drive registers + taps on the split),14.8,0,19.6,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v10 on record 031's placement (v9 + roots of 8),16.1,0,9.3,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v11 on record 031's placement (v8 + taps on the half buffers + balance offset 0),14.8,0,19.7,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v12 on record 031's placement (v11 + leaves of 16 + roots of 4),17.2,0,19.4,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v14 on record 031's placement (v11 + spine 16 um and taps 3 um from the pins),14.6,0,19.5,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v13 on record 031's placement (v14 + two feeds a band),14.9,0,19.6,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v15 on record 031's placement (v14 + three feeds a band),-1.1,-1.1,19.3,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial v16 on record 031's placement (v13 + BUFx6f taps),15.1,0,19.5,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial vA on record 031's placement (v13 + every module gate ICGx4),16.7,0,19.5,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial vB on record 031's placement (vA + roots within 40 um),9.4,0,19.6,,,,
032,0f01f47-dirty,bsf_top,4_1_cts tree-stage trial vC on record 031's placement (vA + roots of 5),14.9,0,19.7,,,,
032,7b09a0d,bsf_top,4_1_cts and 5_1_grt trial vR on record 031's placement (clock-levels on global routes),16.7,0,19.5,,,,
032,21b6b4b,bsf_top,4_1_cts and 5_1_grt trial vS on record 031's placement (clock-levels on global routes),15.2,0,19.6,,,,
032,de1eb3d,bsf_top,6_final of record 031 re-read (clock-levels; SRAM input hold; views against sign-off),,,,,,,
033,ce1fd7b,bsf_channel,6_final (make signoff in one piece from a clean clone; SIGNOFF PASS 26 passed; byte for byte record 031's netlist and views),4.7,0,2.5,0,0,3646,24016
033,ce1fd7b,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; SIGNOFF FAIL on drc alone: 4 M6.W.3 markers on the split's net; insertion 347.3 ps SS met; project scripts pass),14.3,0,6.5,0,4,3413,24294
034,1bf3e0c+CLOCK_SPLIT_WIDTH,bsf_channel,6_final of records 031 and 033 (signoff run in the workspace; SIGNOFF PASS 28 passed),4.7,0,2.5,0,0,3646,24016
034,1bf3e0c+CLOCK_SPLIT_WIDTH,bsf_top,6_final after top-eco on record 031's placement (split wide on M7 only; drc PASS; SIGNOFF FAIL on levels and record only),16.8,0,6.7,0,0,3413,
035,3a4e22c,bsf_channel,6_final (make signoff in one piece from a clean clone; SIGNOFF PASS 26 passed; signoff run --release SIGNOFF PASS 27 passed),4.7,0,2.5,0,0,3646,24016
035,3a4e22c,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone with the split's rule; SIGNOFF PASS 28 passed; signoff run --release SIGNOFF PASS 29 passed; insertion 348.0 ps SS; make views; make pictures; bad-input targets),16.8,0,6.7,0,0,3413,24294
036,080cd60,bsf_channel,6_final at 61.02 x 123.12 um (workspace; 51.73%; signoff run stopped after its timing groups: FF hold -1.2 ps on scan_in[10]; channel ECO on a copy: +3.1 ps after one swap),15.1,0,-1.2,0,0,3683,23996
036,da93f89,bsf_channel,6_final at 60.75 x 123.12 um after channel-eco (workspace; 52.05%; signoff run: slew 0.367 ns on 64 loads of one BUFx10),18.2,0,2.3,0,0,3689,24074
036,43d36d8,bsf_channel,6_final at 60.75 x 123.12 um with SLEW_MARGIN 20 after channel-eco (workspace; 52.07%; signoff run: every technical group passes; goals and record fail on release 1.2's rows),12.6,0,5.0,0,0,3690,
036,43d36d8,bsf_top,5_1_grt tree A (gates of six leaves; registers 342.7 to 362.2 ps at SS on global routes; not routed),16.8,,20.0,0,,,
036,43d36d8+CLOCK_TREE_GATE_BRANCHES_FIT=4,bsf_top,5_1_grt tree B (registers 333.1 to 353.2 ps at SS on global routes; 52.96%; release candidate),16.3,,20.0,0,,,
037,4da55ab,both,make views on release 1.2's databases (VIEWS PASS 25 views; every SDC figure equals the sign-off's),4.7,0,2.5,,,,
037,d756024,bsf_top,make clock-levels and make metrics-top on release 1.2's databases (SINKS lines equal the clock report and the offset table),16.8,0,6.7,,,,
038,8bfcaac,bsf_channel,6_final after channel-eco (make signoff in one piece from a clean clone; SIGNOFF PASS 26 passed; signoff run --release SIGNOFF PASS 27 passed; 52.07%),12.6,0,5.0,0,0,3651,24077
038,8bfcaac,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; SIGNOFF PASS 28 passed; signoff run --release SIGNOFF PASS 29 passed; insertion 345.2 ps SS; 52.96%; make views; pictures; bad-input targets),31.0,0,6.1,0,0,3406,24159
039,0ee4777-pre,bsf_channel,5_1_grt first build with spares at 61.074 um and 1.08 um core margins (52.55%; spare supplies open; stopped in detailed routing),,,,0,,3745,
039,0ee4777,bsf_channel,6_final after channel-eco (staged; SIGNOFF PASS 27 passed at SIGNOFF_CORES=3; 51.86%; tree 135.7 to 190.6 ps at SS below the pin; IR 0.50% VDD),16.8,0,1.2,0,0,3689,24319
039,0ee4777+CTS study,bsf_channel,4_1_cts tree studies on the staged 3_place (latest on the placement estimate: staged 200.5 ps; branch span 25 um 223.4; ten branches a gate buffer 210.9; SLVT inferred gates 195.8),,,,,,,
039,0ee4777,bsf_top,6_final after top-eco (staged on the staged partition; not signed off; insertion 335.6 ps SS; hierarchy skew 97.6 ps; 53.18%),27.4,0,6.5,0,0,,
040,8bfcaac,bsf_top,record 038's 5_1_grt against 6_final extraction (the top's tree stage by stage; hierarchy skew reads 13.1 ps low on global routes at SS and 7.1 ps at FF),,,,,,,
041,2fbda29,both,make signoff in one piece from a clean clone (SIGNOFF PASS 26 and 28; offset-table failed on the spares' open QN: 9 passed 1 failed; exit 2 after 6458 s),,,,,,,
041,00fc1bb,bsf_channel,6_final after channel-eco (make signoff in one piece from a clean clone; SIGNOFF PASS 26 passed; signoff run --release SIGNOFF PASS 27 passed; 51.85%; 256 spares),11.4,0,2.7,0,0,3688,24310
041,00fc1bb,bsf_top,6_final after top-eco (make signoff in one piece from a clean clone; SIGNOFF PASS 28 passed; signoff run --release; insertion 336.8 ps SS; hierarchy 90.1 ps; 53.19%; 640 spares; make views; pictures; bad-input targets),24.5,0,2.9,0,0,3536,25026
042,3137190-dirty,bsf_top,netlist patch on record 041's 6_final.odb (sign-off equiv PASS 3620 of 3620 registers; unpatched base FAIL 48 entry bits),,,,,,,
042,3137190-dirty,bsf_top,change routing trial 1 (DRT-0415 with M4 as top layer; then DRT-1231 at u_config.velocity[30]/SE),,,,,,,
042,3137190-dirty,bsf_top,change routing trial 2 (75 nets; ID decode in cluster 00; 804 then 141 router markers; stopped),,,,,141,,
042,7dc6df6-dirty,bsf_top,change routing trial 3 (75 nets; 125 router markers from iteration 3 to 12; stopped),,,,,125,,
042,7dc6df6-dirty,bsf_top,change routing trial 4 (88 nets; killed out of memory),,,,,,,
042,c257099-dirty,bsf_top,change routing trial 5 (246 nets; two iterations; report: 125 markers between kept clock nets and rails),,,,,160,,
042,7dc6df6,both,make signoff in a clean clone: base rebuilt BASE CHECK PASS (6 files); change stopped,,,,,,,
042,c257099,bsf_top,change trial 6 in the release clone (1203 nets; 125 router markers; stopped at iteration 12),,,,,125,,
042,08126da,bsf_top,change trial 7 in the release clone (non-default rules lifted; 125 markers; stopped),,,,,125,,
042,086b49e,bsf_top,change trial 8 in the release clone (6 iterations; 31 new nets unrouted; sign-off frozen M6/M7/V5 and opens failed; equiv rtl slack PASS),,,,,125,,
042,a125a01,bsf_channel,partition sign-off in the release clone (SIGNOFF PASS 27 passed; frozen 0 changes),11.4,0,2.7,0,0,3688,
042,08126da,both,CI (.ci/run) in a clean clone: 11 passed,,,,,,,
042,a125a01,bsf_channel,signoff run --release in the release clone (SIGNOFF PASS 28 passed),11.4,0,2.7,0,0,3688,
042,b6d8e83,bsf_top,change trial 9 in the release clone (31 new nets routed; 125 kept router markers; mask_diff: about 620 untouched nets and M5-M7 and V6 changed; stopped before sign-off),,,,,125,,
043,7bd4fc7,bsf_channel,5_2_route first build of the mended RTL at 10 threads (routed 52.75% over the 51.5..52.5% window; stopped),,,,0,,3792.5,
043,511d3e7,bsf_channel,6_final after channel-eco (working tree at 14 threads; 52.34%; signoff 27 passed and record failed without --record),19.3,0,4.7,0,0,3758,24710
043,511d3e7,bsf_top,6_final after top-eco (working tree at 14 threads; -28.3 ps before the ECO and 147 SLVT swaps; sign-off failed only on the four pending rows and levels and record),27.8,0,4.7,0,0,3533,24773
043,9a3ba3c,both,make signoff in one piece from a clean clone (SIGNOFF PASS 26 and 28; 10 of 10 steps; exit 0 after 7366 s; release runs SIGNOFF PASS 27 and 29; make views VIEWS PASS 31 views),27.8,0,4.7,0,0,,
043,9a3ba3c,both,CI (.ci/run) in a clean clone: 11 passed in 773 s,,,,,,,
044,3a7c3b6,both,make signoff in one piece from a clean clone (SIGNOFF PASS bsf_channel 26; bsf_top failed structure only on a stale [[allow]] of unread pos_sample[39:21]; 9 of 10 steps; exit 2 after 8133 s; before the top ECO -11.5 ps and 13 SLVT swaps),11.9,0,0.8,0,0,,
044,85a38d0,both,make signoff in one piece from a clean clone (SIGNOFF PASS 26 and 28; 10 of 10 steps; exit 0 after 8452 s; release runs SIGNOFF PASS 27 and 29; same netlists and databases as 3a7c3b6),11.9,0,0.8,0,0,,
044,43f5df1,both,CI (.ci/run) in a clean clone: 11 passed in 825 s,,,,,,,
045,7b06160,both,make signoff in one piece from a clean clone (SIGNOFF PASS bsf_channel 26 with record 044's netlist and database; bsf_top failed clocks on u_position.hold_q clock slew 100.76 ps at TT and electrical on _15181_/Y 0.3252 ns at SS; stopped during abstract-compare),10.8,0,5.8,0,0,,
045,19f43d3,both,make signoff in the same clone from the top's clock tree on (SIGNOFF PASS 26 and 28; 10 of 10 steps; exit 0 after 6274 s; ECO 163 setup + 2 slew + 3 hold swaps; release runs SIGNOFF PASS 27 and 29; make views VIEWS PASS 31 views),17.4,0,5.8,0,0,,
045,19f43d3,both,CI (.ci/run) in a clean clone: 11 passed in 761 s,,,,,,,
046,0d39250,both,make signoff in one piece from a clean clone (SIGNOFF PASS bsf_channel 26; bsf_top failed slack: hold -0.85 ps at FF from ing_data[7] to u_ingest.beat_data[7] in both modes; floorplan and metrics-channel failed on partition utilization 52.51%; stopped in flat-timing; layout rules before the ECO: partition 15 and top 116 M1.S.2 markers; no W.3 or M3 marker),19.7,0,-0.8,0,0,,
046,c55a94b,both,make signoff in the same clone from the top's ECO on (SIGNOFF PASS 26 and 28; 8 of 11 steps passed; floorplan and metrics-channel failed on partition utilization 52.51% and layout-rules on 15 and 116 M1.S.2 markers; exit 2 after 4490 s; ECO one register to RVT; release runs SIGNOFF PASS 27 and 29; make views VIEWS PASS 31 views),19.7,0,0.7,0,0,,
046,49f1352,both,pin-notch blockages tried on copies of record 046's global-routed partition and top (router violations 0 at both; layout rules 0 markers at both; no ECO or sign-off),,,,,0,,
047,987a267,both,make signoff in one piece from a clean clone (SIGNOFF PASS bsf_channel 26; bsf_top failed clocks alone: clock pin slew 62.8 ps at TT on 10 pins of one pos_clk leaf net; floorplan and metrics-channel failed on partition utilization 52.51%; layout-rules 0 markers at both levels; 8 of 11 steps passed; exit 2 after 16399 s; ECO 0 setup + 3 slew + 2 hold swaps),17.1,0,5.1,0,0,,
047,987a267,bsf_top,signoff run --only drc --seed 4 on the final GDS (drc PASS on 198 of 988 windows),,,,,0,,
047,987a267,bsf_channel,signoff run --release in the same clone (SIGNOFF PASS 27); the top's release run was stopped after its own sign-off failed,12.6,0,2.2,0,0,,
047,987a267,bsf_top,clock leaf buffer moved to its sinks on a copy of the final database (stopped in the detailed router's first pass: it took every net again),,,,,,,
047,987a267,both,CI (.ci/run) in a clean clone: 12 passed in 1130 s,,,,,,,
048,2114810,bsf_top,"tree stage: 6 pos_clk leaf buffers moved onto their sinks' centroid (22 to 39 um); global route no overflow, 488607 um",,,18.9,0,,,
048,2114810,both,make signoff from the top's clock tree on record 047's build in a clean clone (SIGNOFF PASS bsf_channel 26 and bsf_top 28; clock pin slew at TT 40.3 ps; floorplan and metrics-channel failed on partition utilization 52.51%; layout-rules 0 markers at both levels; 9 of 11 steps passed; exit 2 after 12463 s; ECO 0 setup + 4 slew + 3 hold swaps),21.7,0,4.6,0,0,3670.1,
048,2114810,bsf_top,signoff run --only drc --seed 4 on the final GDS (drc PASS on 198 of 988 windows),,,,,0,,
048,2114810,both,signoff run --release in the same clone (SIGNOFF PASS bsf_channel 27 and bsf_top 29); make views VIEWS PASS 31,21.7,0,4.6,0,0,,
048,2114810,both,CI (.ci/run) in a clean clone: 12 passed in 1444 s,,,,,,,
