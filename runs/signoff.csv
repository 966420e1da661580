name,figure,value
ipp-func,bench_rx_line_clocks_per_cell_x100,1325
ipp-func,bench_tx_core_cycles_per_cell_x100,1800
ipp-func,cell_area_um2,631271
ipp-func,core_area_um2,2.46698e+06
ipp-func,die_area_um2,2.54016e+06
ipp-func,die_aspect_ratio,1.6
ipp-func,excepted_endpoints,3152
ipp-func,exceptions,18
ipp-func,hold_slack_ns,0.040787
ipp-func,max_delays_ns,48.5734
ipp-func,period_ns,8.5734
ipp-func,power_mw,26.1938
ipp-func,setup_slack_ns,0.053822
ipp-func,synth_cells,18662
ipp-func,timed_endpoints,36995
ipp-func,wire_length_um,2.88329e+06
ipp-shift,bench_rx_line_clocks_per_cell_x100,1325
ipp-shift,bench_tx_core_cycles_per_cell_x100,1800
ipp-shift,cell_area_um2,631271
ipp-shift,core_area_um2,2.46698e+06
ipp-shift,die_area_um2,2.54016e+06
ipp-shift,die_aspect_ratio,1.6
ipp-shift,excepted_endpoints,3152
ipp-shift,exceptions,18
ipp-shift,hold_slack_ns,0.040787
ipp-shift,max_delays_ns,48.5734
ipp-shift,period_ns,8.5734
ipp-shift,power_mw,26.8673
ipp-shift,setup_slack_ns,0.053822
ipp-shift,synth_cells,18662
ipp-shift,timed_endpoints,36995
ipp-shift,wire_length_um,2.88329e+06
