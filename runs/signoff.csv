name,figure,value
svu_tile,bench_matvec_cycles,364
svu_tile,cell_area_um2,5259.36
svu_tile,core_area_um2,8397.21
svu_tile,die_area_um2,8797.86
svu_tile,excepted_endpoints,0
svu_tile,exceptions,1
svu_tile,hold_slack_ns,0.010036
svu_tile,period_ns,1
svu_tile,power_mw,10.0797
svu_tile,setup_slack_ns,0.02412
svu_tile,synth_cells,33789
svu_tile,timed_endpoints,22422
svu_tile,wire_length_um,200079
svu_top,bench_matvec_cycles,364
svu_top,cell_area_um2,4648.02
svu_top,core_area_um2,120733
svu_top,die_area_um2,122336
svu_top,excepted_endpoints,70
svu_top,exceptions,4
svu_top,hold_slack_ns,0.00996
svu_top,period_ns,1
svu_top,power_mw,148.663
svu_top,setup_slack_ns,0.025895
svu_top,synth_cells,20994
svu_top,timed_endpoints,32750
svu_top,wire_length_um,488454
