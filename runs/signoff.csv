name,figure,value
kilsyth_vpll,bench_epoch_cycles,42072
kilsyth_vpll,cell_area_um2,1.12201e+06
kilsyth_vpll,core_area_um2,5.88355e+06
kilsyth_vpll,die_area_um2,5.99067e+06
kilsyth_vpll,die_aspect,1.33312
kilsyth_vpll,excepted_endpoints,354
kilsyth_vpll,exceptions,8
kilsyth_vpll,hold_slack_ns,0.100758
kilsyth_vpll,max_delays_ns,9.6
kilsyth_vpll,period_ns,9.615
kilsyth_vpll,power_mw,256.83
kilsyth_vpll,setup_slack_ns,0.111831
kilsyth_vpll,synth_cells,83005
kilsyth_vpll,timed_endpoints,67386
kilsyth_vpll,wire_length_um,6.93717e+06
kilsyth_vpll_eco1,bench_epoch_cycles,42072
kilsyth_vpll_eco1,cell_area_um2,1.12215e+06
kilsyth_vpll_eco1,core_area_um2,5.88355e+06
kilsyth_vpll_eco1,die_area_um2,5.99067e+06
kilsyth_vpll_eco1,die_aspect,1.33312
kilsyth_vpll_eco1,excepted_endpoints,354
kilsyth_vpll_eco1,exceptions,8
kilsyth_vpll_eco1,hold_slack_ns,0.10077
kilsyth_vpll_eco1,max_delays_ns,9.6
kilsyth_vpll_eco1,period_ns,9.615
kilsyth_vpll_eco1,power_mw,256.834
kilsyth_vpll_eco1,setup_slack_ns,0.113088
kilsyth_vpll_eco1,synth_cells,82247
kilsyth_vpll_eco1,timed_endpoints,67386
kilsyth_vpll_eco1,wire_length_um,6.94263e+06
kilsyth_vpll_eco2,bench_epoch_cycles,42072
kilsyth_vpll_eco2,cell_area_um2,1.12254e+06
kilsyth_vpll_eco2,core_area_um2,5.88355e+06
kilsyth_vpll_eco2,die_area_um2,5.99067e+06
kilsyth_vpll_eco2,die_aspect,1.33312
kilsyth_vpll_eco2,excepted_endpoints,354
kilsyth_vpll_eco2,exceptions,8
kilsyth_vpll_eco2,hold_slack_ns,0.100769
kilsyth_vpll_eco2,max_delays_ns,9.6
kilsyth_vpll_eco2,period_ns,9.615
kilsyth_vpll_eco2,power_mw,256.866
kilsyth_vpll_eco2,setup_slack_ns,0.114496
kilsyth_vpll_eco2,synth_cells,82568
kilsyth_vpll_eco2,timed_endpoints,67398
kilsyth_vpll_eco2,wire_length_um,6.95208e+06
