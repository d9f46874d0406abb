run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
band_slice_place,band_slice,53a4305,place,-11.1,-60.0,,,,9722,placement with the slow and fast corners and scan_en free; 38640 cells at 51.1%
band_slice_cts_first,band_slice,53a4305,cts,-182.5,-48295.9,-46.8,,,,stopped in repair: scan_en gating checks timed at the function period and SRAM clock pins on ICGx1 with a 159 ps edge
band_slice_cts,band_slice,53a4305,cts,-27.6,-206.5,8.1,,,10049,scan_en setup cut in the flow and a BUFx12 at each SRAM clock pin; 2204 hold buffers; lane multiply paths left
band_slice_grt,band_slice,53a4305,grt,-47.4,-658.2,10.0,0,,10098,no overflow on M2 to M6 (14.4% used); setup repair stuck on sample to g_lane multiply paths at 19 levels
band_slice_place_nibble,band_slice,5a4fd1e,place,-3.8,-26.0,,,,9702,lanes as nibble products; 37718 cells at 51.0%; worst paths now in the combiner and squarer
band_slice_cts_nibble,band_slice,5a4fd1e,cts,-21.0,-165.6,8.5,,,10019,registers at 311 ps slow and 176 ps fast with 34 and 24 ps spread; 1761 hold buffers
band_slice_grt_nibble,band_slice,5a4fd1e,grt,-41.3,-770.9,9.9,0,,10042,no overflow (15.1% used); combiner group_re adder at 19 levels left at -41 ps
band_slice_route_nibble,band_slice,5a4fd1e,route,-18.6,-131.9,-0.9,0,0,10042,detailed route clean after 5 passes in 33 min; fast hold read against the reference pin chosen at the tree
band_slice_signoff,band_slice,5a4fd1e,signoff,-18.65,-131.9,-3.8,0,0,9960,SIGNOFF FAIL: setup at SS on the combiner adder; hold -5.1 ps at SS on scan_in[1]; 7 scan ports unbuffered; VDD drop 0.47% of 0.4%; no runs/signoff.csv row
nyssa_bmu_place_standin,nyssa_bmu,5a4fd1e,place,-47.9,-47.9,,,,3524,stand-in abstract with the top's scan swapped and stitched along a Hilbert curve; scan_out[4] about 500 um from its chain's end; flow files uncommitted
nyssa_bmu_cts_standin_split,nyssa_bmu,5a4fd1e,cts,,,,,,,stand-in; a buffer put on the root before the tree made the tree builder skip the root and the late branch (CTS-0105); the early branch is now split after the tree; flow files uncommitted
nyssa_bmu_place,nyssa_bmu,5a4fd1e,place,-9.3,-9.3,-5.9,,,3536,routed slice views at both corners; chain ends within 19 um of the scan pins; 27301 cells at 9.3% of the rows; ideal clocks; flow files uncommitted
nyssa_bmu_cts_root_enables,nyssa_bmu,5a4fd1e,cts,-302.2,-1166.4,-298.5,,,162674,routed views; -no_insertion_delay; slices padded to 449 ps and the top's branch lengthened by 9 stages; gate enables on the root branch miss setup by 300 ps; 346 hold buffers; flow files uncommitted
nyssa_bmu_cts,nyssa_bmu,5a4fd1e,cts,-137.4,-350.6,-207.5,,,162652,gate enables moved to the end of the delay chain (242 ps); 5 setup endpoints left; hold stopped at RSZ-0064 after 298 buffers; flow files uncommitted
nyssa_bmu_grt_offtrack,nyssa_bmu,5a4fd1e,grt,,,,,,,pin access stopped on busy of every slice (DRT-0073) with the slices 0.030 um off the top's M5 tracks; columns now start on multiples of 0.432 um; flow files uncommitted
nyssa_bmu_place_ontrack,nyssa_bmu,28d56e2,place,-24.7,-25.6,-6.4,,,3538,columns on multiples of 0.432 um so that the slice pins stand on the top's M5 tracks; 27290 cells at 9.3% of the rows; ideal clocks; flow files uncommitted
nyssa_bmu_cts_ontrack,nyssa_bmu,28d56e2,cts,-109.9,-146.6,5.7,,,162640,columns on the M5 tracks; hold closed at both corners with 5386 hold buffers; control_recent into u_slice_gate_0.enable and one scan hop between slices 2 and 3 fail; 33833 cells; flow files uncommitted
nyssa_bmu_grt_adjust25,nyssa_bmu,28d56e2,grt,,,,10,,,slices on the M5 tracks; pin access clean; platform layer adjustment 0.25 left 10 gcells over on M2 M4 M6 at the row and column channel junction left of slices 1 and 4 (GRT-0116) after 18 minutes; scan_en unbuffered with 5898 pins; flow files uncommitted
nyssa_bmu_grt_fastroute15,nyssa_bmu,ad3f62a,grt,,,,10,,,0.15 put in FASTROUTE_TCL was not applied since the floorplan stores the adjustment; same 10 gcells over; now set in PRE_GLOBAL_ROUTE_TCL; database from the 28d56e2 run; flow files uncommitted
nyssa_bmu_grt_adjust15,nyssa_bmu,ad3f62a,grt,,,,,,,0.15 set in PRE_GLOBAL_ROUTE_TCL took effect (layers derated 18 to 23%) but global routing still ran extra iterations against overflow; stopped at iteration 9 of 30 for time; database from the 28d56e2 run; flow files uncommitted
band_slice_place_split,band_slice,6848e42,place,1.8,0.0,,,,9884,group and beam sums as two-cycle accumulators and the squarer's products in two steps; 36212 cells synthesized; 38797 placed at 52.0%
band_slice_cts_split,band_slice,6848e42,cts,1.5,0.0,8.1,,,10180,setup met at both corners after the tree; M5 straps at 1.35 um
band_slice_grt_split,band_slice,6848e42,grt,0.0,0.0,10.0,0,,10191,no overflow; setup and hold met at both corners
band_slice_route_split,band_slice,6848e42,route,15.5,0.0,-1.1,0,0,10191,detailed route clean in 45 min; fast hold -1.1 ps on one scan hop that global routing left at the 10 ps margin
band_slice_signoff_split,band_slice,cda07e8,signoff,15.47,0.0,-1.12,0,0,10191,SIGNOFF FAIL on one hold endpoint at FF (-1.1 ps) and stale pending rows; IR 0.242% with macro_mw; 31.7 mW; record written
band_slice_eco_hold,band_slice,cda07e8,eco,,,,,,,hold ECO on the routed database inserted 3 buffers and rerouted 208 nets; the incremental detailed route started over every net (940336 violations after iteration 0; 2569 connectivity breaks) and was stopped; script not kept
nyssa_bmu_cts_trial_cap,nyssa_bmu,090452f,cts,-295.8,-897.8,-274.8,,,,trial on the earlier slice views with scan_en free from placement; hold repair stopped at RSZ-0060 after 5578 buffers; request registers left where placement put them
nyssa_bmu_cts_trial,nyssa_bmu,cda07e8,cts,-1.0,-1.0,9.0,,,,trial on the earlier slice views; request registers beside the enables (-255.6 ps before repair); 6579 hold buffers with a 40% cap
nyssa_bmu_grt_trial15,nyssa_bmu,cda07e8,grt,,,,16,,,trial; layer adjustment 0.15 left 16 gcells one track short at the junction left of slices 1 and 4 after 30 extra iterations (GRT-0116); the router suggested 11%
nyssa_bmu_grt_trial10,nyssa_bmu,cda07e8,grt,-179.5,-1469.1,-193.7,0,,,trial; adjustment 0.10 routed without overflow; setup repair left 51 endpoints (scan_in[3] into u_slice_0); 1352 hold endpoints (worst at an ICG enable) when stopped
nyssa_bmu_place,nyssa_bmu,cda07e8,place,24.4,0.0,,,,3501,on the views of band_slice_route_split; scan_en buffered; request registers at the root
nyssa_bmu_cts,nyssa_bmu,cda07e8,cts,0.4,0.0,8.5,,,162730,setup and hold met at both corners after repair; 7001 hold buffers; 34880 cells
nyssa_bmu_grt,nyssa_bmu,cda07e8,grt,-178.1,-485.9,10.0,0,,162978,no overflow at adjustment 0.10; five gate enable registers fail from the core reset synchronizer through its tree; 1264 more hold buffers
nyssa_bmu_route,nyssa_bmu,cda07e8,route,,,,,,,"detailed route stopped by hand after 2 h in its 4th iteration (16647 then 3752 then 2425 violations, most on M2 to M4), since commit 0319b5f changes the RTL"
nyssa_bmu_place_next,nyssa_bmu,0319b5f,place,38.6,0.0,,,,3546,enable registers without reset; scan_in 0 to 3 beside slice 0; partition views of 37e7091
nyssa_bmu_cts_next,nyssa_bmu,0319b5f,cts,-124.8,-125.7,7.3,,,162779,one endpoint left: u_slice_2/busy into u_band_summer.return_busy[2] placed away from the slice; 7106 hold buffers
nyssa_bmu_grt_next,nyssa_bmu,0319b5f,grt,-9.7,-14.6,-9.7,0,,163060,no overflow; three setup endpoints in the band summer and one capture pin; hold -9.7 ps at FF; top registers at SS spread from 195 to 1010 ps (691 mean at the tree and 754 here)
nyssa_bmu_route_next,nyssa_bmu,0319b5f,route,,,,,,,"detailed route started after global routing; 10220 violations at 70% of its first pass after 30 minutes on 4 threads; stopped by the end of the session, and routed again as nyssa_bmu_final"
nyssa_bmu_final,nyssa_bmu,a2acb26,final,-74.3,-1057.0,-49.5,0,0,196430,RTL 0319b5f; detailed route on 8 threads in 94 minutes and 46 iterations to 0 violations; extracted setup at SS and hold at FF; capture nets that cross a partition detour on M7 (runs/nyssa_bmu_signoff.rst)
nyssa_bmu_eco_trial,nyssa_bmu,b1ae24e,eco,,,,,,,make eco-nyssa_bmu on nyssa_bmu_final: repairs reached +10 ps setup and +15 ps hold with extracted parasitics (1091 hold buffers); 4452 nets unrouted; 94451 router violations at 10% of the first pass; stopped
make_signoff_clean,both,d473f32,signoff,,,,,,,clean checkout of b7daf87 built both levels through detailed routing in 198 minutes (partition database bit for bit equal to that of 37e7091) and stopped in the final report on ODB-1111; resumed at d473f32
make_signoff_top,nyssa_bmu,d473f32,signoff,-74.3,-1057.0,-49.5,0,0,,make signoff in the clean checkout: band_slice SIGNOFF PASS (26 checks); nyssa_bmu SIGNOFF OPEN (24 pass; ir slack clocks electrical open and listed); top database bit for bit equal to nyssa_bmu_final; drc 47 minutes of the top run on 8 jobs; scripts/signoff.sh 8 passed and 2 failed (the top's run and flat timing) in 104 minutes
band_slice_rebuild,band_slice,4f07cd0,signoff,12.7,0.0,1.9,0,0,19812,rebuilt from synthesis on a new machine with the ECO stage (nothing to repair); signoff run -j 6 --record: SIGNOFF PASS (28 checks); the same figures as before
nyssa_bmu_early_hubfeeds,nyssa_bmu,40a69ec,grt,-132.0,-1025.9,6.4,0,,,early slice views (clock-tree database); hub feeds on one row: global routing overflowed at the channel junction below the notch (12171 congested gcells at iteration 10); after spreading the feeds and feeding slice 2 from its channel it ended with no overflow after 19 iterations; figures are after the tree; repair on global-route parasitics took 20 minutes for 114 buffers and was stopped
nyssa_bmu_hubfeeds,nyssa_bmu,4f07cd0,grt,-654.8,-47747.5,-232.7,0,,,final slice views; hub feeds; no repair on global-route parasitics; no overflow after 22 iterations; 988428 um; crossing nets 1.959 times Manhattan (no net routed over a partition); 1665 slew violations; figures with global-route parasitics; detailed route had 36765 violations after its first pass and was stopped
nyssa_bmu_channelfeeds,nyssa_bmu,ae35e4e,grt,-0.4,-0.6,7.4,173,,,"channel feeds; figures after the tree (setup at SS, hold at FF; 3388 hold buffers); global routing 784456 um and 27 tracks short in 24 gcells of the row channel beside the channel junctions after 30 iterations (GRT-0116); rerun with 60"
flat_timing_joined,both,7dee891,flat,-121.5,,-49.5,,,,make flat-timing on the first whole run's routed levels (d473f32) with the SPEFs joined at the partition ports: 0 drivers with parasitics on one side (was 2540); setup at SS over 132 endpoints and hold at FF over 196; its logs were lost with the machine
nyssa_bmu_channelfeeds_grt60,nyssa_bmu,7155dff,grt,,,,143,,,"channel feeds; global routing with 60 rounds: 24 short in 23 gcells after 40 and 4 after 50; ended with 143 overflow (129 on M6) in 19 gcells of the row channel beside the channel junctions, 769230 um; GRT-0116"
nyssa_bmu_channelfeeds_measure,nyssa_bmu,111452d,grt,-1722.1,-181072.2,-338.9,173,,,measurement outside the flow: global routing of the channel-feed tree database with congestion allowed (30 rounds; 784456 um); global-route parasitics; 541 setup endpoints at SS; 831 hold endpoints at FF; 903 slew and 30 capacitance violations; 226 crossing nets at 2.562 times Manhattan
nyssa_bmu_pass3_bus,nyssa_bmu,845b950,grt,-414.6,-19297.9,-57.1,0,,,"first pass's crossing (no feeds) with the second pass's tree; tree stage: late registers 660.5 to 739.7 ps SS, setup +2.6 ps, hold +28.7 SS and +7.9 FF, 2887 hold buffers; global routing 616679 um, no overflow; crossing nets 2.084 times Manhattan (295 nets); M7 closed over the partitions"
nyssa_bmu_pass3_m7,nyssa_bmu,64ea9e2,grt,-81.9,-474.2,-9.0,0,,,"the same tree database routed with M8 as the router's closed top layer, which opens M7 over the partitions; 582880 um, no overflow; crossing nets 1.203 times Manhattan; worst paths the capture distributor into the lower row's pin registers (run first beside the flow, then by make at f6f9fb5 with the same figures)"
nyssa_bmu_m7_hubfeeds,nyssa_bmu,64ea9e2,grt,-270.6,-31446.7,-105.7,0,,,"trial outside the committed flow: hub feeds on eight rows (capture_feed.tcl of 351df69) with M7 open; tree stage setup -77.2 ps, 2436 hold buffers; global routing 906065 um, crossing nets 1.154 times Manhattan (642 nets) but the hub's own paths (beat_data to decode_data, band summer) at -270 ps; not kept"
nyssa_bmu_pass3_route,nyssa_bmu,f6f9fb5,route,-163.3,-1530.4,-17.3,0,1,,"detailed route of nyssa_bmu_pass3_m7 on 14 threads in 64 minutes: 14360 violations after the first pass, ended with 1 (M5 spacing to an obstruction at 376.46 259.95 um, below the notch corner); extracted figures from the ECO's measure session: setup 29 endpoints at SS, hold 431 endpoints at FF, 188 slew violations"
nyssa_bmu_pass3_eco,nyssa_bmu,f6f9fb5,eco,,,,,1,,"ECO repair session: 767 cells added and 25 resized, 2730 nets routed again (1150 only for crowding a changed cell); its detailed route on 4 threads took 117 minutes, fell from 7535 to 1 violation in four iterations and stayed at 1 (M7 spacing to an obstruction at 375.42 259.95 um, net11261); the stage stopped on it, so there is no final database and no sign-off of this pass"
band_slice_pass4,band_slice,e6296f5,signoff,12.7,0.0,1.9,0,0,19812,make signoff in an empty build folder: the partition rebuilt from synthesis in 55 minutes with its signed-off figures; no ECO needed; signoff run SIGNOFF PASS (29 checks) beside the top's flow
nyssa_bmu_pass4_grt,nyssa_bmu,e6296f5,grt,-35.3,-179.2,-10.7,0,,,"third pass's flow with 0.27 um routing strips inside the notch's edges (16 obstructions); tree stage as the third pass (setup +2.6, hold +28.7 SS and +7.9 FF); 580115 um, no overflow; crossing nets 1.130 times Manhattan (295 nets)"
nyssa_bmu_pass4_route,nyssa_bmu,e6296f5,route,-86.5,-257.8,-22.6,0,0,,"detailed route on 14 threads in 44 minutes: 14417 violations after the first pass, 0 at the end; extracted figures from the ECO's measure session: setup 12 endpoints at SS, hold 363 endpoints at FF, 157 slew violations"
nyssa_bmu_pass4_eco,nyssa_bmu,e6296f5,eco,9.2,0.0,1.5,0,0,,"first ECO on 14 threads in 36 minutes: 659 cells added (593 BUFx2 for hold), 26 resized, 5 removed; 2363 nets routed again; route 0 violations; its figures read 281 clock-pad nets without parasitics (a net and a buffer of one name) and the clock tree's port budget reference; signoff run stopped in Yosys on the final netlist; superseded by nyssa_bmu_pass4_eco2"
nyssa_bmu_pass4_eco2,nyssa_bmu,ec80211,eco,9.3,0.0,1.8,0,0,,"second ECO with nets renamed apart from instances (281) and the SDC read again on routed parasitics: 689 cells added (623 BUFx2), 25 resized, 1 removed; 2426 nets routed again; route 39 minutes, 0 violations; extracted after: hold +9.1 SS, 35 slew violations; flow final report setup -10.8 SS with the stored SDC"
nyssa_bmu_pass5_eco_est,nyssa_bmu,c099ad2,eco,,,,,,,"fifth pass ECO with clock leaf split (22 BUFx12), partition input sizing (209 drivers), slew margin 20% and edge hold uncertainty 20 ps: stopped in repair_design with EST-0104, since the split estimated placement parasitics inside the incremental global route"
nyssa_bmu_pass5_eco_sized,nyssa_bmu,9b90622,eco,,,,,1316,,"same ECO with the split leaving parasitics to the router: 1169 cells added, 263 resized (248 partition input drivers up to x8), 4390 nets routed again; detailed route stopped with DRT-1231 on slice_cap_data[1087]/D (unchanged cell), restarted after clearing 5 nets, then stalled at about 1310 violations from its 3rd to its 29th optimization iteration and was stopped; cause (restart or sizing) not isolated"
nyssa_bmu_pass5_eco,nyssa_bmu,164030e,eco,13.1,0.0,-4.6,0,0,,"fifth pass ECO without the input sizing: 22 clock split buffers, 1174 cells added (907 BUFx2), 110 resized, 1 removed; 3996 nets routed again (1524 for crowding); route 51 minutes on 14 threads, 0 violations, no restart; extracted after: setup +13.1 SS, hold +12.8 SS and -4.6 FF over 4 endpoints (scan paths into capture pin registers on split leaves), 1 slew violation (157 before), no clock pin over 55 ps at SS in a probe"
nyssa_bmu_pass6_eco2_est,nyssa_bmu,93c0909,eco,,,,,,,"second ECO round on the first round's routed database (first round as nyssa_bmu_pass5_eco): stopped in its first repair with EST-0104, the slow partition inputs having been searched inside the incremental global route"
nyssa_bmu_pass6_eco2_est2,nyssa_bmu,caa455a,eco,,,,,,,"same round with the slow inputs chosen before global_route -start_incremental: stopped with EST-0104 again; a probe reproduced it with a single insert_buffer and passed with the fill removed ahead of estimate_parasitics -placement"
nyssa_bmu_pass6_eco2,nyssa_bmu,4298adb,eco,11.9,0.0,2.5,0,0,,"second ECO round with the fill removed first (first round at caa455a, the same figures as nyssa_bmu_pass5_eco): 146 cells added (128 BUFx2 for hold, 5 BUFx4 edge repeaters beside partition input drivers, 13 slew buffers), 6 resized; 561 nets routed again (258 for crowding); route 26 minutes, 0 violations; extracted after: setup +11.9 SS, hold +13.5 SS and +2.5 FF, 0 slew, 0 load; the make signoff was cut off by a machine stop in the top's finishing stage"
band_slice_pass6,band_slice,5fa8620,signoff,12.7,0.0,1.9,0,0,19812,"make signoff SIGNOFF_RECORD=1 in an empty build folder: ECO found nothing to repair; signoff run SIGNOFF PASS band_slice, 28 checks; runs/signoff.csv unchanged"
nyssa_bmu_pass6_eco1,nyssa_bmu,5fa8620,eco,13.1,0.0,-4.6,0,0,,"same make signoff: global route 580115 um; detailed route -86.5 ps setup, -22.6 ps hold over 365, 157 slew; first ECO round identical to nyssa_bmu_pass5_eco (1174 cells, 3996 nets, route 93 minutes on 14 threads, 0 violations); second round in nyssa_bmu_pass6_eco2_whole"
nyssa_bmu_pass6_eco2_whole,nyssa_bmu,5fa8620,eco,11.9,0.0,2.5,0,0,,"same make signoff, second ECO round: the same 146 cells and 561 nets as nyssa_bmu_pass6_eco2; detailed route 4060 s (3068, 412, 369, 5, 1, 1, 0 violations), 0 violations; extracted after: setup +11.9 SS, hold +13.5 SS and +2.5 FF, 0 slew, 0 load; stopped in the finishing stage with the session and resumed at 6f09eac (no stage input changed)"
band_slice_pass6_signoff,band_slice,6f09eac,signoff,12.7,0.0,1.9,0,0,19812,"make signoff resumed at 6f09eac in the build folder of the whole run at 5fa8620 (no stage input changed): signoff run --record SIGNOFF PASS band_slice, 28 checks"
nyssa_bmu_pass6_signoff,nyssa_bmu,6f09eac,signoff,11.9,0.0,0.7,0,0,240795,"same make signoff: top signoff run --record SIGNOFF PASS nyssa_bmu, 29 checks (82 minutes, DRC on 493 windows); hold +2.5 FF func, +0.7 FF shift; slew worst 0.2925 ns; clock slew 46.9 ps; port skew 24.8 ps core_clk; IR VDD 1.27%, VSS 1.12%"
nyssa_bmu_pass6_flat,nyssa_bmu,6f09eac,flat,-4.8,-4.8,-0.7,,,,"make flat-timing in the same make signoff with sign-off's SPEF of both levels: setup -4.8 SS on s_axis_tdata[140] into u_stream_ingress.control_target (flat port reference at 747.9 ps against sign-off's 723.9 ps); hold -0.7 FF on slice_abort into u_slice_3/ctl_abort (top view +7.1 ps)"
band_slice_pass7_signoff,band_slice,f44ad97,signoff,12.7,0.0,1.9,0,0,19812,"seventh pass, make signoff SIGNOFF_RECORD=1 in an empty build folder on a new machine: ECO found nothing to repair; signoff run --record SIGNOFF PASS band_slice, 28 checks (25 minutes beside the top's flow), runs/signoff.csv unchanged; IR VDD 0.195% (1.37 mV), VSS 0.165% (1.16 mV)"
nyssa_bmu_pass7_eco1,nyssa_bmu,ce1cc8d,eco,13.1,0.0,-4.6,0,0,,"same make signoff, first ECO round: 1174 cells, 3996 nets routed again, detailed route 2655 s on 14 threads, 0 violations; extracted after: setup +13.1 SS, hold -4.6 FF over 4 endpoints, 1 slew violation; edge record: 277 partition inputs under 6 ps with 20 ps edge uncertainty, 40 left with nothing new on their path (ctl_abort 0.4 to 9.7 ps in the repair, -4.8 ps after the route), 37 under 0 ps after the route, 36 of them among those 40"
nyssa_bmu_pass7_eco2,nyssa_bmu,ce1cc8d,eco,12.1,0.0,2.1,0,0,,"same make signoff, second ECO round with the partition pins' own delays: 209 BUFx2 beside 207 partition inputs under 6 ps (ctl_abort -4.8 ps, 2 BUFx2 of 16.7 ps), 259 cells, 887 nets routed again, detailed route 2228 s on 14 threads, 0 violations; extracted after: setup +12.1 SS, hold +13.3 SS and +2.1 FF, no slew or load violation; every partition input at 0 ps or more with 20 ps edge uncertainty (ctl_abort +19.3 ps)"
nyssa_bmu_pass7_signoff,nyssa_bmu,c79365b,signoff,12.1,0.0,0.7,0,0,240795,"seventh pass, same make signoff: top signoff run --record SIGNOFF PASS nyssa_bmu, 29 checks (51 minutes); hold +2.1 FF func, +0.7 FF shift; slew worst 0.2925 ns; clock slew 46.9 ps; port skew 24.5 ps core_clk; IR VDD 1.27%, VSS 1.12%; own checks 11 passed, 1 failed (flat timing); partition signoff run --release SIGNOFF PASS, 29 checks"
nyssa_bmu_pass7_flat,nyssa_bmu,c79365b,flat,12.1,0.0,1.9,,,,"make flat-timing in the same make signoff: mode func setup +12.1 SS and hold +1.9 FF with sign-off's reference registers (s_axis_tdata[140] path +20.2 ps flat and in sign-off); mode shift stopped, the session's reference registers differ from sign-off's (return_valid against pair_sum[51] at SS); with the session's registers shift hold -11.6 FF on beat_last (sta query)"
nyssa_bmu_pass7_release,nyssa_bmu,c79365b,signoff,12.1,0.0,0.7,0,0,240795,"signoff run --release on the seventh pass's layouts, each level with its own --out beside the whole run: band_slice SIGNOFF PASS 29 checks, nyssa_bmu SIGNOFF PASS 30 checks (record 18 of 18 figures)"
nyssa_bmu_rel11_flat_trial,nyssa_bmu,0bece22,flat,12.1,0.0,0.7,,,,"make flat-timing FLAT_OUT in a scratch folder on the seventh pass's layouts with the clock gate copy of the SEQ libraries: func setup +12.1 SS and hold +1.9 FF; shift setup +6986.7 SS and hold +0.7 FF; 38444 of 38444 registers clocked, reference registers and mean arrival (5381 core_clk registers) as sign-off's; with the kit's libraries shift clocked 152 registers and timed 4016 of 84336 endpoints"
nyssa_bmu_rel11_models_trial,nyssa_bmu,086d322,handoff,,,,,,,"make handoff and make model-ports in a scratch folder on the seventh pass's layouts: 12 of 12 port slacks within 5 ps of sign-off's at SS and FF; m_axis_tdata[0] setup +0.49 SS and +0.44 FF above sign-off's, hold -0.61 and -0.52"
nyssa_bmu_rel11_signoff,nyssa_bmu,4343501,signoff,12.1,0.0,0.7,0,0,240795,"release 1.1, make signoff SIGNOFF_RECORD=1 resumed from the seventh pass's build folder, no flow stage redone: band_slice SIGNOFF PASS 28 checks, nyssa_bmu SIGNOFF PASS 29 checks (43 minutes), runs/signoff.csv unchanged; own checks 12 passed, 0 failed; flat timing func +12.1 SS / +1.9 FF, shift +6986.7 SS / +0.7 FF; make model-ports pass at SS and FF"
nyssa_bmu_rel11_release,nyssa_bmu,4343501,signoff,12.1,0.0,0.7,0,0,240795,"release 1.1, signoff run --release on the seventh pass's layouts, each level with its own --out beside the release run: band_slice SIGNOFF PASS 29 checks, nyssa_bmu SIGNOFF PASS 30 checks (record 18 of 18 figures)"
nyssa_bmu_rel12_cts_base,nyssa_bmu,31749a8,cts,2.6,0.0,7.9,,,,"tree stage of the release 1.1 scripts on the seventh pass's placement in a folder of its own: database byte for byte the seventh pass's; top registers 660.5 to 739.7 ps at SS, 390 BUFx12 pads, 2887 hold buffers"
nyssa_bmu_rel12_cts_t1,nyssa_bmu,7df0e14,cts,-1.1,-1.1,9.4,,,,"working tree before 7df0e14, placement with the slice gates at the split: trunk and split, shared BUFx4 pads; top registers 673.2 to 809.9 ps at SS, 66 pads, 3173 hold buffers, CRPR 35.2 ps on the worst skew pair"
nyssa_bmu_rel12_cts_t2,nyssa_bmu,7df0e14,cts,-29.8,-183.4,9.4,,,,"working tree before 7df0e14: t1 with late gates and free registers moved up the tree and enables on their request registers' leaves; top registers 649.8 to 751.2 ps at SS, 2947 hold buffers; enable to gate 29.8 ps short"
nyssa_bmu_rel12_cts_t3,nyssa_bmu,7df0e14,cts,,,,,,,"working tree before 7df0e14: every late register's leaf moved up, onto gate outputs too; top registers 580.7 to 1422.1 ps at SS, 11518 hold buffers; dropped"
nyssa_bmu_rel12_cts_t4,nyssa_bmu,7df0e14,cts,0.0,0.0,8.8,,,,"working tree before 7df0e14: leaf moves kept off gate outputs, enables 100 ps ahead of their request registers, 18 leaf pads; top registers 670.9 to 798.7 ps at SS, 3601 hold buffers"
nyssa_bmu_rel12_cts_t5,nyssa_bmu,7df0e14,cts,0.2,0.0,9.5,,,,"working tree before 7df0e14: t2's moves after the pads, leaf pads, enables ahead, HB delay cells for hold; top registers 649.8 to 751.2 ps at SS, 1508 hold buffers"
nyssa_bmu_rel12_cts_t6,nyssa_bmu,7df0e14,cts,-22.3,-22.3,-31.5,,,,"7df0e14: moves ahead of the pads; top registers 687.6 to 751.2 ps at SS, but slice_valid of u_slice_2 22.3 ps short and hold repair kept 3 buffers (RSZ-0064)"
nyssa_bmu_rel12_cts_t5b,nyssa_bmu,58b1389,cts,0.2,0.0,9.5,,,,"t5 with a second hold pass when the first leaves a miss (not needed): 1508 hold buffers, setup +0.2 ps SS, hold +14.3 ps SS and +9.5 ps FF"
nyssa_bmu_rel12_route,nyssa_bmu,58b1389,route,-31.2,-334.0,-16.2,0,0,,"release 1.2 run, placement to detailed route (tree stage as t5b; top registers 670.9 to 751.2 ps at SS); global route no overflow, 573360 um, crossing 1.064; detailed route 0 violations in 40 min on 14 threads; ECO extraction: setup -31.2 SS (36), hold -26.8 SS (35) and -16.2 FF (120), 129 slew violations, slice pins spread 42.6 ps, slices 1.3 ps before the top"
nyssa_bmu_rel12_eco1,nyssa_bmu,ee98c72,eco,-4.3,-8.6,-16.6,,0,,"first ECO round: 9 slice pads and 1 chain stage, 33 leaf upsizes and 27 split buffers, 179 slew and 173 hold buffers, 502 cells, 2458 nets routed in 38 min; after: setup -4.3 SS, hold +8.2 SS and -16.6 FF (11), 2 slew; slice pins spread 124.1 ps (u_slice_2 100 ps early after its first pads); the per-round check stopped the stage"
nyssa_bmu_rel12_eco2,nyssa_bmu,bc9efb8,eco,,,,,,,"second ECO round by hand with make top-eco-second-round: 12 slice pads and 1 chain stage, 1 delay cell at a partition pin, 67 cells; route restarted once for DRT-1231 and held at 346 violations on clock nets; not finished in this record"
band_slice_rel111,band_slice,9919f5d,signoff,12.7,0.0,1.9,0,0,,"release 1.1.1 run from an empty build folder on a new machine: partition rebuilt with the same figures as release 1.1; signoff run SIGNOFF PASS band_slice, 28 passed"
nyssa_bmu_rel111_cts_first,nyssa_bmu,9919f5d,cts,-1.8,-4.8,,,,,"new RTL: core_clk sinks from x 53.8 to 456 um (0319b5f: 93 to 390), tree depth 4 and 7 (3 and 6); top registers 719.8 to 867.0 ps at SS, gate pad target 786.7 ps; slices 52.6 ps early with no chain stage; 5139 hold buffers"
nyssa_bmu_rel111_grt_first,nyssa_bmu,9919f5d,grt,-73.2,-1192.4,-29.1,0,,,"global route of the first tree; slices 72.3 ps early at SS; worst setup from u_core_reset_sync.stage2 to clock gate enables; detailed route stopped for c1fbd4c"
nyssa_bmu_rel111_cts_trial11,nyssa_bmu,31749a8,cts,2.6,0.0,,,,,"trial: RTL and scripts of release 1.1 on this machine; tree stage equal to the seventh pass's (top registers 660.5 to 739.7 ps at SS, 2887 hold buffers); c1fbd4c's script on the same placement gave a byte-identical database"
nyssa_bmu_rel111_cts,nyssa_bmu,c1fbd4c,cts,-1.8,-4.8,,,,,"slice branches padded again after the gate pads: slices 1.6 ps later than the top at SS, 6.9 ps earlier at FF; 4376 hold buffers; equal to a trial of the same script on the same placement"
nyssa_bmu_rel111_grt,nyssa_bmu,c1fbd4c,grt,-60.0,-1623.8,-29.4,0,,,"no overflow; slices 13.2 ps early at SS on global-route wires"
nyssa_bmu_rel111_route,nyssa_bmu,c1fbd4c,route,-140.0,-1680.7,-21.5,0,0,,"detailed route 0 violations in about 50 min on 14 threads; ECO extraction: setup -140.0 SS (82 endpoints; worst a capture net from an INVx2 with a 315 ps edge), hold -21.5 FF (190), 172 slew violations, 76 clock pins over 55 ps"
nyssa_bmu_rel111_eco1,nyssa_bmu,c1fbd4c,eco,,,,,2027,,"first ECO round: 35 clock split buffers on 14 leaves, 844 cells added, 124 resized, 3570 nets to route; DRT-1231 on report_number[7] and then slice_cap_data[337], nets cleared and routed again twice; the third route held at about 2027 violations (M1 spacing 798, M2 spacing 610, M2 shorts 110) from its 4th iteration; not ended in this record"
nyssa_bmu_rel111_place_trial14,nyssa_bmu,827dfae,cts,,,,,,,"trial from the run's floorplan: 10 free core_clk registers left of 90 um moved to 95 um after global placement; gate pad target 759.0 ps, slices 1.1 ps early, 4287 hold buffers"
nyssa_bmu_rel111_place_trial15,nyssa_bmu,827dfae,cts,,,,,,,"trial of 827dfae's rule (free registers to 95 um, clock gates left of 70 um to 75 um, 13 sinks): gate tree average sink wire 355 um (run 484, 0319b5f 315), gate pad target 742.6 ps, one chain stage, 3318 hold buffers"
nyssa_bmu_rel111b_cts,nyssa_bmu,b073e6c,cts,-1.0,-1.0,,,,,"rebuild from placement with 827dfae (13 core_clk sinks moved off the report domain's end): gate pad target 742.6 ps, one chain stage, slices 3.0 ps later than the top at SS and 3.1 ps earlier at FF; 3318 hold buffers"
nyssa_bmu_rel111b_grt,nyssa_bmu,b073e6c,grt,-50.5,-1031.2,-40.9,0,,,"no overflow after 7 extra iterations"
nyssa_bmu_rel111b_route,nyssa_bmu,b073e6c,route,-51.9,-719.1,-76.6,0,0,,"detailed route 0 violations; ECO extraction: setup -51.9 SS (41 endpoints), hold -51.7 SS (11) and -76.6 FF (346), worst on u_slice_2 capture registers clocked about 150 ps after their launch; 152 slew violations"
nyssa_bmu_rel111b_eco1,nyssa_bmu,403da59,eco,-42.5,-112.1,-26.5,,0,,"first round: 15 clock split buffers, 1151 cells added, 137 resized; every net routed again from its guides, 0 violations in 2620 s on 14 threads; after: hold +13.7 SS, 26 FF hold endpoints, 30 slew violations; worst setup u_band_summer.pair_sum[12] (155 ps of clock skew against it, 337 ps edge at D)"
nyssa_bmu_rel111b_eco2,nyssa_bmu,403da59,eco,2.3,0.0,-4.8,,0,,"second round: 18 delay buffers at partition pins, 190 cells added, 24 resized; every net routed again, 0 violations; after: hold -4.8 FF on slice_cap_data[528] and -0.85 on [614], 5 slew violations up to 391 ps"
nyssa_bmu_rel111b_signoff,nyssa_bmu,403da59,signoff,2.3,0.0,-4.8,,0,,"signoff run on the second round's layout: SIGNOFF FAIL, 25 passed; failed ir (VSS 3.17% at delaybuf_5_core_clk), slack (hold -4.8 ps FF on 2 endpoints; removal in mode shift report_rst_n to u_report_reset_sync.stage1 -11.7 ps FF), clocks (slew 173.7 ps TT on 10 pins of u_band_summer), electrical (5 pins, worst 0.391 ns); drc and lvs passed"
nyssa_bmu_rel111b_eco3,nyssa_bmu,dcec901,eco,1.6,0.0,3.1,,0,,"third round by hand (make top-eco-third-round), wires kept: 16 cells added, 97 nets routed again (1266, 558, 534, 0 violations; 2762 s); no setup or hold endpoint under 0; 5 slew violations left; not through signoff"
nyssa_bmu_rel111b_eco4_trial,nyssa_bmu,226a7ce,eco,2.2,0.0,2.9,,0,,"trial round on a copy of the third round's layout, wires kept, with the far-driver clock leaf rule: 1 BUFx12 at the u_band_summer leaf's centre, 5 nets routed (2042 s), no clock pin over 55 ps at SS (worst 50.4 ps); 5 data slew violations left; not through signoff"
nyssa_bmu_rel111c_cts,nyssa_bmu,c01c246,cts,2.9,0.0,3.4,,,,"rebuild from the floorplan with the rail blockages (3 pieces around 2 tap cells under the notch's pin edge): 16 core_clk sinks moved after global placement; slices 4.6 ps earlier than the top at SS, 5.6 at FF; 3406 hold buffers; a first try at 244f6cd stopped at DPL-0004 on the two tap cells"
nyssa_bmu_rel111c_grt,nyssa_bmu,c01c246,grt,-55.3,-707.8,-25.6,0,,,"no overflow after 3 extra iterations; the run was in its detailed route at the session's end"
nyssa_bmu_rel111c_route,nyssa_bmu,4ab33ae,route,,,,,0,,"detailed route of the c01c246 rebuild (same flow scripts at 4ab33ae): 12884, 2418, 1441, 61, 17, 17 and 0 violations, 37 min 40 s on 14 threads"
nyssa_bmu_rel111c_eco1,nyssa_bmu,4f4ce34,eco,-97.2,-340.0,-14.4,,0,,"first ECO round: before it setup -119.1 ps at SS and hold -36.1 ps at FF (401 endpoints), 210 slew violations; 23 clock split buffers, 165 slow nets split (split_slow_nets), 1349 cells added and 100 resized; every net routed again, 0 violations, 2472 s; after it 5 slew violations. Both setup figures count the reset ports' maximum paths from the mean arrival (-97.2 ps on _12603_/B); without them (3cb0623) the worst was -24.7 ps on decode_data[203]"
nyssa_bmu_rel111c_eco2,nyssa_bmu,3cb0623,eco,-7.1,-31.6,-2.4,,0,,"second round, repaired with 4f4ce34 and measured after its route with 3cb0623: 33 slow nets split, 21 hold buffers at partition pins, 310 cells added, 13 resized, 2 removed; every net routed again, 0 violations, 2305 s; 0 slew violations; 6 setup endpoints and 1 hold endpoint under 0"
nyssa_bmu_rel111c_eco3_kept,nyssa_bmu,c9a329d,eco,,,,,547,,"third round by hand on the second round's database, wires kept, sign-off's misses only: 1 buffer removed, 1 flavor swap, 1 input repeater, 13 nets routed; router 680 and 547, DRT-1231 restart, then 1303, 1100, 1094, 558 and 547 for 60 iterations; stopped. A first third round with the second round's settings (73 cells, 296 nets) held at 560 and at about 580 after routing its violations' 249 nets, and was stopped"
nyssa_bmu_rel111c_round2_signoff,nyssa_bmu,c9a329d,signoff,-7.1,-31.6,-2.4,,,,"signoff run on the second round's layout (own --out, no --record): slack failed alone, setup -7.117 ps at SS (6 endpoints) and hold -2.426 ps at FF (1 endpoint) in func and shift; ir, clocks, electrical, routing, lvs, equiv, bench, gatesim, mutants passed, removal in shift passed; stopped in drc, its last check"
nyssa_bmu_rel111c_eco3_swap,nyssa_bmu,c43b6cc,eco,0.2,0.0,2.2,,0,,"third round by flavor swaps on the second round's database: 7 cells R to L for setup, 2 SDFHx1 L to R for hold; no wire changed; no slew or capacitance violation. At 0579cfb the swap session wrote its extracted database, whose sign-off failed routing (20875 M2 minimum areas) and LVS (2 M2 shapes missing from the GDS) with slack passing; c43b6cc makes the swaps on the routed database as read"
nyssa_bmu_rel111c_signoff,nyssa_bmu,c43b6cc,signoff,0.2,0.0,2.2,,0,,"signoff run --record on the swapped layout: SIGNOFF PASS nyssa_bmu, 29 passed (53 min); IR VDD 1.27% VSS 1.12%; clock slew 44.7 ps at TT; worst data slew 0.3163 ns; removal in shift +7.1 ps (SS) and +7.4 ps (FF); own checks and --release were running when recorded"
nyssa_bmu_rel111c_own_checks,nyssa_bmu,c43b6cc,signoff,0.2,0.0,0.2,,,,"scripts/signoff.sh own checks on the release 1.1.1 layout: 12 of 12 passed; flat timing func setup +0.2 ps SS, hold +0.2 ps FF, shift hold +0.2 ps; handoff written; model-ports passed at SS and FF (m_axis_tdata[0] setup +0.77/+0.68 ps above flat)"
nyssa_bmu_rel111c_release,nyssa_bmu,c43b6cc,signoff,0.2,0.0,2.2,,0,,"signoff run --release on the release 1.1.1 layout: SIGNOFF PASS nyssa_bmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults"
nyssa_bmu_rel111c_docs,nyssa_bmu,b9536cc,signoff,,,,,,,"make integration-tables, ir-maps, power-tables, routed-image-nyssa_bmu and model-ports on the release 1.1.1 build, no stage run again; model-ports passed as before (m_axis_tdata[0] setup +0.77/+0.68 ps above flat); copies with the late model as the early file: m_axis_tdata[0] hold +13.1 ps SS, +6.1 ps FF; with the early file as the late model: setup +16.4 ps SS, +8.3 ps FF; each copy failed model-ports at both corners"
nyssa_bmu_rel111c_scan_delay,nyssa_bmu,b9536cc,signoff,,,,,,,"run_scan_shift.sh with SCAN_SHIFT_FLOP_DELAY=1 on the release 1.1.1 routed netlists of both levels: every chain passed (partition 4, top 6); top build 514 s, shift 362 s on 6 jobs"
