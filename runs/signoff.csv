name,figure,value
svu_tile,bench_matvec_cycles,364
svu_tile,cell_area_um2,5253.63
svu_tile,core_area_um2,8397.21
svu_tile,die_area_um2,8797.86
svu_tile,excepted_endpoints,0
svu_tile,exceptions,1
svu_tile,hold_slack_ns,0.002961
svu_tile,period_ns,1
svu_tile,power_mw,10.0752
svu_tile,setup_slack_ns,0.011853
svu_tile,synth_cells,33789
svu_tile,timed_endpoints,22422
svu_tile,wire_length_um,199941
