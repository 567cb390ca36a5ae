# sign-off times the inputs of a gate that share a net one by one, and so will the level above;
# the router's own timer takes them as switching together, which made port arcs slower than the block
set_joint_inputs 0
