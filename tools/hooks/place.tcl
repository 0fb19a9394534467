# repair every end that can still meet, not only the worst one, so the placed slack reads as a whole
set_opt_config -close_reachable 1
