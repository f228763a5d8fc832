name,figure,value
berm_txa,bench_fit_cycles,1035
berm_txa,cell_area_um2,841862
berm_txa,core_area_um2,4.75541e+06
berm_txa,die_area_um2,4.7866e+06
berm_txa,excepted_endpoints,12
berm_txa,exceptions,10
berm_txa,hold_slack_ns,0.068497
berm_txa,max_delays_ns,27.2
berm_txa,period_ns,6.4
berm_txa,power_mw,174.616
berm_txa,setup_slack_ns,0.063812
berm_txa,synth_cells,47823
berm_txa,timed_endpoints,32193
berm_txa,wire_length_um,3.86064e+06
berm_txa_eco,bench_fit_cycles,1035
berm_txa_eco,cell_area_um2,829720
berm_txa_eco,core_area_um2,4.75541e+06
berm_txa_eco,die_area_um2,4.7866e+06
berm_txa_eco,excepted_endpoints,12
berm_txa_eco,exceptions,10
berm_txa_eco,hold_slack_ns,0.084574
berm_txa_eco,max_delays_ns,27.2
berm_txa_eco,period_ns,6.4
berm_txa_eco,power_mw,188.664
berm_txa_eco,setup_slack_ns,0.201124
berm_txa_eco,synth_cells,47317
berm_txa_eco,timed_endpoints,32167
berm_txa_eco,wire_length_um,3.83027e+06
txa_order,bench_fit_cycles,1035
txa_order,cell_area_um2,336825
txa_order,core_area_um2,742471
txa_order,die_area_um2,754006
txa_order,excepted_endpoints,0
txa_order,exceptions,4
txa_order,hold_slack_ns,0.061432
txa_order,period_ns,6.4
txa_order,power_mw,32.468
txa_order,setup_slack_ns,0.046374
txa_order,synth_cells,20523
txa_order,timed_endpoints,11888
txa_order,wire_length_um,1.15092e+06
