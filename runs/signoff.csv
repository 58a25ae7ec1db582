name,figure,value
lautoka_vsa,bench_ingress_accept_pct,100
lautoka_vsa,cell_area_um2,6566.67
lautoka_vsa,core_area_um2,100755
lautoka_vsa,die_area_um2,102291
lautoka_vsa,excepted_endpoints,738
lautoka_vsa,exceptions,42
lautoka_vsa,hold_slack_ns,0.005809
lautoka_vsa,max_delays_ns,11.61
lautoka_vsa,period_ns,0.855
lautoka_vsa,power_mw,168.521
lautoka_vsa,setup_slack_ns,0.005143
lautoka_vsa,synth_cells,30645
lautoka_vsa,timed_endpoints,53292
lautoka_vsa,wire_length_um,351973
lautoka_vsa-eco,bench_ingress_accept_pct,100
lautoka_vsa-eco,cell_area_um2,6517.46
lautoka_vsa-eco,core_area_um2,100755
lautoka_vsa-eco,die_area_um2,102291
lautoka_vsa-eco,excepted_endpoints,730
lautoka_vsa-eco,exceptions,38
lautoka_vsa-eco,hold_slack_ns,0.00419
lautoka_vsa-eco,max_delays_ns,10.943
lautoka_vsa-eco,period_ns,0.943
lautoka_vsa-eco,power_mw,284.122
lautoka_vsa-eco,setup_slack_ns,0.06506
lautoka_vsa-eco,synth_cells,30395
lautoka_vsa-eco,timed_endpoints,53124
lautoka_vsa-eco,wire_length_um,352248
vsa_slice,bench_ingress_accept_pct,100
vsa_slice,cell_area_um2,3020.14
vsa_slice,core_area_um2,8856.42
vsa_slice,die_area_um2,9270.72
vsa_slice,excepted_endpoints,0
vsa_slice,exceptions,4
vsa_slice,hold_slack_ns,0.011341
vsa_slice,period_ns,0.855
vsa_slice,power_mw,19.9804
vsa_slice,setup_slack_ns,0.015536
vsa_slice,synth_cells,16777
vsa_slice,timed_endpoints,17578
vsa_slice,wire_length_um,177665
vsa_slice-eco,bench_ingress_accept_pct,100
vsa_slice-eco,cell_area_um2,3209.79
vsa_slice-eco,core_area_um2,8856.42
vsa_slice-eco,die_area_um2,9270.72
vsa_slice-eco,excepted_endpoints,0
vsa_slice-eco,exceptions,4
vsa_slice-eco,hold_slack_ns,0.015393
vsa_slice-eco,period_ns,0.943
vsa_slice-eco,power_mw,34.561
vsa_slice-eco,setup_slack_ns,0.00615
vsa_slice-eco,synth_cells,16953
vsa_slice-eco,timed_endpoints,17546
vsa_slice-eco,wire_length_um,181225
