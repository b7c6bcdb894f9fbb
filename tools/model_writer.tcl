# Settings of the layout tool's own for the hand-off model writer, sourced by
# flow/handoff.tcl ahead of write_timing_model.
#
# By default the layout tool times the inputs of a gate that carry one signal
# as switching together, which makes such a gate faster on early paths
# ("Inputs that switch together" in report_dcalc). The timing tool of the
# sign-off command and of the model check times them one by one. On the r19
# layout that credit was 8.4 ps on the m_axis_tready hold path through
# AO332x1 _051720_ at SS, and the model's hold arc for that port came out
# 8.1 ps more pessimistic than the flat timing. The model is written without
# the credit, as sign-off times the block.
set_joint_inputs 0
