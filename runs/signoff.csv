name,figure,value
hawea_rsp,bench_cycles_per_gate,218.8
hawea_rsp,cell_area_um2,732168
hawea_rsp,core_area_um2,4.65171e+06
hawea_rsp,die_area_um2,4.67694e+06
hawea_rsp,excepted_endpoints,1469
hawea_rsp,exceptions,11
hawea_rsp,hold_slack_ns,0.085213
hawea_rsp,max_delays_ns,12
hawea_rsp,multicycles,3
hawea_rsp,period_ns,13.3333
hawea_rsp,power_mw,132.609
hawea_rsp,setup_slack_ns,0.160219
hawea_rsp,synth_cells,72619
hawea_rsp,timed_endpoints,32049
hawea_rsp,wire_length_um,3.96046e+06
hawea_rsp_ihp,bench_cycles_per_gate,218.8
hawea_rsp_ihp,cell_area_um2,1.16946e+06
hawea_rsp_ihp,core_area_um2,0
hawea_rsp_ihp,die_area_um2,0
hawea_rsp_ihp,synth_cells,93567
hawea_rsp_ihp,wire_length_um,0
