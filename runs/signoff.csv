name,figure,value
dtlb_bank,bench_cycles,2949
dtlb_bank,bench_lookup_latency_cycles,6
dtlb_bank,bench_translations_per_cycle,6
dtlb_bank,cell_area_um2,2818.07
dtlb_bank,core_area_um2,4981.52
dtlb_bank,die_area_um2,5305.94
dtlb_bank,excepted_endpoints,0
dtlb_bank,exceptions,2
dtlb_bank,hold_slack_ns,0.006975
dtlb_bank,period_ns,1.067
dtlb_bank,power_mw,9.87807
dtlb_bank,setup_slack_ns,0.017857
dtlb_bank,synth_cells,14648
dtlb_bank,timed_endpoints,11562
dtlb_bank,wire_length_um,144154
dtlb_reqresp,bench_cycles,2949
dtlb_reqresp,bench_lookup_latency_cycles,6
dtlb_reqresp,bench_translations_per_cycle,6
dtlb_reqresp,cell_area_um2,4375.84
dtlb_reqresp,core_area_um2,7192.23
dtlb_reqresp,die_area_um2,7553.7
dtlb_reqresp,excepted_endpoints,0
dtlb_reqresp,exceptions,2
dtlb_reqresp,hold_slack_ns,0.005504
dtlb_reqresp,period_ns,1.067
dtlb_reqresp,power_mw,12.0665
dtlb_reqresp,setup_slack_ns,0.010968
dtlb_reqresp,synth_cells,23592
dtlb_reqresp,timed_endpoints,18640
dtlb_reqresp,wire_length_um,277889
dtlb_top,bench_cycles,2949
dtlb_top,bench_lookup_latency_cycles,6
dtlb_top,bench_translations_per_cycle,6
dtlb_top,cell_area_um2,903.931
dtlb_top,core_area_um2,53416.5
dtlb_top,die_area_um2,54419.6
dtlb_top,excepted_endpoints,892
dtlb_top,exceptions,10
dtlb_top,hold_slack_ns,0.007109
dtlb_top,max_delays_ns,11.067
dtlb_top,period_ns,1.067
dtlb_top,power_mw,52.8111
dtlb_top,setup_slack_ns,0.039851
dtlb_top,synth_cells,4252
dtlb_top,timed_endpoints,9076
dtlb_top,wire_length_um,207583
