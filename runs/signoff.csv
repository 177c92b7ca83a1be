name,figure,value
tile,bench_tile_result_latency,10
tile,cell_area_um2,5208.21
tile,core_area_um2,7137.38
tile,die_area_um2,7516.11
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.009743
tile,period_ns,0.709
tile,power_mw,19.7485
tile,setup_slack_ns,0.028008
tile,synth_cells,24290
tile,timed_endpoints,28635
tile,wire_length_um,247351
