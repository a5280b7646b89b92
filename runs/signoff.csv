name,figure,value
aenc,bench_block_cycles,13376
aenc,bench_turnaround_cycles,8
aenc,cell_area_um2,510158
aenc,core_area_um2,4.02476e+06
aenc,die_area_um2,9.25455e+06
aenc,excepted_endpoints,572
aenc,exceptions,19
aenc,hold_slack_ns,0.112928
aenc,max_delays_ns,11.764
aenc,multicycles,5
aenc,period_ns,11.764
aenc,power_mw,25.006
aenc,setup_slack_ns,0.510235
aenc,synth_cells,23810
aenc,timed_endpoints,27747
aenc,wire_length_um,2.81837e+06
aenc_eco,bench_block_cycles,13376
aenc_eco,bench_turnaround_cycles,8
aenc_eco,cell_area_um2,510158
aenc_eco,core_area_um2,4.02476e+06
aenc_eco,die_area_um2,9.25455e+06
aenc_eco,excepted_endpoints,572
aenc_eco,exceptions,19
aenc_eco,hold_slack_ns,0.112928
aenc_eco,max_delays_ns,11.764
aenc_eco,multicycles,5
aenc_eco,period_ns,11.764
aenc_eco,power_mw,24.9654
aenc_eco,setup_slack_ns,0.510235
aenc_eco,synth_cells,23810
aenc_eco,timed_endpoints,27747
aenc_eco,wire_length_um,2.82695e+06
quant,bench_block_cycles,13376
quant,bench_turnaround_cycles,8
quant,cell_area_um2,280697
quant,core_area_um2,582441
quant,die_area_um2,595998
quant,excepted_endpoints,0
quant,exceptions,2
quant,hold_slack_ns,0.132739
quant,period_ns,11.764
quant,power_mw,4.28358
quant,setup_slack_ns,1.37758
quant,synth_cells,11244
quant,timed_endpoints,16548
quant,wire_length_um,641400
