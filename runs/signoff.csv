name,figure,value
xpic_rls,bench_update_cycles,291
xpic_rls,cell_area_um2,1.39277e+06
xpic_rls,core_area_um2,3.01213e+06
xpic_rls,die_area_um2,3.08936e+06
xpic_rls,excepted_endpoints,8068
xpic_rls,exceptions,13
xpic_rls,hold_slack_ns,-0.003606
xpic_rls,max_delays_ns,68.51
xpic_rls,period_ns,8.51
xpic_rls,power_mw,84.9249
xpic_rls,setup_slack_ns,-0.781531
xpic_rls,synth_cells,66865
xpic_rls,timed_endpoints,40806
xpic_rls,wire_length_um,4.42508e+06
