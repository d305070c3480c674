name,figure,value
iti_canceller,bench_cycles,41126
iti_canceller,bench_msamples_per_second,4000
iti_canceller,cell_area_um2,8423.68
iti_canceller,core_area_um2,33509.3
iti_canceller,die_area_um2,35132
iti_canceller,excepted_endpoints,4518
iti_canceller,exceptions,8
iti_canceller,hold_slack_ns,0.015004
iti_canceller,max_delays_ns,8
iti_canceller,period_ns,1
iti_canceller,power_mw,70.8933
iti_canceller,setup_slack_ns,0.009458
iti_canceller,synth_cells,54170
iti_canceller,timed_endpoints,22893
iti_canceller,wire_length_um,471693
