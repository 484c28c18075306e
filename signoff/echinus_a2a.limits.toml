# Limits of the top level echinus_a2a, from the Echinus-A2A requirements:
# ASAP7, core_clk at 1.125 GHz (SS, 0.63 V, 100 C), PHY lane budgets at the
# top's ports, local AXI4-Stream budgets, routing to M7 with M8 and M9 for
# power, and the top's share of the static IR-drop limit.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the estimate of about 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% limit; the partition holds 1%

[routing]
top_layer = "M7"               # signals route to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0 }   # SRAM power for IR analysis, at full rate

[timing]
max_delay_ns = 0.888           # a crossing's bound: one core_clk or lane clock period

# Functional mode: core_clk, the sixteen lane clocks p<N>_rx<L>_lclk
# (1.125 GHz +100 ppm at most gives 0.8888 ns) and the forwarded p<N>_tx<L>_fclk.
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Scan shift mode: every flop on scan_clk at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# RX lanes: data and valid against the lane's forwarded clock at the pin.
[[timing.port]]
name = "p*_rx*_data*"
modes = ["func"]
input_ns = [0.060, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "p*_rx*_valid"
modes = ["func"]
input_ns = [0.060, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# TX lanes: data and valid against tx_fclk at the pin.
[[timing.port]]
name = "p*_tx*_data*"
modes = ["func"]
output_ns = [-0.050, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "p*_tx*_valid"
modes = ["func"]
output_ns = [-0.050, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Local AXI4-Stream: 400 ps for the adjacent neighbours, from the mean clock arrival.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput: one array-wide dot product per core cycle.
[[goal]]
figure = "bench_dot_per_cycle"
min = 1.0
