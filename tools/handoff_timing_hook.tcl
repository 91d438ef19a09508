# the sign-off's timer takes the inputs of a gate one at a time
# With the default, which times inputs on one signal as switching together, hold on some port paths read up
# to 40 ps worse than at sign-off, and the timing models took that on.
set_joint_inputs 0
