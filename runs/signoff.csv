name,figure,value
engine,bench_products_per_cycle,15.53
engine,cell_area_um2,19120.1
engine,core_area_um2,135570
engine,die_area_um2,137632
engine,excepted_endpoints,1548
engine,exceptions,15
engine,hold_slack_ns,0.006297
engine,max_delays_ns,0.709
engine,period_ns,0.709
engine,power_mw,285.948
engine,setup_slack_ns,0.008112
engine,synth_cells,74584
engine,timed_endpoints,114684
engine,wire_length_um,1.18031e+06
tile,bench_tile_result_latency,10
tile,cell_area_um2,5108.85
tile,core_area_um2,7195.64
tile,die_area_um2,7575.77
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.002227
tile,period_ns,0.709
tile,power_mw,19.9627
tile,setup_slack_ns,-0.030824
tile,synth_cells,24641
tile,timed_endpoints,28629
tile,wire_length_um,237049
