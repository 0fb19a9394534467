# a route that does not close stops after 100 minutes with its markers left
lappend route_options -droute_time_limit 6000
