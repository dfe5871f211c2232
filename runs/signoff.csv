name,figure,value
thames_fecd,bench_overlap_stalls,2
thames_fecd,bench_passes_per_codeword,1.909
thames_fecd,bench_payload_gbps,52.05
thames_fecd,cell_area_um2,17202.6
thames_fecd,core_area_um2,52917.7
thames_fecd,die_area_um2,54980.1
thames_fecd,excepted_endpoints,316
thames_fecd,exceptions,11
thames_fecd,hold_slack_ns,0.009714
thames_fecd,max_delays_ns,0.714
thames_fecd,period_ns,0.714
thames_fecd,power_mw,91.5694
thames_fecd,setup_slack_ns,0.012825
thames_fecd,synth_cells,102764
thames_fecd,timed_endpoints,54978
thames_fecd,wire_length_um,1.30394e+06
thames_fecd-eco,bench_overlap_stalls,2
thames_fecd-eco,bench_passes_per_codeword,1.909
thames_fecd-eco,bench_payload_gbps,52.05
thames_fecd-eco,cell_area_um2,15634
thames_fecd-eco,core_area_um2,52692.4
thames_fecd-eco,die_area_um2,54749.4
thames_fecd-eco,excepted_endpoints,316
thames_fecd-eco,exceptions,11
thames_fecd-eco,hold_slack_ns,0.009698
thames_fecd-eco,max_delays_ns,0.714
thames_fecd-eco,period_ns,0.714
thames_fecd-eco,power_mw,96.1102
thames_fecd-eco,setup_slack_ns,0.023736
thames_fecd-eco,synth_cells,95836
thames_fecd-eco,timed_endpoints,51686
thames_fecd-eco,wire_length_um,1.21801e+06
