name,figure,value
ulladulla,bench_issue_interval,4
ulladulla,bench_latency_cycles,12
ulladulla,bench_modmul_cycles,8200
ulladulla,cell_area_um2,6530.59
ulladulla,core_area_um2,33561.3
ulladulla,die_area_um2,35195.4
ulladulla,excepted_endpoints,0
ulladulla,exceptions,1
ulladulla,hold_slack_ns,0.005601
ulladulla,period_ns,1.0666
ulladulla,power_mw,61.6977
ulladulla,setup_slack_ns,0.008021
ulladulla,synth_cells,42196
ulladulla,timed_endpoints,25292
ulladulla,wire_length_um,547073
ulladulla_1000,bench_issue_interval,4
ulladulla_1000,bench_latency_cycles,12
ulladulla_1000,bench_modmul_cycles,8200
ulladulla_1000,cell_area_um2,6598.41
ulladulla_1000,core_area_um2,33561.3
ulladulla_1000,die_area_um2,35195.4
ulladulla_1000,excepted_endpoints,0
ulladulla_1000,exceptions,1
ulladulla_1000,hold_slack_ns,0.00506
ulladulla_1000,period_ns,1
ulladulla_1000,power_mw,65.5251
ulladulla_1000,setup_slack_ns,0.01736
ulladulla_1000,synth_cells,42196
ulladulla_1000,timed_endpoints,25292
ulladulla_1000,wire_length_um,549827
ulladulla_reset_check,bench_issue_interval,4
ulladulla_reset_check,bench_latency_cycles,12
ulladulla_reset_check,bench_modmul_cycles,8200
ulladulla_reset_check,cell_area_um2,6530.59
ulladulla_reset_check,core_area_um2,33561.3
ulladulla_reset_check,die_area_um2,35195.4
ulladulla_reset_check,excepted_endpoints,0
ulladulla_reset_check,exceptions,1
ulladulla_reset_check,hold_slack_ns,0.005601
ulladulla_reset_check,period_ns,1.0666
ulladulla_reset_check,power_mw,61.6977
ulladulla_reset_check,setup_slack_ns,0.008098
ulladulla_reset_check,synth_cells,42196
ulladulla_reset_check,timed_endpoints,25292
ulladulla_reset_check,wire_length_um,547088
