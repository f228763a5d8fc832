run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
first_synthesis_taps4,8728ac9,txa_order,synth,,,,,,,,first_synthesis
first_synthesis_taps4,8728ac9,berm_txa,synth,,,,,,,,first_synthesis
first_placement,fb2661f,txa_order,place,0.451,0.000,,,,322306,61.4,first_placement
first_placement,fb2661f,berm_txa,place,0.320e,0.000,,,,838991,61.0,first_placement
partition_route,7700665+,txa_order,signoff,0.187,0.000,0.103,38,0,328405,62.6,partition_route
top_route,7700665+,berm_txa,final,-0.205e,-0.205e,0.098e,,93,834907,60.7,top_route
partition_signoff,29a5131+,txa_order,signoff,0.187,0.000,0.103,38,0,328405,62.6,partition_signoff
top_readout,b96b347,berm_txa,final,0.007e,0.000e,0.121e,51,2,823935,59.9,top_readout
top_floorplan_views_local,e7d1d66,berm_txa,place,0.346e,0.000e,,,,844077,61.3,top_floorplan
top_floorplan_views_clean,e7d1d66,berm_txa,place,0.187e,0.000e,,,,825340,60.0,top_floorplan
top_floorplan_pins,29a5131+,berm_txa,place,0.048e,0.000e,,,,818597,59.5,top_floorplan
top_floorplan_a,29a5131+,berm_txa,final,0.018e,0.000e,0.093e,22,0,793789,60.4,top_floorplan
top_floorplan_b,b96b347+,berm_txa,final,0.002e,0.000e,0.086e,65,0,780080,61.3,top_floorplan
top_floorplan_e1,ef0e9f4+,berm_txa,final,0.058e,0.000e,0.080e,,28,832146,62.3,top_floorplan
top_floorplan_e2,ef0e9f4+,berm_txa,final,0.031e,0.000e,0.095e,,0,821315,60.9,top_floorplan
top_closure,7992359+,txa_order,final,0.130,0.000,0.073,38,0,322306,61.4,top_closure
top_closure,7992359+,berm_txa,signoff,0.175e,0.000e,0.061e,18,0,819668,62.4,top_closure
signoff_both,428db81,txa_order,signoff,0.187,0.000,0.103,,0,328405,61.4,signoff_both
signoff_both,428db81,berm_txa,signoff,0.358e,0.000e,0.099e,,0,815654,62.4,signoff_both
clock_wiring_closure,e07ab25,berm_txa,final,-0.035e,-0.153e,0.093e,,0,,,clock_wiring_closure
clock_wiring_closure,f2486a5,txa_order,final,0.130,0.000,0.073,,0,,,clock_wiring_closure
clock_wiring_closure,f2486a5,berm_txa,final,0.039e,0.000e,0.077e,,0,,,clock_wiring_closure
signoff_closure,66a6b71,txa_order,signoff,0.187,0.000,0.103,,0,328405,61.4,signoff_closure
signoff_closure,66a6b71,berm_txa,signoff,0.328e,0.000e,0.085e,,0,818387,62.4,signoff_closure
release_1_0,2c558bb,txa_order,signoff,0.187,0.000,0.103,,0,328405,61.4,release_1_0
release_1_0,2c558bb,berm_txa,signoff,0.328e,0.000e,0.085e,,0,818387,62.4,release_1_0
eco_release_1_1,f945a8f,berm_txa_eco,signoff,0.104e,0.000e,0.085e,,0,832579,63.2,eco_release_1_1
eco_release_1_1,b4b0f49,berm_txa_eco,signoff,0.201e,0.000e,0.085e,,0,829720,63.2,eco_release_1_1
release_1_1,7daff17,txa_order,signoff,0.187,0.000,0.103,,0,328405,61.4,release_1_1
release_1_1,7daff17,berm_txa,signoff,0.328e,0.000e,0.085e,,0,818387,62.4,release_1_1
release_1_1,7daff17,berm_txa_eco,signoff,0.201e,0.000e,0.085e,,0,829720,63.2,release_1_1
spare_cells_baseline,d877f93,txa_order,final,0.130,0.000,0.073,38,0,328405,61.4,spare_cells
spare_cells_baseline,d877f93,berm_txa,final,0.039e,0.000e,0.077e,43,0,818387,62.4,spare_cells
spare_cells,59a682c,txa_order,final,0.286,0.000,0.067,33,0,334100,61.6,spare_cells
spare_cells,59a682c,berm_txa,final,0.036e,0.000e,0.092e,57,0,827524,62.2,spare_cells
clock_tree_release_1_2,d458432,berm_txa,final,0.084,0.000,0.098,,,,,clock_tree_release_1_2
clock_tree_release_1_2,b5d1bde,berm_txa,final,0.103,0.000,0.087,,0,,,clock_tree_release_1_2
clock_tree_release_1_2,b557576,berm_txa,final,0.030,0.000,0.093,,1,,,clock_tree_release_1_2
clock_tree_release_1_2,6a2e190,berm_txa,final,-0.146,,0.069,,1,,,clock_tree_release_1_2
clock_tree_release_1_2,dc5d638,berm_txa,final,0.032,0.000,0.096,,0,,,clock_tree_release_1_2
clock_tree_release_1_2,7008f20,berm_txa,final,0.040,0.000,0.093,,4,,,clock_tree_release_1_2
clock_tree_release_1_2,7564576,berm_txa,route,,,,,12,,,clock_tree_release_1_2
clock_tree_release_1_2,a11db13,berm_txa,final,-0.179,,0.070,,,,,clock_tree_release_1_2
signoff_release_1_2,dc9ce45,txa_order,signoff,0.299,0.000,0.019,,0,336404,60.9,signoff_release_1_2
signoff_release_1_2,dc9ce45,berm_txa,signoff,0.127e,0.000e,0.105e,,4,874047,62.9,signoff_release_1_2
closure_trial_a,ee4c72e,berm_txa,final,-0.026,-0.026,0.086,,0,,,closure_release_1_2
closure_trial_b,ee4c72e,berm_txa,cts,,,,,,,,closure_release_1_2
closure_trial_c,ee4c72e,berm_txa,final,0.121,0.000,0.092,,0,,,closure_release_1_2
closure_build_ee4c72e,ee4c72e,berm_txa,route,,,,,,,,closure_release_1_2
closure_eco_74ca1ae,74ca1ae,berm_txa,final,0.108,0.000,0.092,,0,,,closure_release_1_2
release_1_2,2b3446a,txa_order,signoff,0.299,0.000,0.019,,0,336404,60.9,release_1_2
release_1_2,2b3446a,berm_txa,signoff,0.197e,0.000e,0.103e,,0,871574,62.9,release_1_2
release_1_2_release_run,8050d4b,txa_order,signoff,0.299,0.000,0.019,,0,336404,60.9,release_1_2
release_1_2_release_run,8050d4b,berm_txa,signoff,0.197e,0.000e,0.103e,,0,871574,62.9,release_1_2
power_release_1_3,b0c6b63,txa_order,signoff,0.064,0.000,0.070,,0,339621,61.4,power_release_1_3
power_release_1_3,b0c6b63,berm_txa,signoff,0.185e,0.000e,0.101e,,0,865890,63.0,power_release_1_3
release_1_3,e17dd87,txa_order,signoff,0.064,0.000,0.070,,0,339621,61.4,release_1_3
release_1_3,e17dd87,berm_txa,signoff,0.185e,0.000e,0.101e,,0,865890,63.0,release_1_3
timing_libraries_1_3,a0f3e37,txa_order,signoff,0.092,0.000,0.086,,0,334200,61.4,timing_libraries_1_3
timing_libraries_1_3,a0f3e37,berm_txa,signoff,0.123e,0.000e,0.081e,,0,840693,62.6,timing_libraries_1_3
timing_libraries_1_3_early_sinks,35d1ae7,berm_txa,signoff,0.123e,0.000e,0.081e,,0,841067,62.6,timing_libraries_1_3
release_1_3_record,00a114a,txa_order,signoff,0.092,0.000,0.086,,0,334200,61.4,release_1_3
release_1_3_record,00a114a,berm_txa,signoff,0.123e,0.000e,0.081e,,0,841067,62.6,release_1_3
release_1_3_release,e3743fc,txa_order,signoff,0.092,0.000,0.086,,0,334200,61.4,release_1_3
release_1_3_release,e3743fc,berm_txa,signoff,0.123e,0.000e,0.081e,,0,841067,62.6,release_1_3
library_0_1_4,e3743fc,txa_order,signoff,-0.224,-2.083,0.011,,,,,library_0_1_4
library_0_1_4,e3743fc,berm_txa,signoff,-0.249e,-13.984e,-0.017e,,,,,library_0_1_4
closure_1_4_trial,6686342,txa_order,signoff,0.046,0.000,0.061,50,0,336825,,closure_release_1_4
closure_1_4_trial,6686342,berm_txa,signoff,0.046e,0.000e,0.093e,70,0,839654,,closure_release_1_4
release_1_4_record,89d4598,txa_order,signoff,0.046,0.000,0.061,50,0,336825,61.4,release_1_4
release_1_4_record,89d4598,berm_txa,signoff,0.075e,0.000e,0.093e,70,0,840011,62.9,release_1_4
release_1_4_release,21848b4,txa_order,signoff,0.046,0.000,0.061,50,0,336825,61.4,release_1_4
release_1_4_release,21848b4,berm_txa,signoff,0.075e,0.000e,0.093e,70,0,840011,62.9,release_1_4
relayout_1_5_rebuild_1_4,751604a,berm_txa,final,0.014,0.000,0.092,68,0,,,closure_release_1_5
relayout_1_5_build_1,c60d458,berm_txa,final,-0.377,-17.985,0.067,714,0,,,closure_release_1_5
relayout_1_5_build_2,c60d458,berm_txa,final,-0.086,-1.724,0.057,451,0,,,closure_release_1_5
relayout_1_5_build_3,c60d458,berm_txa,final,-0.378,-18.311,0.067,714,0,,,closure_release_1_5
relayout_1_5_build_4,85ec2b6,berm_txa,signoff,0.127e,0.000e,0.085e,139,0,,,closure_release_1_5
relayout_1_5_build_5,b58b9c3,berm_txa,final,0.053,0.000,0.074,139,0,,,closure_release_1_5
release_1_5_record,e570cfc,txa_order,signoff,0.046,0.000,0.061,50,0,336825,61.4,release_1_5
release_1_5_record,e570cfc,berm_txa,signoff,0.064e,0.000e,0.068e,139,0,841862,62.9,release_1_5
release_1_5_release,783ebfa,txa_order,signoff,0.046,,0.061,,0,336825,,release_1_5
release_1_5_release,783ebfa,berm_txa,signoff,0.064e,,0.068e,,0,841862,,release_1_5
