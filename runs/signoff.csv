name,figure,value
txa_order,bench_fit_cycles,1035
txa_order,cell_area_um2,328405
txa_order,core_area_um2,742471
txa_order,die_area_um2,754006
txa_order,excepted_endpoints,0
txa_order,exceptions,4
txa_order,hold_slack_ns,0.103114
txa_order,period_ns,6.4
txa_order,power_mw,32.5558
txa_order,setup_slack_ns,0.187036
txa_order,synth_cells,20402
txa_order,timed_endpoints,11888
txa_order,wire_length_um,1.09832e+06
