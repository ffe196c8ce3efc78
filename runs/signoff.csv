name,figure,value
nephrite_pe,bench_fp12_mul_cycles,2208
nephrite_pe,cell_area_um2,17206
nephrite_pe,core_area_um2,38494.1
nephrite_pe,die_area_um2,39358.4
nephrite_pe,excepted_endpoints,0
nephrite_pe,exceptions,2
nephrite_pe,hold_slack_ns,0.013187
nephrite_pe,period_ns,0.851
nephrite_pe,power_mw,77.661
nephrite_pe,setup_slack_ns,0.02997
nephrite_pe,synth_cells,103874
nephrite_pe,timed_endpoints,89497
nephrite_pe,wire_length_um,845704
nephrite_pe_leakage,bench_fp12_mul_cycles,2208
nephrite_pe_leakage,cell_area_um2,17206
nephrite_pe_leakage,core_area_um2,38494.1
nephrite_pe_leakage,die_area_um2,39358.4
nephrite_pe_leakage,excepted_endpoints,0
nephrite_pe_leakage,exceptions,2
nephrite_pe_leakage,hold_slack_ns,0.013187
nephrite_pe_leakage,leakage_over_ceiling_mw,-0.028553
nephrite_pe_leakage,period_ns,0.851
nephrite_pe_leakage,power_mw,77.4383
nephrite_pe_leakage,setup_slack_ns,0.020032
nephrite_pe_leakage,synth_cells,103874
nephrite_pe_leakage,timed_endpoints,89497
nephrite_pe_leakage,wire_length_um,845704
nephrite_pe_rev2,bench_fp12_mul_cycles,2208
nephrite_pe_rev2,cell_area_um2,17206
nephrite_pe_rev2,core_area_um2,38494.1
nephrite_pe_rev2,die_area_um2,39358.4
nephrite_pe_rev2,excepted_endpoints,0
nephrite_pe_rev2,exceptions,2
nephrite_pe_rev2,hold_slack_ns,0.013187
nephrite_pe_rev2,leakage_over_ceiling_mw,-0.0285533
nephrite_pe_rev2,period_ns,0.851
nephrite_pe_rev2,power_change_pct,0.00117328
nephrite_pe_rev2,power_mw,77.4392
nephrite_pe_rev2,setup_slack_ns,0.020031
nephrite_pe_rev2,synth_cells,104104
nephrite_pe_rev2,timed_endpoints,89501
nephrite_pe_rev2,wire_length_um,846194
