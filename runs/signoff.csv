name,figure,value
ceanothus_ecr,bench_cycles_per_symbol,7
ceanothus_ecr,bench_erasure_change_new_rule,0
ceanothus_ecr,bench_erasure_change_old_rule,11060
ceanothus_ecr,cell_area_um2,659928
ceanothus_ecr,core_area_um2,6.52273e+06
ceanothus_ecr,die_area_um2,6.78266e+06
ceanothus_ecr,excepted_endpoints,232
ceanothus_ecr,exceptions,16
ceanothus_ecr,hold_slack_ns,0.084458
ceanothus_ecr,max_delays_ns,12.5
ceanothus_ecr,period_ns,12.5
ceanothus_ecr,power_mw,127.143
ceanothus_ecr,setup_slack_ns,0.103045
ceanothus_ecr,synth_cells,47074
ceanothus_ecr,timed_endpoints,54838
ceanothus_ecr,wire_length_um,2.97886e+06
