name,figure,value
ceanothus_ecr,bench_cycles_per_symbol,7
ceanothus_ecr,bench_erasure_change_new_rule,0
ceanothus_ecr,bench_erasure_change_old_rule,11060
ceanothus_ecr,cell_area_um2,653234
ceanothus_ecr,core_area_um2,6.52273e+06
ceanothus_ecr,die_area_um2,6.78266e+06
ceanothus_ecr,excepted_endpoints,274
ceanothus_ecr,exceptions,16
ceanothus_ecr,hold_slack_ns,0.069531
ceanothus_ecr,max_delays_ns,12.5
ceanothus_ecr,period_ns,12.5
ceanothus_ecr,power_mw,125.341
ceanothus_ecr,setup_slack_ns,0.324064
ceanothus_ecr,synth_cells,44407
ceanothus_ecr,timed_endpoints,55256
ceanothus_ecr,wire_length_um,2.98066e+06
