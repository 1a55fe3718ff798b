name,figure,value
kilsyth_vpll,bench_epoch_cycles,42072
kilsyth_vpll,cell_area_um2,1.13109e+06
kilsyth_vpll,core_area_um2,5.88355e+06
kilsyth_vpll,die_area_um2,5.99067e+06
kilsyth_vpll,die_aspect,1.33312
kilsyth_vpll,excepted_endpoints,354
kilsyth_vpll,exceptions,8
kilsyth_vpll,hold_slack_ns,0.106028
kilsyth_vpll,max_delays_ns,9.6
kilsyth_vpll,period_ns,9.615
kilsyth_vpll,power_mw,255.679
kilsyth_vpll,setup_slack_ns,0.05491
kilsyth_vpll,synth_cells,82142
kilsyth_vpll,timed_endpoints,67382
kilsyth_vpll,wire_length_um,6.78832e+06
kilsyth_vpll_eco1,bench_epoch_cycles,42072
kilsyth_vpll_eco1,cell_area_um2,1.13158e+06
kilsyth_vpll_eco1,core_area_um2,5.88355e+06
kilsyth_vpll_eco1,die_area_um2,5.99067e+06
kilsyth_vpll_eco1,die_aspect,1.33312
kilsyth_vpll_eco1,excepted_endpoints,354
kilsyth_vpll_eco1,exceptions,8
kilsyth_vpll_eco1,hold_slack_ns,0.106028
kilsyth_vpll_eco1,max_delays_ns,9.6
kilsyth_vpll_eco1,period_ns,9.615
kilsyth_vpll_eco1,power_mw,255.693
kilsyth_vpll_eco1,setup_slack_ns,0.093365
kilsyth_vpll_eco1,synth_cells,82489
kilsyth_vpll_eco1,timed_endpoints,67382
kilsyth_vpll_eco1,wire_length_um,6.79281e+06
kilsyth_vpll_eco2,bench_epoch_cycles,42072
kilsyth_vpll_eco2,cell_area_um2,1.1326e+06
kilsyth_vpll_eco2,core_area_um2,5.88355e+06
kilsyth_vpll_eco2,die_area_um2,5.99067e+06
kilsyth_vpll_eco2,die_aspect,1.33312
kilsyth_vpll_eco2,excepted_endpoints,354
kilsyth_vpll_eco2,exceptions,8
kilsyth_vpll_eco2,hold_slack_ns,0.106028
kilsyth_vpll_eco2,max_delays_ns,9.6
kilsyth_vpll_eco2,period_ns,9.615
kilsyth_vpll_eco2,power_mw,255.751
kilsyth_vpll_eco2,setup_slack_ns,0.093156
kilsyth_vpll_eco2,synth_cells,82619
kilsyth_vpll_eco2,timed_endpoints,67394
kilsyth_vpll_eco2,wire_length_um,6.80543e+06
