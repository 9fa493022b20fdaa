# Layout tool commands for the hand-off scripts

# Time the inputs of a gate one at a time
# The layout tool times inputs of one gate that carry the same signal as switching together,
# which sign-off's timer does not. Left on, it put 6.2 ps on the hold of grid_tready in the
# model of the layout of commit 8323c05.
proc time_inputs_apart {} {
    set_joint_inputs 0
}
