# Pyrrhotite-FSE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 80,000 synthesized cells
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
# Longest crossing bound: one tcp_clk period
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tcp_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Ingress from the offload engine
[[timing.port]]
name = ["tcp_valid", "tcp_ready", "tcp_data", "tcp_session", "tcp_first", "tcp_last", "tcp_bytes"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Records to the risk gate
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Descriptors to the transmit path
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Macro power for IR
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

# Throughput: one beat per core cycle
[[goal]]
figure = "bench_beat_rate_pct"
min = 100.0
