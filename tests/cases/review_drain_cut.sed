s/assign busy = run | hold_valid | stage1_held | stage2_valid | stage3_valid |/assign busy = run |/
s/out_valid | residual_valid | updating | (queue_put != queue_take) |/out_valid | (queue_put != queue_take) |/
