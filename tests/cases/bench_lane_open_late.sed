s/^  assign access_open     = run_q \&\& !reset_frame_q;/  assign access_open     = run_q \&\& !(reset_frame_q \&\& !step_gate \&\& !step_frame);/
s/^  assign in_reset        = reset_frame_q;/  assign in_reset        = reset_frame_q \&\& !step_gate \&\& !step_frame;/
s/^  assign state           = reset_frame_q ? StateReset/  assign state           = (reset_frame_q \&\& !step_gate \&\& !step_frame) ? StateReset/
