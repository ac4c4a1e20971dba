name,figure,value
shannon_dds,bench_cycles,361531
shannon_dds,bench_sample_rate_msps,200
shannon_dds,bench_workload_end_ns,3.61378e+06
shannon_dds,bench_workload_start_ns,3.51376e+06
shannon_dds,cell_area_um2,873595
shannon_dds,core_area_um2,2.56691e+06
shannon_dds,die_area_um2,5.69018e+06
shannon_dds,excepted_endpoints,384
shannon_dds,exceptions,21
shannon_dds,hold_slack_ns,0.073458
shannon_dds,max_delays_ns,10
shannon_dds,period_ns,10
shannon_dds,power_mw,105.654
shannon_dds,setup_slack_ns,0.145987
shannon_dds,synth_cells,118956
shannon_dds,timed_endpoints,29404
shannon_dds,wire_length_um,3.64676e+06
shannon_dds-revb,bench_cycles,361531
shannon_dds-revb,bench_sample_rate_msps,200
shannon_dds-revb,bench_workload_end_ns,3.61378e+06
shannon_dds-revb,bench_workload_start_ns,3.51376e+06
shannon_dds-revb,cell_area_um2,872750
shannon_dds-revb,core_area_um2,2.56691e+06
shannon_dds-revb,die_area_um2,5.69018e+06
shannon_dds-revb,excepted_endpoints,384
shannon_dds-revb,exceptions,21
shannon_dds-revb,hold_slack_ns,0.052099
shannon_dds-revb,max_delays_ns,10
shannon_dds-revb,period_ns,10
shannon_dds-revb,power_mw,104.986
shannon_dds-revb,setup_slack_ns,0.09008
shannon_dds-revb,synth_cells,117452
shannon_dds-revb,timed_endpoints,28700
shannon_dds-revb,wire_length_um,3.68882e+06
