name,figure,value
nephrite_pe,bench_fp12_mul_cycles,2208
nephrite_pe,cell_area_um2,17067.3
nephrite_pe,core_area_um2,38494.1
nephrite_pe,die_area_um2,39358.4
nephrite_pe,excepted_endpoints,0
nephrite_pe,exceptions,2
nephrite_pe,hold_slack_ns,0.004641
nephrite_pe,period_ns,0.851
nephrite_pe,power_mw,161.233
nephrite_pe,setup_slack_ns,0.034105
nephrite_pe,synth_cells,104174
nephrite_pe,timed_endpoints,89293
nephrite_pe,wire_length_um,843330
nephrite_pe_leakage,bench_fp12_mul_cycles,2208
nephrite_pe_leakage,cell_area_um2,17067.3
nephrite_pe_leakage,core_area_um2,38494.1
nephrite_pe_leakage,die_area_um2,39358.4
nephrite_pe_leakage,excepted_endpoints,0
nephrite_pe_leakage,exceptions,2
nephrite_pe_leakage,hold_slack_ns,0.004819
nephrite_pe_leakage,leakage_over_ceiling_mw,-0.0296592
nephrite_pe_leakage,period_ns,0.851
nephrite_pe_leakage,power_mw,161.03
nephrite_pe_leakage,setup_slack_ns,0.01195
nephrite_pe_leakage,synth_cells,104174
nephrite_pe_leakage,timed_endpoints,89293
nephrite_pe_leakage,wire_length_um,843330
