name,figure,value
ceanothus_ecr,bench_cycles_per_symbol,7
ceanothus_ecr,cell_area_um2,662583
ceanothus_ecr,core_area_um2,6.52273e+06
ceanothus_ecr,die_area_um2,6.78266e+06
ceanothus_ecr,excepted_endpoints,294
ceanothus_ecr,exceptions,16
ceanothus_ecr,hold_slack_ns,0.085451
ceanothus_ecr,max_delays_ns,12.5
ceanothus_ecr,period_ns,12.5
ceanothus_ecr,power_mw,150.031
ceanothus_ecr,setup_slack_ns,1.20896
ceanothus_ecr,synth_cells,41656
ceanothus_ecr,timed_endpoints,53753
ceanothus_ecr,wire_length_um,2.6215e+06
