name,figure,value
kilsyth_vpll,bench_epoch_cycles,42072
kilsyth_vpll,cell_area_um2,1.16589e+06
kilsyth_vpll,core_area_um2,5.88355e+06
kilsyth_vpll,die_area_um2,5.99067e+06
kilsyth_vpll,die_aspect,1.33312
kilsyth_vpll,excepted_endpoints,358
kilsyth_vpll,exceptions,8
kilsyth_vpll,hold_slack_ns,0.117381
kilsyth_vpll,max_delays_ns,9.6
kilsyth_vpll,period_ns,9.615
kilsyth_vpll,power_mw,249.974
kilsyth_vpll,setup_slack_ns,0.138535
kilsyth_vpll,synth_cells,83005
kilsyth_vpll,timed_endpoints,67388
kilsyth_vpll,wire_length_um,7.18261e+06
