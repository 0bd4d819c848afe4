name,figure,value
tpa,bench_adapt_cycles,13346
tpa,cell_area_um2,12756
tpa,core_area_um2,28668.2
tpa,die_area_um2,29820.6
tpa,excepted_endpoints,1072
tpa,exceptions,6
tpa,hold_slack_ns,0.011731
tpa,max_delays_ns,5.5
tpa,period_ns,1
tpa,power_mw,56.3475
tpa,setup_slack_ns,0.002595
tpa,synth_cells,100320
tpa,timed_endpoints,30836
tpa,wire_length_um,489072
tpa_dual,cell_area_um2,593.348
tpa_dual,core_area_um2,71694.6
tpa_dual,die_area_um2,73566.1
tpa_dual,excepted_endpoints,108
tpa_dual,exceptions,8
tpa_dual,hold_slack_ns,0.012334
tpa_dual,max_delays_ns,5.5
tpa_dual,period_ns,1
tpa_dual,power_mw,114.295
tpa_dual,setup_slack_ns,0.015307
tpa_dual,synth_cells,2568
tpa_dual,timed_endpoints,3030
tpa_dual,wire_length_um,40019
