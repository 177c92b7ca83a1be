name,figure,value
tile,bench_tile_result_latency,10
tile,cell_area_um2,5311.77
tile,core_area_um2,7137.38
tile,die_area_um2,7516.11
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.009202
tile,period_ns,0.709
tile,power_mw,19.4403
tile,setup_slack_ns,0.037361
tile,synth_cells,24315
tile,timed_endpoints,28623
tile,wire_length_um,242924
