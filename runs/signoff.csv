name,figure,value
galah_cabac,bench_cycles_per_mb,358
galah_cabac,bench_sustained_from_ns,1308
galah_cabac,bench_sustained_to_ns,108798
galah_cabac,bench_virus_from_ns,1334
galah_cabac,bench_virus_to_ns,10126
galah_cabac,cell_area_um2,13634.3
galah_cabac,core_area_um2,39213.1
galah_cabac,die_area_um2,40977.8
galah_cabac,excepted_endpoints,74
galah_cabac,exceptions,14
galah_cabac,hold_slack_ns,0.008084
galah_cabac,max_delays_ns,2.25
galah_cabac,period_ns,1.25
galah_cabac,power_mw,61.948
galah_cabac,setup_slack_ns,0.006468
galah_cabac,synth_cells,88282
galah_cabac,timed_endpoints,58132
galah_cabac,wire_length_um,677952
