# echinus_a2a sign-off configuration
include = ["signoff/echinus_a2a.limits.toml", "signoff/echinus_a2a.power.toml"]
design = "design.json"
# The constraint audit of the whole top ran past its time-out at a patience of 3 (180 minutes) with one step left
patience = 5

# The flow's build folder, which a trial build elsewhere can name with -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/echinus_a2a/results/asap7/echinus_a2a/base/1_2_yosys.v"
odb = "$flow_build/echinus_a2a/results/asap7/echinus_a2a/base/6_final.odb"
gds = "$flow_build/echinus_a2a/results/asap7/echinus_a2a/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/echinus_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/echinus_a2a.shift.sdc"]

# The reset comes from a register of the chip's reset tree beside the pin (the team's budget)
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports serve only the shift mode, so in func they carry the team's budget for a register beside the pin
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clocks and test inputs carry no budget, only their driver and load
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "p*_rx*_lclk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "p*_tx*_fclk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan shift: the tester's 2 ns at 100 MHz on every other port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The hardened port partition, placed eight times
[[macro]]
name = "a2a_port"
lef = "build/flow/a2a_port/views/a2a_port.lef"
gds = "build/flow/a2a_port/results/asap7/a2a_port/base/6_final.gds"
lib = { slow = "build/flow/a2a_port/views/a2a_port_WC.lib", typical = "build/flow/a2a_port/views/a2a_port_TC.lib", fast = "build/flow/a2a_port/views/a2a_port_BC.lib" }
report = "build/signoff/a2a_port/report.json"

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/models/fakeregfile_128x64.sv"]

# Scan adds the top's own chains 4 to 7 and the scan enable of every flop
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches chains 4 to 7 through the top's flops after global placement"
