name,figure,value
hawea_rsp_ihp,bench_cycles_per_gate,218.8
hawea_rsp_ihp,cell_area_um2,1.16946e+06
hawea_rsp_ihp,core_area_um2,0
hawea_rsp_ihp,die_area_um2,0
hawea_rsp_ihp,synth_cells,93567
hawea_rsp_ihp,wire_length_um,0
