name,figure,value
penpont_dmc,bench_cycles_per_line,4
penpont_dmc,cell_area_um2,7102.75
penpont_dmc,core_area_um2,16610.2
penpont_dmc,die_area_um2,17752.5
penpont_dmc,excepted_endpoints,928
penpont_dmc,exceptions,16
penpont_dmc,hold_slack_ns,0.008396
penpont_dmc,max_delays_ns,18.438
penpont_dmc,period_ns,0.938
penpont_dmc,power_mw,75.9293
penpont_dmc,setup_slack_ns,0.046417
penpont_dmc,synth_cells,37374
penpont_dmc,timed_endpoints,64602
penpont_dmc,wire_length_um,318208
penpont_dmc_4800,bench_cycles_per_line,4
penpont_dmc_4800,cell_area_um2,7106.04
penpont_dmc_4800,core_area_um2,16610.2
penpont_dmc_4800,die_area_um2,17752.5
penpont_dmc_4800,excepted_endpoints,928
penpont_dmc_4800,exceptions,16
penpont_dmc_4800,hold_slack_ns,0.00903
penpont_dmc_4800,max_delays_ns,18.333
penpont_dmc_4800,period_ns,0.833
penpont_dmc_4800,power_mw,84.8872
penpont_dmc_4800,setup_slack_ns,0.030412
penpont_dmc_4800,synth_cells,37777
penpont_dmc_4800,timed_endpoints,64620
penpont_dmc_4800,wire_length_um,311766
penpont_dmc_eco1,bench_cycles_per_line,4
penpont_dmc_eco1,cell_area_um2,7121.35
penpont_dmc_eco1,core_area_um2,16610.2
penpont_dmc_eco1,die_area_um2,17752.5
penpont_dmc_eco1,excepted_endpoints,928
penpont_dmc_eco1,exceptions,16
penpont_dmc_eco1,hold_slack_ns,0.007731
penpont_dmc_eco1,max_delays_ns,18.438
penpont_dmc_eco1,period_ns,0.938
penpont_dmc_eco1,power_mw,75.9732
penpont_dmc_eco1,setup_slack_ns,0.014414
penpont_dmc_eco1,synth_cells,37287
penpont_dmc_eco1,timed_endpoints,64611
penpont_dmc_eco1,wire_length_um,333065
penpont_dmc_metal,bench_cycles_per_line,4
penpont_dmc_metal,cell_area_um2,7491.83
penpont_dmc_metal,core_area_um2,16610.2
penpont_dmc_metal,die_area_um2,17752.5
penpont_dmc_metal,excepted_endpoints,928
penpont_dmc_metal,exceptions,16
penpont_dmc_metal,hold_slack_ns,0.015153
penpont_dmc_metal,max_delays_ns,18.438
penpont_dmc_metal,period_ns,0.938
penpont_dmc_metal,power_mw,76.4413
penpont_dmc_metal,setup_slack_ns,0.106031
penpont_dmc_metal,synth_cells,37818
penpont_dmc_metal,timed_endpoints,64821
penpont_dmc_metal,wire_length_um,324622
penpont_dmc_respin,bench_cycles_per_line,4
penpont_dmc_respin,cell_area_um2,7598.54
penpont_dmc_respin,core_area_um2,16610.2
penpont_dmc_respin,die_area_um2,17752.5
penpont_dmc_respin,excepted_endpoints,928
penpont_dmc_respin,exceptions,16
penpont_dmc_respin,hold_slack_ns,0.015072
penpont_dmc_respin,max_delays_ns,18.438
penpont_dmc_respin,period_ns,0.938
penpont_dmc_respin,power_mw,76.5498
penpont_dmc_respin,setup_slack_ns,0.102064
penpont_dmc_respin,synth_cells,37832
penpont_dmc_respin,timed_endpoints,65406
penpont_dmc_respin,wire_length_um,324370
