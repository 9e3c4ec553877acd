name,figure,value
eolienne_ndc,bench_line_cycles,512
eolienne_ndc,cell_area_um2,234121
eolienne_ndc,core_area_um2,6.35333e+06
eolienne_ndc,die_area_um2,6.88235e+06
eolienne_ndc,excepted_endpoints,234
eolienne_ndc,exceptions,15
eolienne_ndc,hold_slack_ns,0.126807
eolienne_ndc,max_delays_ns,62.121
eolienne_ndc,period_ns,12.121
eolienne_ndc,power_mw,145.047
eolienne_ndc,setup_slack_ns,1.54416
eolienne_ndc,synth_cells,14718
eolienne_ndc,timed_endpoints,16854
eolienne_ndc,wire_length_um,2.02574e+06
eolienne_ndc_eco,bench_line_cycles,512
eolienne_ndc_eco,cell_area_um2,234416
eolienne_ndc_eco,core_area_um2,6.35333e+06
eolienne_ndc_eco,die_area_um2,6.88235e+06
eolienne_ndc_eco,excepted_endpoints,234
eolienne_ndc_eco,exceptions,15
eolienne_ndc_eco,hold_slack_ns,0.1286
eolienne_ndc_eco,max_delays_ns,62.121
eolienne_ndc_eco,period_ns,12.121
eolienne_ndc_eco,power_mw,145.08
eolienne_ndc_eco,setup_slack_ns,1.54416
eolienne_ndc_eco,synth_cells,14620
eolienne_ndc_eco,timed_endpoints,16866
eolienne_ndc_eco,wire_length_um,2.03183e+06
eolienne_ndc_rel12,bench_line_cycles,512
eolienne_ndc_rel12,cell_area_um2,230644
eolienne_ndc_rel12,core_area_um2,6.35333e+06
eolienne_ndc_rel12,die_area_um2,6.88235e+06
eolienne_ndc_rel12,excepted_endpoints,234
eolienne_ndc_rel12,exceptions,15
eolienne_ndc_rel12,hold_slack_ns,0.087068
eolienne_ndc_rel12,max_delays_ns,62.121
eolienne_ndc_rel12,period_ns,12.121
eolienne_ndc_rel12,power_mw,144.898
eolienne_ndc_rel12,setup_slack_ns,0.950574
eolienne_ndc_rel12,synth_cells,14620
eolienne_ndc_rel12,timed_endpoints,17028
eolienne_ndc_rel12,wire_length_um,2.03055e+06
eolienne_ndc_rel13,bench_line_cycles,512
eolienne_ndc_rel13,cell_area_um2,256903
eolienne_ndc_rel13,core_area_um2,6.35333e+06
eolienne_ndc_rel13,die_area_um2,6.88235e+06
eolienne_ndc_rel13,excepted_endpoints,234
eolienne_ndc_rel13,exceptions,15
eolienne_ndc_rel13,hold_slack_ns,0.056883
eolienne_ndc_rel13,max_delays_ns,62.121
eolienne_ndc_rel13,period_ns,12.121
eolienne_ndc_rel13,power_mw,145.049
eolienne_ndc_rel13,setup_slack_ns,1.0039
eolienne_ndc_rel13,synth_cells,14620
eolienne_ndc_rel13,timed_endpoints,17030
eolienne_ndc_rel13,wire_length_um,2.04369e+06
eolienne_ndc_rel13_eco,bench_line_cycles,512
eolienne_ndc_rel13_eco,cell_area_um2,256903
eolienne_ndc_rel13_eco,core_area_um2,6.35333e+06
eolienne_ndc_rel13_eco,die_area_um2,6.88235e+06
eolienne_ndc_rel13_eco,excepted_endpoints,234
eolienne_ndc_rel13_eco,exceptions,15
eolienne_ndc_rel13_eco,hold_slack_ns,0.057082
eolienne_ndc_rel13_eco,max_delays_ns,62.121
eolienne_ndc_rel13_eco,period_ns,12.121
eolienne_ndc_rel13_eco,power_mw,145.068
eolienne_ndc_rel13_eco,setup_slack_ns,0.938366
eolienne_ndc_rel13_eco,synth_cells,14623
eolienne_ndc_rel13_eco,timed_endpoints,17040
eolienne_ndc_rel13_eco,wire_length_um,2.04518e+06
eolienne_ndc_rel14,bench_line_cycles,512
eolienne_ndc_rel14,cell_area_um2,263323
eolienne_ndc_rel14,core_area_um2,6.35333e+06
eolienne_ndc_rel14,die_area_um2,6.88235e+06
eolienne_ndc_rel14,excepted_endpoints,234
eolienne_ndc_rel14,exceptions,15
eolienne_ndc_rel14,hold_slack_ns,0.07862
eolienne_ndc_rel14,max_delays_ns,60
eolienne_ndc_rel14,period_ns,10
eolienne_ndc_rel14,power_mw,155.083
eolienne_ndc_rel14,setup_slack_ns,0.901556
eolienne_ndc_rel14,synth_cells,15915
eolienne_ndc_rel14,timed_endpoints,17080
eolienne_ndc_rel14,wire_length_um,2.07186e+06
