name,figure,value
iti_canceller,bench_cycles,41126
iti_canceller,bench_msamples_per_second,4000
iti_canceller,cell_area_um2,8954.39
iti_canceller,core_area_um2,33509.3
iti_canceller,die_area_um2,35132
iti_canceller,excepted_endpoints,4506
iti_canceller,exceptions,8
iti_canceller,hold_slack_ns,0.005419
iti_canceller,max_delays_ns,8
iti_canceller,period_ns,1
iti_canceller,power_mw,75.4821
iti_canceller,setup_slack_ns,-0.03174
iti_canceller,synth_cells,53328
iti_canceller,timed_endpoints,21662
iti_canceller,wire_length_um,607940
