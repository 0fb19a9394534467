lappend route_options -droute_time_limit 3600
set_opt_config -close_reachable 1
