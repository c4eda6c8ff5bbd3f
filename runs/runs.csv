run,commit,columns,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cells,utilization_pct,core_area_um2,record
place_01,uncommitted (before ee1d74d),4,3_place,-58.1,-5321.8,10.1,,,99909,56.66,36970.2,place_01.rst
place_02,47c4614,3,3_place,-2.0,-2.4,9.9,,,76091,56.34,31903.4,place_02.rst
scan_01,cac9b08,3,3_place,-0.7,-1.5,10.0,,,76136,,31903.4,scan_01.rst
cts_01,c3e226a,3,4_cts,-42.6,-157,9.3,,,80406,58.1,31903.4,cts_01.rst
cts_02,384d0a1,3,4_cts,-53.5,-117.0,5.4,,,79947,58.0,31903.4,cts_02.rst
route_01,c3e226a (route files of the next commit),3,6_final,-34.7,-355.4,-14.4,0,202,80954,58.26,31903.4,route_01.rst
