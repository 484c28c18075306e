# a2a_port sign-off configuration
include = "signoff/a2a_port.limits.toml"
design = "designs/a2a_port.json"

# The flow's build folder, which a trial build elsewhere can name with -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/a2a_port/results/asap7/a2a_port/base/1_2_yosys.v"
odb = "$flow_build/a2a_port/results/asap7/a2a_port/base/6_final.odb"
gds = "$flow_build/a2a_port/results/asap7/a2a_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/a2a_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/a2a_port.shift.sdc"]

# Core-side ports: the team's budget, with registers at both ends of every path
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.030, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.030, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.030, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.030, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.030, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clocks and test inputs carry no budget, only their driver and load
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx*_lclk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx*_fclk"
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

# Lane data into core_clk through the lane FIFOs
# The top bit of a five-bit Gray count equals the top bit of its binary count, so synthesis keeps one
# register (write_pointer[4], read_pointer[4]) for both. Each sync_cell takes the synchronous clear
# of its own domain, the lane's acknowledge register on core_clk for the write pointer and the lane
# domain's reset from reset_sync for the read pointer.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane_fifo*.u_lane_fifo.write_gray*", "g_lane_fifo*.u_lane_fifo.write_pointer[4]"]
to = ["g_lane_fifo*.u_lane_fifo.u_write_sync.stage1*"]
gated_by = ["g_lane_reset*.u_lane_reset.acknowledged"]
modes = ["func"]
reason = "the lane FIFO's Gray write pointer enters core_clk through the two-flop sync_cell u_write_sync, which the lane's acknowledge register clears while the lane is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane_fifo*.u_lane_fifo.read_gray*", "g_lane_fifo*.u_lane_fifo.read_pointer[4]"]
to = ["g_lane_fifo*.u_lane_fifo.u_read_sync.stage1*"]
gated_by = ["g_lane_reset*.u_lane_reset.u_lane_reset_sync.rst_n"]
modes = ["func"]
reason = "the lane FIFO's Gray read pointer enters the lane clock through the two-flop sync_cell u_read_sync, which the lane domain's own reset from reset_sync clears"

[[crossing]]
scheme = "qualified"
from = ["g_lane_fifo*.u_lane_fifo.entry*"]
modes = ["func"]
reason = "a FIFO word is read only after its Gray write pointer has passed the synchronizer"

# Lane resets and their acknowledges
[[crossing]]
scheme = "reset"
from = ["g_lane_reset*.u_lane_reset.request_n*"]
modes = ["func"]
reason = "each lane domain's reset is released on its own clock by reset_sync"

# Synthesis names the last stage of reset_sync after its output, rst_n.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane_reset*.u_lane_reset.u_lane_reset_sync.rst_n"]
to = ["g_lane_reset*.u_lane_reset.u_state_sync.stage1"]
gated_by = ["core_rst_n"]
modes = ["func"]
reason = "the lane domain's reset state returns to core_clk through the two-flop sync_cell u_state_sync, which the port's registered core reset clears"

# Scan adds chains, the scan enable of every flop and the lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"

# PCTRL defines only bits 4 and 1:0 of a register write
[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "port_regs reads only the lane reset bits (1:0) and the retrain bit (4) of a PCTRL write, and the interface leaves the other bits undefined"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a lane clock tree to the core_clk tree"

# RX capture flops hang on their own buffer at the lane clock root, about 50 ps ahead of the lane's
# FIFO flops, so that the lane clock reaches them within 105 ps of the pin.
[[timing.offset]]
name = ["u_rx0_capture/*", "u_rx1_capture/*"]
reason = "capture flops are clocked ahead of the lane's other registers to meet the lane clock insertion at the pin"
