run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
first_synthesis_taps4,8728ac9,txa_order,synth,,,,,,,,first_synthesis
first_synthesis_taps4,8728ac9,berm_txa,synth,,,,,,,,first_synthesis
first_placement,fb2661f,txa_order,place,0.451,0.000,,,,322306,61.4,first_placement
first_placement,fb2661f,berm_txa,place,0.320e,0.000,,,,838991,61.0,first_placement
partition_route,7700665+,txa_order,signoff,0.187,0.000,0.103,38,0,328405,62.6,partition_route
top_route,7700665+,berm_txa,final,-0.205e,-0.205e,0.098e,,93,834907,60.7,top_route
