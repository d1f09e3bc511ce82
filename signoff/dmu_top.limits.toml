kind = "block"
kit = "asap7"
cells = 38000                  # ceiling: twice the planned 19,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail; each tile takes 0.5

[routing]
top_layer = "M7"               # the top routes on M1 to M7; M8 and M9 carry power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = ["pc*"]                 # processor-cluster request ports
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["sw*"]                 # slot-write ports
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["lrx*", "ltx*"]        # board-link receive and transmit ports
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["trace_in*", "trace_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ahb_h*"]              # AHB-Lite slave
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload and unloaded local read latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_req_per_kcycle"
min = 5400

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

# outline at RTL freeze: 592.06 x 294.84 um (about 2:1), eight tiles of the frozen outline with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 174600
