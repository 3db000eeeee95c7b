# Timing model settings

# Time the inputs of a gate one at a time, as sign-off and the top level's timer do. Otherwise
# laypnr's timer switches the inputs that share a net together, which made the models' hold at the scheduler
# inputs up to 10.7 ps longer than flat timing at SS.
set_joint_inputs 0
