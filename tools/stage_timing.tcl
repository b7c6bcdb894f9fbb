# The layout tool's own timing setting, sourced by every layout stage after
# its libraries. By default the tool times the inputs of a gate that carry
# one signal as switching together, which sign-off's timing tool does not do;
# repair then kept less hold in hand than sign-off reads (runs r20 and r22).
set_joint_inputs 0
