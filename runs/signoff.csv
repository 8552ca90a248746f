name,figure,value
wellfleet_fec,bench_acs_units,32
wellfleet_fec,bench_cycles_per_bit,4
wellfleet_fec,bench_peak_from_ns,4.27612e+06
wellfleet_fec,bench_peak_to_ns,4.28049e+06
wellfleet_fec,cell_area_um2,603310
wellfleet_fec,core_area_um2,9.86487e+06
wellfleet_fec,decode_rate_ratio,1
wellfleet_fec,die_area_um2,1.02864e+07
wellfleet_fec,excepted_endpoints,220
wellfleet_fec,exceptions,9
wellfleet_fec,hold_slack_ns,0.113351
wellfleet_fec,max_delays_ns,11.43
wellfleet_fec,period_ns,11.43
wellfleet_fec,power_mw,27.0615
wellfleet_fec,setup_slack_ns,0.425412
wellfleet_fec,synth_cells,20558
wellfleet_fec,timed_endpoints,27600
wellfleet_fec,wire_length_um,2.38725e+06
wellfleet_fec-compact,bench_acs_units,32
wellfleet_fec-compact,bench_cycles_per_bit,4
wellfleet_fec-compact,bench_peak_from_ns,4.27612e+06
wellfleet_fec-compact,bench_peak_to_ns,4.28049e+06
wellfleet_fec-compact,cell_area_um2,616615
wellfleet_fec-compact,core_area_um2,8.05224e+06
wellfleet_fec-compact,decode_rate_ratio,1
wellfleet_fec-compact,die_area_um2,8.40814e+06
wellfleet_fec-compact,excepted_endpoints,220
wellfleet_fec-compact,exceptions,9
wellfleet_fec-compact,hold_slack_ns,0.100494
wellfleet_fec-compact,max_delays_ns,11.43
wellfleet_fec-compact,period_ns,11.43
wellfleet_fec-compact,power_mw,27.2813
wellfleet_fec-compact,setup_slack_ns,0.521802
wellfleet_fec-compact,synth_cells,21107
wellfleet_fec-compact,timed_endpoints,27600
wellfleet_fec-compact,wire_length_um,2.62726e+06
wellfleet_fec-compact-eco3,bench_acs_units,32
wellfleet_fec-compact-eco3,bench_cycles_per_bit,4
wellfleet_fec-compact-eco3,bench_peak_from_ns,4.27612e+06
wellfleet_fec-compact-eco3,bench_peak_to_ns,4.28049e+06
wellfleet_fec-compact-eco3,cell_area_um2,616916
wellfleet_fec-compact-eco3,core_area_um2,8.05224e+06
wellfleet_fec-compact-eco3,decode_rate_ratio,1
wellfleet_fec-compact-eco3,die_area_um2,8.40814e+06
wellfleet_fec-compact-eco3,excepted_endpoints,220
wellfleet_fec-compact-eco3,exceptions,9
wellfleet_fec-compact-eco3,hold_slack_ns,0.100763
wellfleet_fec-compact-eco3,max_delays_ns,11.43
wellfleet_fec-compact-eco3,period_ns,11.43
wellfleet_fec-compact-eco3,power_mw,27.2816
wellfleet_fec-compact-eco3,setup_slack_ns,0.521802
wellfleet_fec-compact-eco3,synth_cells,21107
wellfleet_fec-compact-eco3,timed_endpoints,27600
wellfleet_fec-compact-eco3,wire_length_um,2.62738e+06
wellfleet_fec-compact-eco4,bench_acs_units,32
wellfleet_fec-compact-eco4,bench_cycles_per_bit,4
wellfleet_fec-compact-eco4,bench_peak_from_ns,4.27612e+06
wellfleet_fec-compact-eco4,bench_peak_to_ns,4.28049e+06
wellfleet_fec-compact-eco4,cell_area_um2,616916
wellfleet_fec-compact-eco4,core_area_um2,8.05224e+06
wellfleet_fec-compact-eco4,decode_rate_ratio,1
wellfleet_fec-compact-eco4,die_area_um2,8.40814e+06
wellfleet_fec-compact-eco4,excepted_endpoints,220
wellfleet_fec-compact-eco4,exceptions,9
wellfleet_fec-compact-eco4,hold_slack_ns,0.100763
wellfleet_fec-compact-eco4,max_delays_ns,11.43
wellfleet_fec-compact-eco4,period_ns,11.43
wellfleet_fec-compact-eco4,power_mw,27.3473
wellfleet_fec-compact-eco4,setup_slack_ns,0.521802
wellfleet_fec-compact-eco4,synth_cells,21107
wellfleet_fec-compact-eco4,timed_endpoints,27600
wellfleet_fec-compact-eco4,wire_length_um,2.62738e+06
wellfleet_fec-eco1,bench_acs_units,32
wellfleet_fec-eco1,bench_cycles_per_bit,4
wellfleet_fec-eco1,bench_peak_from_ns,4.27612e+06
wellfleet_fec-eco1,bench_peak_to_ns,4.28049e+06
wellfleet_fec-eco1,cell_area_um2,608561
wellfleet_fec-eco1,core_area_um2,9.86487e+06
wellfleet_fec-eco1,decode_rate_ratio,1
wellfleet_fec-eco1,die_area_um2,1.02864e+07
wellfleet_fec-eco1,excepted_endpoints,220
wellfleet_fec-eco1,exceptions,9
wellfleet_fec-eco1,hold_slack_ns,0.113361
wellfleet_fec-eco1,max_delays_ns,11.43
wellfleet_fec-eco1,period_ns,11.43
wellfleet_fec-eco1,power_mw,27.0595
wellfleet_fec-eco1,setup_slack_ns,0.424919
wellfleet_fec-eco1,synth_cells,21107
wellfleet_fec-eco1,timed_endpoints,27600
wellfleet_fec-eco1,wire_length_um,2.48167e+06
wellfleet_fec-eco2,bench_acs_units,32
wellfleet_fec-eco2,bench_cycles_per_bit,4
wellfleet_fec-eco2,bench_peak_from_ns,4.27612e+06
wellfleet_fec-eco2,bench_peak_to_ns,4.28049e+06
wellfleet_fec-eco2,cell_area_um2,611338
wellfleet_fec-eco2,core_area_um2,9.86487e+06
wellfleet_fec-eco2,decode_rate_ratio,1
wellfleet_fec-eco2,die_area_um2,1.02864e+07
wellfleet_fec-eco2,excepted_endpoints,220
wellfleet_fec-eco2,exceptions,9
wellfleet_fec-eco2,hold_slack_ns,0.11147
wellfleet_fec-eco2,max_delays_ns,11.43
wellfleet_fec-eco2,period_ns,11.43
wellfleet_fec-eco2,power_mw,27.0905
wellfleet_fec-eco2,setup_slack_ns,0.432324
wellfleet_fec-eco2,synth_cells,21107
wellfleet_fec-eco2,timed_endpoints,27600
wellfleet_fec-eco2,wire_length_um,2.50233e+06
wellfleet_fec-eco3,bench_acs_units,32
wellfleet_fec-eco3,bench_cycles_per_bit,4
wellfleet_fec-eco3,bench_peak_from_ns,4.27612e+06
wellfleet_fec-eco3,bench_peak_to_ns,4.28049e+06
wellfleet_fec-eco3,cell_area_um2,611901
wellfleet_fec-eco3,core_area_um2,9.86487e+06
wellfleet_fec-eco3,decode_rate_ratio,1
wellfleet_fec-eco3,die_area_um2,1.02864e+07
wellfleet_fec-eco3,excepted_endpoints,220
wellfleet_fec-eco3,exceptions,9
wellfleet_fec-eco3,hold_slack_ns,0.11145
wellfleet_fec-eco3,max_delays_ns,11.43
wellfleet_fec-eco3,period_ns,11.43
wellfleet_fec-eco3,power_mw,27.0911
wellfleet_fec-eco3,setup_slack_ns,0.434191
wellfleet_fec-eco3,synth_cells,21107
wellfleet_fec-eco3,timed_endpoints,27600
wellfleet_fec-eco3,wire_length_um,2.50248e+06
wellfleet_fec-eco4,bench_acs_units,32
wellfleet_fec-eco4,bench_cycles_per_bit,4
wellfleet_fec-eco4,bench_peak_from_ns,4.27612e+06
wellfleet_fec-eco4,bench_peak_to_ns,4.28049e+06
wellfleet_fec-eco4,cell_area_um2,611901
wellfleet_fec-eco4,core_area_um2,9.86487e+06
wellfleet_fec-eco4,decode_rate_ratio,1
wellfleet_fec-eco4,die_area_um2,1.02864e+07
wellfleet_fec-eco4,excepted_endpoints,220
wellfleet_fec-eco4,exceptions,9
wellfleet_fec-eco4,hold_slack_ns,0.11145
wellfleet_fec-eco4,max_delays_ns,11.43
wellfleet_fec-eco4,period_ns,11.43
wellfleet_fec-eco4,power_mw,27.1805
wellfleet_fec-eco4,setup_slack_ns,0.434191
wellfleet_fec-eco4,synth_cells,21107
wellfleet_fec-eco4,timed_endpoints,27600
wellfleet_fec-eco4,wire_length_um,2.50248e+06
wellfleet_fec-rev2,bench_acs_units,32
wellfleet_fec-rev2,bench_cycles_per_bit,4
wellfleet_fec-rev2,bench_peak_from_ns,4.27612e+06
wellfleet_fec-rev2,bench_peak_to_ns,4.28049e+06
wellfleet_fec-rev2,cell_area_um2,644001
wellfleet_fec-rev2,core_area_um2,9.86487e+06
wellfleet_fec-rev2,decode_rate_ratio,1
wellfleet_fec-rev2,die_area_um2,1.02864e+07
wellfleet_fec-rev2,excepted_endpoints,418
wellfleet_fec-rev2,exceptions,9
wellfleet_fec-rev2,hold_slack_ns,0.07287
wellfleet_fec-rev2,max_delays_ns,11.43
wellfleet_fec-rev2,period_ns,11.43
wellfleet_fec-rev2,power_mw,28.5125
wellfleet_fec-rev2,setup_slack_ns,0.296623
wellfleet_fec-rev2,synth_cells,22146
wellfleet_fec-rev2,timed_endpoints,28984
