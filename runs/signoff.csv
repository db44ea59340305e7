name,figure,value
weser_rx,bench_slot_drain_cycles,1654
weser_rx,cell_area_um2,824331
weser_rx,core_area_um2,3.36656e+06
weser_rx,die_area_um2,3.5987e+06
weser_rx,excepted_endpoints,5824
weser_rx,exceptions,10
weser_rx,hold_slack_ns,0.063055
weser_rx,max_delays_ns,8.695
weser_rx,period_ns,8.695
weser_rx,power_mw,10.9238
weser_rx,setup_slack_ns,0.667378
weser_rx,synth_cells,50246
weser_rx,timed_endpoints,23408
weser_rx,wire_length_um,3.11556e+06
weser_rx_130,bench_slot_drain_cycles,1654
weser_rx_130,cell_area_um2,837984
weser_rx_130,core_area_um2,3.36656e+06
weser_rx_130,die_area_um2,3.5987e+06
weser_rx_130,excepted_endpoints,5882
weser_rx_130,exceptions,10
weser_rx_130,hold_slack_ns,0.067067
weser_rx_130,max_delays_ns,7.692
weser_rx_130,period_ns,7.692
weser_rx_130,power_mw,12.3683
weser_rx_130,setup_slack_ns,0.220985
weser_rx_130,synth_cells,51848
weser_rx_130,timed_endpoints,23574
weser_rx_130,wire_length_um,3.23202e+06
weser_rx_compact,bench_slot_drain_cycles,1654
weser_rx_compact,cell_area_um2,833826
weser_rx_compact,core_area_um2,2.52564e+06
weser_rx_compact,die_area_um2,2.72734e+06
weser_rx_compact,excepted_endpoints,5914
weser_rx_compact,exceptions,10
weser_rx_compact,hold_slack_ns,0.059921
weser_rx_compact,max_delays_ns,8.695
weser_rx_compact,period_ns,8.695
weser_rx_compact,power_mw,11.0259
weser_rx_compact,setup_slack_ns,0.671546
weser_rx_compact,synth_cells,50580
weser_rx_compact,timed_endpoints,23654
weser_rx_compact,wire_length_um,3.0029e+06
weser_rx_compact_eco1,bench_slot_drain_cycles,1654
weser_rx_compact_eco1,cell_area_um2,833826
weser_rx_compact_eco1,core_area_um2,2.52564e+06
weser_rx_compact_eco1,die_area_um2,2.72734e+06
weser_rx_compact_eco1,excepted_endpoints,5914
weser_rx_compact_eco1,exceptions,10
weser_rx_compact_eco1,hold_slack_ns,0.059921
weser_rx_compact_eco1,max_delays_ns,8.695
weser_rx_compact_eco1,period_ns,8.695
weser_rx_compact_eco1,power_mw,11.0288
weser_rx_compact_eco1,setup_slack_ns,0.671546
weser_rx_compact_eco1,synth_cells,57792
weser_rx_compact_eco1,timed_endpoints,23656
weser_rx_compact_eco1,wire_length_um,3.00606e+06
weser_rx_compact_eco2,bench_slot_drain_cycles,1654
weser_rx_compact_eco2,cell_area_um2,833826
weser_rx_compact_eco2,core_area_um2,2.52564e+06
weser_rx_compact_eco2,die_area_um2,2.72734e+06
weser_rx_compact_eco2,excepted_endpoints,5914
weser_rx_compact_eco2,exceptions,10
weser_rx_compact_eco2,hold_slack_ns,0.059921
weser_rx_compact_eco2,max_delays_ns,8.695
weser_rx_compact_eco2,period_ns,8.695
weser_rx_compact_eco2,power_mw,11.0308
weser_rx_compact_eco2,setup_slack_ns,0.546434
weser_rx_compact_eco2,synth_cells,57792
weser_rx_compact_eco2,timed_endpoints,23656
weser_rx_compact_eco2,wire_length_um,3.01544e+06
weser_rx_compact_eco3,bench_slot_drain_cycles,1654
weser_rx_compact_eco3,cell_area_um2,833826
weser_rx_compact_eco3,core_area_um2,2.52564e+06
weser_rx_compact_eco3,die_area_um2,2.72734e+06
weser_rx_compact_eco3,excepted_endpoints,5914
weser_rx_compact_eco3,exceptions,10
weser_rx_compact_eco3,hold_slack_ns,0.059921
weser_rx_compact_eco3,max_delays_ns,8.695
weser_rx_compact_eco3,period_ns,8.695
weser_rx_compact_eco3,power_mw,11.0383
weser_rx_compact_eco3,setup_slack_ns,0.206971
weser_rx_compact_eco3,synth_cells,57792
weser_rx_compact_eco3,timed_endpoints,23668
weser_rx_compact_eco3,wire_length_um,3.04408e+06
weser_rx_eco1,bench_slot_drain_cycles,1654
weser_rx_eco1,cell_area_um2,830135
weser_rx_eco1,core_area_um2,3.36656e+06
weser_rx_eco1,die_area_um2,3.5987e+06
weser_rx_eco1,excepted_endpoints,5882
weser_rx_eco1,exceptions,10
weser_rx_eco1,hold_slack_ns,0.063259
weser_rx_eco1,max_delays_ns,8.695
weser_rx_eco1,period_ns,8.695
weser_rx_eco1,power_mw,10.9342
weser_rx_eco1,setup_slack_ns,0.660979
weser_rx_eco1,synth_cells,50520
weser_rx_eco1,timed_endpoints,23574
weser_rx_eco1,wire_length_um,3.15349e+06
weser_rx_eco2,bench_slot_drain_cycles,1654
weser_rx_eco2,cell_area_um2,830135
weser_rx_eco2,core_area_um2,3.36656e+06
weser_rx_eco2,die_area_um2,3.5987e+06
weser_rx_eco2,excepted_endpoints,5886
weser_rx_eco2,exceptions,10
weser_rx_eco2,hold_slack_ns,0.063072
weser_rx_eco2,max_delays_ns,8.695
weser_rx_eco2,period_ns,8.695
weser_rx_eco2,power_mw,10.9528
weser_rx_eco2,setup_slack_ns,0.660535
weser_rx_eco2,synth_cells,57719
weser_rx_eco2,timed_endpoints,23586
weser_rx_eco2,wire_length_um,3.15901e+06
