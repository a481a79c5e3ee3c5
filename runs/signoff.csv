name,figure,value
itabirite_rdc,bench_channel_mbps,320
itabirite_rdc,bench_cycles,24000
itabirite_rdc,bench_sustained_end_ns,153338
itabirite_rdc,bench_sustained_start_ns,3581.2
itabirite_rdc,cell_area_um2,1.54326e+06
itabirite_rdc,core_area_um2,3.19433e+06
itabirite_rdc,die_area_um2,3.27813e+06
itabirite_rdc,excepted_endpoints,15152
itabirite_rdc,exceptions,10
itabirite_rdc,hold_slack_ns,0.083587
itabirite_rdc,max_delays_ns,6.25
itabirite_rdc,multicycles,3
itabirite_rdc,period_ns,6.25
itabirite_rdc,power_mw,162.971
itabirite_rdc,setup_slack_ns,0.198885
itabirite_rdc,synth_cells,104461
itabirite_rdc,timed_endpoints,44870
itabirite_rdc,wire_length_um,5.51001e+06
