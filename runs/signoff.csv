name,figure,value
itabirite_rdc,bench_channel_mbps,320
itabirite_rdc,bench_cycles,24000
itabirite_rdc,bench_sustained_end_ns,153338
itabirite_rdc,bench_sustained_start_ns,3581.2
itabirite_rdc,cell_area_um2,1.64272e+06
itabirite_rdc,core_area_um2,3.19433e+06
itabirite_rdc,die_area_um2,3.27813e+06
itabirite_rdc,excepted_endpoints,15082
itabirite_rdc,exceptions,10
itabirite_rdc,hold_slack_ns,0.128011
itabirite_rdc,max_delays_ns,6.25
itabirite_rdc,multicycles,3
itabirite_rdc,period_ns,6.25
itabirite_rdc,power_mw,170.559
itabirite_rdc,setup_slack_ns,0.230381
itabirite_rdc,synth_cells,104348
itabirite_rdc,timed_endpoints,44870
itabirite_rdc,wire_length_um,5.88146e+06
