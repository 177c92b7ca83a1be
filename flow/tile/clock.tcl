# one tree from the clock pin, wires priced on M5 and strong LVT buffers, to keep
# insertion near 200 ps and the skew well inside its 60 ps
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -max_skew $clock_max_skew
