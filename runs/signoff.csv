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
channel8,bench_cycles,321904
channel8,bench_fifo_overflows,0
channel8,bench_sample_rate_pct,100
channel8,cell_area_um2,221647
channel8,core_area_um2,367926
channel8,die_area_um2,382688
channel8,excepted_endpoints,0
channel8,exceptions,4
channel8,hold_slack_ns,0.077774
channel8,period_ns,7.142
channel8,power_mw,11.5181
channel8,setup_slack_ns,0.086167
channel8,synth_cells,11531
channel8,timed_endpoints,11000
channel8,wire_length_um,658299
channel8_spare,bench_cycles,321904
channel8_spare,bench_fifo_overflows,0
channel8_spare,bench_sample_rate_pct,100
channel8_spare,cell_area_um2,224911
channel8_spare,core_area_um2,371952
channel8_spare,die_area_um2,386794
channel8_spare,excepted_endpoints,0
channel8_spare,exceptions,4
channel8_spare,hold_slack_ns,0.070269
channel8_spare,period_ns,7.142
channel8_spare,power_mw,11.7004
channel8_spare,setup_slack_ns,0.040354
channel8_spare,synth_cells,11531
channel8_spare,timed_endpoints,11032
channel8_spare,wire_length_um,665399
channel_eco,bench_cycles,254320
channel_eco,bench_fifo_overflows,0
channel_eco,bench_sample_rate_pct,100
channel_eco,cell_area_um2,221950
channel_eco,core_area_um2,360050
channel_eco,die_area_um2,374928
channel_eco,excepted_endpoints,0
channel_eco,exceptions,4
channel_eco,frozen_cells_changed,0
channel_eco,hold_slack_ns,0.068385
channel_eco,period_ns,7.142
channel_eco,power_mw,11.7266
channel_eco,setup_slack_ns,0.056742
channel_eco,synth_cells,11531
channel_eco,timed_endpoints,11000
channel_eco,wire_length_um,665232
raindrop,bench_cycles,254320
raindrop,bench_fifo_overflows,0
raindrop,bench_sample_rate_pct,100
raindrop,cell_area_um2,545920
raindrop,core_area_um2,3.48487e+06
raindrop,die_area_um2,6.64608e+06
raindrop,excepted_endpoints,6401
raindrop,exceptions,28
raindrop,hold_slack_ns,0.071292
raindrop,max_delays_ns,54.284
raindrop,period_ns,7.142
raindrop,power_mw,116.944
raindrop,setup_slack_ns,0.199242
raindrop,synth_cells,25919
raindrop,timed_endpoints,24345
raindrop,wire_length_um,2.35785e+06
raindrop8,bench_cycles,321904
raindrop8,bench_fifo_overflows,0
raindrop8,bench_sample_rate_pct,100
raindrop8,cell_area_um2,553711
raindrop8,core_area_um2,4.43056e+06
raindrop8,die_area_um2,7.92986e+06
raindrop8,excepted_endpoints,6455
raindrop8,exceptions,28
raindrop8,hold_slack_ns,0.077637
raindrop8,max_delays_ns,54.284
raindrop8,period_ns,7.142
raindrop8,power_mw,141.922
raindrop8,setup_slack_ns,0.230997
raindrop8,synth_cells,25979
raindrop8,timed_endpoints,24810
raindrop8,wire_length_um,2.63023e+06
raindrop8_metal,bench_cycles,321904
raindrop8_metal,bench_fifo_overflows,0
raindrop8_metal,bench_sample_rate_pct,100
raindrop8_metal,cell_area_um2,560328
raindrop8_metal,core_area_um2,4.48084e+06
raindrop8_metal,die_area_um2,7.99193e+06
raindrop8_metal,excepted_endpoints,6449
raindrop8_metal,exceptions,28
raindrop8_metal,hold_slack_ns,0.071154
raindrop8_metal,max_delays_ns,54.284
raindrop8_metal,period_ns,7.142
raindrop8_metal,power_mw,143.815
raindrop8_metal,setup_slack_ns,0.003147
raindrop8_metal,synth_cells,25970
raindrop8_metal,timed_endpoints,24907
raindrop8_metal,wire_length_um,2.6332e+06
raindrop8_spare,bench_cycles,321904
raindrop8_spare,bench_fifo_overflows,0
raindrop8_spare,bench_sample_rate_pct,100
raindrop8_spare,cell_area_um2,560328
raindrop8_spare,core_area_um2,4.48084e+06
raindrop8_spare,die_area_um2,7.99193e+06
raindrop8_spare,excepted_endpoints,6447
raindrop8_spare,exceptions,28
raindrop8_spare,hold_slack_ns,0.071154
raindrop8_spare,max_delays_ns,54.284
raindrop8_spare,period_ns,7.142
raindrop8_spare,power_mw,143.814
raindrop8_spare,setup_slack_ns,0.004959
raindrop8_spare,synth_cells,25979
raindrop8_spare,timed_endpoints,24903
raindrop8_spare,wire_length_um,2.63196e+06
raindrop_eco,bench_cycles,254320
raindrop_eco,bench_fifo_overflows,0
raindrop_eco,bench_sample_rate_pct,100
raindrop_eco,cell_area_um2,545920
raindrop_eco,core_area_um2,3.48487e+06
raindrop_eco,die_area_um2,6.64608e+06
raindrop_eco,excepted_endpoints,6401
raindrop_eco,exceptions,28
raindrop_eco,hold_slack_ns,0.071292
raindrop_eco,max_delays_ns,54.284
raindrop_eco,period_ns,7.142
raindrop_eco,power_mw,119.546
raindrop_eco,setup_slack_ns,0.199242
raindrop_eco,synth_cells,25919
raindrop_eco,timed_endpoints,24345
raindrop_eco,wire_length_um,2.35785e+06
