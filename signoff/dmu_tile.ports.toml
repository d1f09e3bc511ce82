# Every tile port is launched or captured by a register in the top's hub. The top keeps 500 ps of each
# 909 ps cycle for its wire to the farthest tile, so the tile has the other 382 ps after uncertainty.

[[timing.port]]
name = ["lane_valid*", "lane_data*", "wm_step*", "wm_valid"]   # lanes and watermark from the hub
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rsp_credit"]                                          # reply credits from the reply crossbar
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rsp_valid", "rsp_data*", "lane_credit*", "tile_up"]   # replies and lane credits to the hub
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["held_step*", "held_valid"]                            # least held step to the hub
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["core_rst_n"]                                          # reset from the top's register stage
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
