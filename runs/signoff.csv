name,figure,value
kilsyth_vpll,bench_epoch_cycles,42072
kilsyth_vpll,cell_area_um2,1.11729e+06
kilsyth_vpll,core_area_um2,6.56603e+06
kilsyth_vpll,die_area_um2,6.67914e+06
kilsyth_vpll,die_aspect,1.33171
kilsyth_vpll,excepted_endpoints,358
kilsyth_vpll,exceptions,8
kilsyth_vpll,hold_slack_ns,0.14951
kilsyth_vpll,max_delays_ns,9.6
kilsyth_vpll,period_ns,9.615
kilsyth_vpll,power_mw,248.344
kilsyth_vpll,setup_slack_ns,0.140322
kilsyth_vpll,synth_cells,82474
kilsyth_vpll,timed_endpoints,67264
kilsyth_vpll,wire_length_um,7.39263e+06
