name,figure,value
itabirite_rdc,bench_channel_mbps,320
itabirite_rdc,bench_cycles,24000
itabirite_rdc,bench_sustained_end_ns,153638
itabirite_rdc,bench_sustained_start_ns,3881.2
itabirite_rdc,cell_area_um2,1.64355e+06
itabirite_rdc,core_area_um2,3.19433e+06
itabirite_rdc,die_area_um2,3.27813e+06
itabirite_rdc,excepted_endpoints,15435
itabirite_rdc,exceptions,11
itabirite_rdc,hold_slack_ns,0.111671
itabirite_rdc,max_delays_ns,26.25
itabirite_rdc,multicycles,3
itabirite_rdc,period_ns,6.25
itabirite_rdc,power_mw,166.503
itabirite_rdc,setup_slack_ns,0.087431
itabirite_rdc,synth_cells,104709
itabirite_rdc,timed_endpoints,52534
itabirite_rdc,wire_length_um,5.50508e+06
