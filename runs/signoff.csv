name,figure,value
xpic_rls,bench_update_cycles,291
xpic_rls,cell_area_um2,1.38132e+06
xpic_rls,core_area_um2,3.01213e+06
xpic_rls,die_area_um2,3.08936e+06
xpic_rls,excepted_endpoints,8000
xpic_rls,exceptions,13
xpic_rls,hold_slack_ns,0.030226
xpic_rls,max_delays_ns,68.51
xpic_rls,period_ns,8.51
xpic_rls,power_mw,85.361
xpic_rls,setup_slack_ns,0.049731
xpic_rls,synth_cells,68018
xpic_rls,timed_endpoints,40794
xpic_rls,wire_length_um,4.4636e+06
xpic_rls_fast,bench_freeze_update_cycles,291
xpic_rls_fast,bench_send_update_cycles,291
xpic_rls_fast,bench_update_cycles,291
xpic_rls_fast,cell_area_um2,1.33207e+06
xpic_rls_fast,core_area_um2,3.01213e+06
xpic_rls_fast,die_area_um2,3.08936e+06
xpic_rls_fast,excepted_endpoints,8030
xpic_rls_fast,exceptions,13
xpic_rls_fast,hold_slack_ns,0.029869
xpic_rls_fast,max_delays_ns,68
xpic_rls_fast,period_ns,8
xpic_rls_fast,power_mw,64.803
xpic_rls_fast,setup_slack_ns,0.032355
xpic_rls_fast,synth_cells,66458
xpic_rls_fast,timed_endpoints,40881
xpic_rls_fast,wire_length_um,4.43538e+06
xpic_rls_freeze,bench_freeze_update_cycles,291
xpic_rls_freeze,bench_send_update_cycles,291
xpic_rls_freeze,bench_update_cycles,291
xpic_rls_freeze,cell_area_um2,1.31463e+06
xpic_rls_freeze,core_area_um2,3.01213e+06
xpic_rls_freeze,die_area_um2,3.08936e+06
xpic_rls_freeze,excepted_endpoints,8044
xpic_rls_freeze,exceptions,13
xpic_rls_freeze,hold_slack_ns,0.055191
xpic_rls_freeze,max_delays_ns,68.51
xpic_rls_freeze,period_ns,8.51
xpic_rls_freeze,power_mw,60.5139
xpic_rls_freeze,setup_slack_ns,0.166913
xpic_rls_freeze,synth_cells,66480
xpic_rls_freeze,timed_endpoints,40878
xpic_rls_freeze,wire_length_um,4.38015e+06
xpic_rls_lp,bench_send_update_cycles,291
xpic_rls_lp,bench_update_cycles,291
xpic_rls_lp,cell_area_um2,1.29907e+06
xpic_rls_lp,core_area_um2,3.01213e+06
xpic_rls_lp,die_area_um2,3.08936e+06
xpic_rls_lp,excepted_endpoints,8026
xpic_rls_lp,exceptions,13
xpic_rls_lp,hold_slack_ns,0.047571
xpic_rls_lp,max_delays_ns,68.51
xpic_rls_lp,period_ns,8.51
xpic_rls_lp,power_mw,60.9149
xpic_rls_lp,setup_slack_ns,0.112635
xpic_rls_lp,synth_cells,66571
xpic_rls_lp,timed_endpoints,40852
xpic_rls_lp,wire_length_um,4.39472e+06
xpic_rls_resend,bench_send_update_cycles,291
xpic_rls_resend,bench_update_cycles,291
xpic_rls_resend,cell_area_um2,1.38253e+06
xpic_rls_resend,core_area_um2,3.01213e+06
xpic_rls_resend,die_area_um2,3.08936e+06
xpic_rls_resend,excepted_endpoints,8014
xpic_rls_resend,exceptions,13
xpic_rls_resend,hold_slack_ns,0.030225
xpic_rls_resend,max_delays_ns,68.51
xpic_rls_resend,period_ns,8.51
xpic_rls_resend,power_mw,85.4154
xpic_rls_resend,setup_slack_ns,0.054796
xpic_rls_resend,synth_cells,68130
xpic_rls_resend,timed_endpoints,40828
xpic_rls_resend,wire_length_um,4.47391e+06
xpic_rls_spare,bench_send_update_cycles,291
xpic_rls_spare,bench_update_cycles,291
xpic_rls_spare,cell_area_um2,1.31463e+06
xpic_rls_spare,core_area_um2,3.01213e+06
xpic_rls_spare,die_area_um2,3.08936e+06
xpic_rls_spare,excepted_endpoints,8034
xpic_rls_spare,exceptions,13
xpic_rls_spare,hold_slack_ns,0.055191
xpic_rls_spare,max_delays_ns,68.51
xpic_rls_spare,period_ns,8.51
xpic_rls_spare,power_mw,60.4952
xpic_rls_spare,setup_slack_ns,0.166913
xpic_rls_spare,synth_cells,66589
xpic_rls_spare,timed_endpoints,40856
xpic_rls_spare,wire_length_um,4.37821e+06
