# Sign-off's timer takes each input of a gate alone. laypnr by default times inputs that carry one signal as
# switching together, which read the detector's setup 2 ps worse than sign-off (31.8 against 33.8 ps, run 9).
set_joint_inputs 0
