lappend route_options -droute_time_limit 3600
set_opt_config -close_reachable 1
# The repairs time each input of a gate alone, as sign-off and the final timing do. With inputs that carry one
# signal timed as switching together, the repair read the sample inputs' setup 15 ps worse (run 13).
set_joint_inputs 0
# Hold repair adds cells only where the margin is missed. By default it also pads ends that meet the margin
# narrowly, for coupling that sign-off does not time: 627 buffers in the second round of run 13, whose ends all
# met hold by 14 ps.
set hold_options {-hold_missed_only}
