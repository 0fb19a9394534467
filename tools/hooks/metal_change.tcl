# A metal-only change adds no cell, so antennas are cured with metal bridges alone. A route that does not close
# stops after 30 minutes with its markers left.
lappend route_options -bridge_antennas -droute_time_limit 1800
