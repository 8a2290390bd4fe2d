# PIMC uplink PIM canceller: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                   # static, per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power from the top

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }   # estimates

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904224                # 1105.92 MHz, 9 x 122.88 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.069010                # 245.76 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# Clocks: scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets: functional mode
[[timing.port]]
name = "s_rx_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_tx_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_fft_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]              # held static in functional mode
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Port budgets: scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Drivers and loads of every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_sample_interval_cycles"   # one sample per branch every nine cycles
max = 9.0

[[goal]]
figure = "bench_latency_cycles"           # receive accept to residual valid
max = 21.0

[[goal]]
figure = "bench_freeze_latency_cycles"    # crossing residual to adaptation frozen
max = 8.0

# Outline of release 2.0: at most 85% of the 49,018 um2 bounding box of
# releases 1.0 to 1.3, for the same function
[[goal]]
figure = "die_area_um2"
max = 41665.0

# Workload power of release 2.1: at most 65.0 mW against release 2.0's
# 70.26 mW, in the same outline, on the same locked workload
[[goal]]
figure = "power_mw"
max = 65.0
