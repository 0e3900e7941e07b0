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
oct_engine_revb,bench_tile_cycles,7687
oct_engine_revb,cell_area_um2,3771.01
oct_engine_revb,core_area_um2,12084.7
oct_engine_revb,die_area_um2,12572.3
oct_engine_revb,excepted_endpoints,164
oct_engine_revb,exceptions,9
oct_engine_revb,hold_slack_ns,0.00522
oct_engine_revb,max_delays_ns,1
oct_engine_revb,period_ns,1
oct_engine_revb,power_mw,11.2432
oct_engine_revb,setup_slack_ns,0.020849
oct_engine_revb,synth_cells,25255
oct_engine_revb,timed_endpoints,17098
oct_engine_revb,wire_length_um,192506
oland_oct,bench_tile_cycles,7687
oland_oct,cell_area_um2,1796.87
oland_oct,core_area_um2,110847
oland_oct,die_area_um2,112556
oland_oct,excepted_endpoints,452
oland_oct,exceptions,10
oland_oct,hold_slack_ns,0.013502
oland_oct,max_delays_ns,1
oland_oct,period_ns,1
oland_oct,power_mw,72.6313
oland_oct,setup_slack_ns,0
oland_oct,synth_cells,9153
oland_oct,timed_endpoints,8858
oland_oct,wire_length_um,108088
oland_oct_revb,bench_tile_cycles,7687
oland_oct_revb,cell_area_um2,1932.72
oland_oct_revb,core_area_um2,102242
oland_oct_revb,die_area_um2,103920
oland_oct_revb,excepted_endpoints,452
oland_oct_revb,exceptions,10
oland_oct_revb,hold_slack_ns,0.012678
oland_oct_revb,max_delays_ns,1
oland_oct_revb,period_ns,1
oland_oct_revb,power_mw,74.0372
oland_oct_revb,setup_slack_ns,0.023973
oland_oct_revb,synth_cells,9153
oland_oct_revb,timed_endpoints,8858
oland_oct_revb,wire_length_um,131203
