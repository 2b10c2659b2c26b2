name,figure,value
mcdi,bench_mpixels_per_s,252.2
mcdi,cell_area_um2,1.36573e+06
mcdi,core_area_um2,6.77631e+06
mcdi,die_area_um2,6.90235e+06
mcdi,excepted_endpoints,1754
mcdi,exceptions,12
mcdi,hold_slack_ns,0.090999
mcdi,max_delays_ns,49
mcdi,period_ns,10
mcdi,power_mw,408.669
mcdi,setup_slack_ns,0.259918
mcdi,synth_cells,88209
mcdi,timed_endpoints,109159
mcdi,wire_length_um,9.52754e+06
mcdi_111,bench_mpixels_per_s,280.3
mcdi_111,cell_area_um2,1.36207e+06
mcdi_111,core_area_um2,6.77631e+06
mcdi_111,die_area_um2,6.90235e+06
mcdi_111,excepted_endpoints,1754
mcdi_111,exceptions,12
mcdi_111,hold_slack_ns,0.081533
mcdi_111,max_delays_ns,47
mcdi_111,period_ns,9
mcdi_111,setup_slack_ns,-0.057115
mcdi_111,synth_cells,88860
mcdi_111,timed_endpoints,109159
mcdi_111,wire_length_um,9.60199e+06
mcdi_sramslew,bench_mpixels_per_s,272.1
mcdi_sramslew,cell_area_um2,1.38474e+06
mcdi_sramslew,core_area_um2,6.77631e+06
mcdi_sramslew,die_area_um2,6.90235e+06
mcdi_sramslew,excepted_endpoints,2763
mcdi_sramslew,exceptions,11
mcdi_sramslew,hold_slack_ns,0.095386
mcdi_sramslew,max_delays_ns,49
mcdi_sramslew,period_ns,10
mcdi_sramslew,power_mw,413.868
mcdi_sramslew,setup_slack_ns,0.062265
mcdi_sramslew,synth_cells,89117
mcdi_sramslew,timed_endpoints,137243
mcdi_sramslew,wire_length_um,9.5015e+06
mcdi_straps,bench_mpixels_per_s,252.2
mcdi_straps,cell_area_um2,1.36573e+06
mcdi_straps,core_area_um2,6.77631e+06
mcdi_straps,die_area_um2,6.90235e+06
mcdi_straps,excepted_endpoints,1754
mcdi_straps,exceptions,12
mcdi_straps,hold_slack_ns,0.089479
mcdi_straps,max_delays_ns,49
mcdi_straps,period_ns,10
mcdi_straps,power_mw,408.923
mcdi_straps,setup_slack_ns,0.239218
mcdi_straps,synth_cells,88209
mcdi_straps,timed_endpoints,109159
mcdi_straps,wire_length_um,9.52754e+06
