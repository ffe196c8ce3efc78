# laypnr options of the layout flow

# Bound the tree builder's skew
# laypnr's clock_tree_synthesis spends skew on timing unless -max_skew bounds it.
set tree_options [list -max_skew $clock_max_skew]

# Time limit and stop file of the detailed route
set route_options [list -droute_time_limit $detail_route_time_limit \
  -droute_stop_file $flow_dir/detail_route/stop]
