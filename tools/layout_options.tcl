# laypnr options of the layout flow

# Bound the tree builder's skew
# laypnr's clock_tree_synthesis spends skew on timing unless -max_skew bounds it.
set tree_options [list -max_skew $clock_max_skew]

# Time limit and stop file of the detailed route
set route_options [list -droute_time_limit $detail_route_time_limit \
  -droute_stop_file $flow_dir/detail_route/stop]

# Setup repair on the routes
# Without -few_cells, laypnr's repair_timing resizes every cell for slack and
# area together once the routes are in; on the gated-macro layout it moved
# 27,287 cells to lower Vt for 24 failing endpoints.
set route_setup_options [list -few_cells]
