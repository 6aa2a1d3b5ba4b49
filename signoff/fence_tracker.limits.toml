kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["desc_*", "fc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["go_*", "snp_*", "iw_*", "sr_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_write_rate_pct"
min = 99.0

[[goal]]
figure = "bench_go_rate_pct"
min = 99.0

[[goal]]
figure = "bench_write_latency_cycles"
max = 7

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 86390
