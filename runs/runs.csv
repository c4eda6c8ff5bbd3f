run,commit,columns,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cells,utilization_pct,core_area_um2,record
place_01,uncommitted (before ee1d74d),4,3_place,-58.1,-5321.8,10.1,,,99909,56.66,36970.2,place_01.rst
place_02,47c4614,3,3_place,-2.0,-2.4,9.9,,,76091,56.34,31903.4,place_02.rst
scan_01,cac9b08,3,3_place,-0.7,-1.5,10.0,,,76136,,31903.4,scan_01.rst
cts_01,c3e226a,3,4_cts,-42.6,-157,9.3,,,80406,58.1,31903.4,cts_01.rst
cts_02,384d0a1,3,4_cts,-53.5,-117.0,5.4,,,79947,58.0,31903.4,cts_02.rst
route_01,c3e226a (route files of the next commit),3,6_final,-34.7,-355.4,-14.4,0,202,80954,58.26,31903.4,route_01.rst
cts_03,9b41919 (with the grid and SRAM tap changes of cd5a6bc and the routing stages of 442f3bf),3,5_1_grt,-57.8,-1406.5,-5.2,0,,82194,56.83,32886.9,cts_03.rst
cts_04,cd5a6bc (branch balance in a working copy),3,4_cts,-42.0,-270.1,2.5,,,,,32886.9,cts_04.rst
synth_booth,cd5a6bc (-booth in a copy of the synthesis script),3,3_place,-0.5,-0.9,9.5,,,75804,,,synth_booth.rst
route_02,c995e0a (RTL of 9b41919),3,6_final,-36.7,-247.9,-8.5,0,0,83406,57.11,32886.9,route_02.rst
cts_05,48ae40c (flow of b4b8179; derived outline 231.552 x 144.720 um),3,5_1_grt,-13.6,-496.2,1.8,0,,78363,,,cts_05.rst
route_03,e8cecc2 (RTL of 48ae40c),3,6_final,5.7,0.0,2.4,0,0,78038,55.68,32886.9,route_03.rst
route_04,4eb6961,3,6_final,5.7,0.0,2.5,0,1,78824,55.93,32886.9,route_04.rst
route_05,ad659dc (stopped at the route repair; trial build from route_04 with the flow of f3f5a72),3,6_final,5.7,0.0,2.6,0,0,78824,55.93,32886.9,route_05.rst
route_06,f3f5a72,3,6_final,4.5,0.0,3.0,0,0,78844,55.93,32886.9,route_06.rst
route_07,22821b4 (stopped in the ECO stage: its tree differed from route_06's),3,5_route,,,,0,0,78824,55.93,32886.9,route_07.rst
route_08,b0583a3,3,6_final,5.7,0.0,2.0,0,0,78824,55.93,32886.9,route_08.rst
route_09,9b2b8de (sign-off stopped: the machine was replaced),3,6_final,12.3,0.0,3.4,0,0,78931,55.95,32886.9,route_09.rst
route_10,24d2b23,3,6_final,12.3,0.0,3.4,0,0,78931,55.95,32886.9,route_10.rst
route_11,e06f21f (release 1.0),3,6_final,12.3,0.0,3.4,0,0,78931,55.95,32886.9,route_11.rst
route_12,43a1d36 (another machine; figures as that run reported them),3,6_final,12.1,,3.1,0,0,78931,55.95,32886.9,route_12.rst
route_13,7573c1c (stopped in the route repair),3,5_2_route,,,,0,1,,,32886.9,route_13.rst
route_14,7573c1c (stopped in the route repair; other environment and folders),3,5_2_route,,,,0,1,,,32886.9,route_13.rst
route_15,0568091 (went on from route_13's build at 5_2_route),3,6_final,12.8,0.0,4.2,0,0,78931,55.95,32886.9,route_15.rst
route_16,0568091 (went on from route_14's build at 5_2_route; other environment and folders),3,6_final,12.8,0.0,4.2,0,0,78931,55.95,32886.9,route_15.rst
route_17,0568091 (clean; AMD EPYC machine),3,6_final,12.8,0.0,4.2,0,0,78931,55.95,32886.9,route_15.rst
route_18,288b94b (clean; Intel Xeon model 106; sign-off --record rerun on its build),3,6_final,12.8,0.0,4.2,0,0,78931,55.95,32886.9,route_18.rst
route_19,288b94b (clean; Intel Xeon model 106; other environment and folders; sign-off --release rerun on its build),3,6_final,12.8,0.0,4.2,0,0,78931,55.95,32886.9,route_18.rst
eco1_trial_01,ad778b0 (make eco1-layout on 1.0's 5_3_eco.odb),3,6_final,12.9,0.0,3.6,,0,78994,55.97,32886.9,eco1_trial_01.rst
eco1_trial_02,5ead0bb (make eco1-layout on 1.0's 5_3_eco.odb; chains balanced),3,6_final,12.9,0.0,3.7,,0,78994,55.97,32886.9,eco1_trial_02.rst
eco1_trial_03,15e3096 (make signoff-eco1 --release on eco1_trial_02's database; trial),3,6_final,12.9,0.0,3.7,,0,78994,55.97,32886.9,eco1_trial_03.rst
eco1_trial_04,ca121aa (make eco1-layout with new cells off the clock wires; repeated byte for byte; make signoff-eco1 --release; trial),3,6_final,12.9,0.0,3.9,,0,78994,55.97,32886.9,eco1_trial_04.rst
eco1_trial_05,b05572e with one line of eco1_apply.tcl changed (M4 and M5 clock wires kept clear too; layout; frozen and slack checked alone),3,6_final,12.9,0.0,2.8,,0,78994,55.97,32886.9,eco1_trial_05.rst
route_20,23946ca (make signoff --record: release 1.0.1 equal to route_19; release 1.1 ECO equal to eco1_trial_05; terek_dce_eco1 rows recorded),3,6_final,12.9,0.0,2.8,,0,78994,55.97,32886.9,route_20.rst
eco1_trial_06,f4a7fd5 on aeb4f7a's release 1.0.1 build (layout with the reset mends; frozen and slack alone with the new constraints),3,6_final,-26.5,-193.3,-10.7,,0,,,32886.9,eco1_trial_06.rst
eco1_trial_07,57b9d00 on the release 1.0.1 build of eco1_trial_06 (reset mends with hold buffer and threshold swaps; recorded sign-off failed equiv gatesim rtl electrical),3,6_final,12.9,0.0,3.4,,0,,,32886.9,eco1_trial_07.rst
eco1_trial_08,c0666f4 layout and 69d0d33 make signoff-eco1 --record (SIGNOFF PASS terek_dce_eco1; rows recorded),3,6_final,12.7,0.0,3.4,,0,,,32886.9,eco1_trial_08.rst
eco1_trial_09,2577cb1 layout (BUSY clear) and 095a7b1 make signoff-eco1 --record (SIGNOFF PASS terek_dce_eco1; rows recorded),3,6_final,12.9,0.0,3.4,,0,,,32886.9,eco1_trial_09.rst
route_21,077d8cf (make signoff --release on release 1.0.1 stages prebuilt at 8650905: release 1.0.1 SIGNOFF PASS and equal to route_19; release 1.1 equal to eco1_trial_09 with own checks passing; its sign-off command unfinished at landing),3,6_final,12.9,0.0,3.4,,0,79010,55.98,32886.9,route_21.rst
route_22,b4eb323 (both releases with the mended supply grid from an empty build folder: release 1.0.1 SIGNOFF PASS with --release and equal to route_19 but for the grid; release 1.1 SIGNOFF PASS without --release and netlist and views equal to eco1_trial_09),3,6_final,12.8,0.0,4.2,0,0,78931,55.95,32886.9,route_22.rst
