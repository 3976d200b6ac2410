name,figure,value
ceanothus_ecr,bench_cycles_per_symbol,7
ceanothus_ecr,cell_area_um2,637120
ceanothus_ecr,core_area_um2,6.58326e+06
ceanothus_ecr,die_area_um2,6.84456e+06
ceanothus_ecr,excepted_endpoints,290
ceanothus_ecr,exceptions,16
ceanothus_ecr,hold_slack_ns,0.081167
ceanothus_ecr,max_delays_ns,12.5
ceanothus_ecr,period_ns,12.5
ceanothus_ecr,power_mw,147.972
ceanothus_ecr,setup_slack_ns,0.718122
ceanothus_ecr,synth_cells,41656
ceanothus_ecr,timed_endpoints,53311
ceanothus_ecr,wire_length_um,2.75214e+06
