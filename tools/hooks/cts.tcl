# bound the skew, so the port registers stay near the mean arrival
lappend tree_options -max_skew 40 -max_slew 60
set_opt_config -close_reachable 1
