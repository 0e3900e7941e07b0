name,figure,value
oct_engine,bench_tile_cycles,7687
oct_engine,cell_area_um2,3797.71
oct_engine,core_area_um2,13384.6
oct_engine,die_area_um2,13902.8
oct_engine,excepted_endpoints,164
oct_engine,exceptions,9
oct_engine,hold_slack_ns,0.007479
oct_engine,max_delays_ns,1
oct_engine,period_ns,1
oct_engine,power_mw,11.1787
oct_engine,setup_slack_ns,0.012479
oct_engine,synth_cells,25255
oct_engine,timed_endpoints,17098
oct_engine,wire_length_um,164954
