name,figure,value
engine,bench_products_per_cycle,15.65
engine,cell_area_um2,18788.1
engine,core_area_um2,134774
engine,die_area_um2,136831
engine,excepted_endpoints,1548
engine,exceptions,15
engine,hold_slack_ns,0.009792
engine,max_delays_ns,0.709
engine,period_ns,0.709
engine,power_mw,278.179
engine,setup_slack_ns,0.017283
engine,synth_cells,74358
engine,timed_endpoints,114684
engine,wire_length_um,1.17092e+06
tile,bench_tile_result_latency,10
tile,cell_area_um2,5093.22
tile,core_area_um2,7131.68
tile,die_area_um2,7510.29
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.010943
tile,period_ns,0.709
tile,power_mw,19.0943
tile,setup_slack_ns,0.031592
tile,synth_cells,24274
tile,timed_endpoints,28629
tile,wire_length_um,221664
