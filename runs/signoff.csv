name,figure,value
channel,bench_cycles,254320
channel,bench_fifo_overflows,0
channel,bench_sample_rate_pct,100
channel,cell_area_um2,213851
channel,core_area_um2,360050
channel,die_area_um2,374928
channel,excepted_endpoints,0
channel,exceptions,4
channel,hold_slack_ns,0.070046
channel,period_ns,7.142
channel,power_mw,11.2937
channel,setup_slack_ns,0.444535
channel,synth_cells,10952
channel,timed_endpoints,10682
channel,wire_length_um,588432
