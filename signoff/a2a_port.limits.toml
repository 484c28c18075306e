# Limits of the port partition a2a_port, placed eight times in echinus_a2a,
# from the Echinus-A2A requirements: ASAP7, core_clk at 1.125 GHz (SS, 0.63 V,
# 100 C), the PHY lane budgets, routing M1 to M6, and the partition's share of
# the static IR-drop limit. The core-side port budgets are the team's and are
# set in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the partition estimate of about 22,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% limit per rail; the top grid holds 2%

[routing]
top_layer = "M6"               # the partition routes M1 to M6
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.888           # a crossing's bound: one core_clk or rx_lclk period

# Functional mode: core_clk, rx0_lclk, rx1_lclk (1.125 GHz +100 ppm at most
# gives 0.8888 ns) and the forwarded tx0_fclk, tx1_fclk.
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
name = "rx*_data*"
modes = ["func"]
input_ns = [0.060, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx*_valid"
modes = ["func"]
input_ns = [0.060, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# TX lanes: data and valid against tx_fclk at the pin.
[[timing.port]]
name = "tx*_data*"
modes = ["func"]
output_ns = [-0.050, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx*_valid"
modes = ["func"]
output_ns = [-0.050, 0.580]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput: each port moves 64 bits per cycle in each direction. The TX
# framer idles one cycle in 2,048 so that a peer up to 100 ppm faster cannot
# fill a lane FIFO, which gives 63.97.
[[goal]]
figure = "bench_link_bits_per_cycle"
min = 63.95
