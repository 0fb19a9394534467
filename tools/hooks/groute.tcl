set_opt_config -close_reachable 1
