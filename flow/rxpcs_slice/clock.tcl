# Slice clock tree settings

# Tree cells in SLVT, which cut the line tree's latest arrival at the slow corner from 349 ps in RVT
# to 259 ps
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster_size 32
set clock_cluster_diameter 30

# Budgets in ps at the slow corner: 270 from the slice pin to any flop, 80 of skew within the slice
set clock_insertion_budget 270
set clock_skew_budget 80

proc flow_build_clock_trees {} {
  global clock_buffers clock_root_buffer clock_cluster_size clock_cluster_diameter
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}

proc flow_check_clock_trees {} {
  flow_check_clock_budget $::clock_insertion_budget $::clock_skew_budget
}
