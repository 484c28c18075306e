# echinus_a2a flow settings

export PLATFORM = asap7
export DESIGN_NAME = echinus_a2a
export DESIGN_NICKNAME = echinus_a2a
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/common
export LEVEL_SCRIPTS = $(PROJECT_ROOT)/flow/echinus_a2a

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/common/,clock_gate.sv clock_mux.sv reset_sync.sv sync_cell.sv) \
                       $(addprefix $(PROJECT_ROOT)/rtl/mem/,sram_1r1w_128x64.sv sram_sp_256x128.sv) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(LEVEL_SCRIPTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# Hardened partition and SRAM views
# The routed partition's views serve placement and the tree; synthesis needs only its ports.
export PORT_VIEWS ?= $(PROJECT_ROOT)/build/flow/a2a_port/views_final
export SRAM_NAMES = fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(PORT_VIEWS)/a2a_port.lef $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(PORT_VIEWS)/a2a_port_WC.lib $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Timing corners for repair; the SRAMs have a typical view only
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_VIEWS)/a2a_port_WC.lib $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_VIEWS)/a2a_port_BC.lib $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The clock muxes select the clock ahead of the tree, where the stock metrics' timing reports do not end
export SKIP_REPORT_METRICS = 1

# Floorplan: eight partitions in a row on a pitch of whole M5 tracks and sites, the top's logic and SRAMs below.
# The die has 1 um to spare in width because place_macro snaps each partition to its own grid.
export PORT_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(PORT_VIEWS)/a2a_port.lef 2>/dev/null)
export PORT_CHANNEL = 10
export PORT_PITCH := $(shell echo $(PORT_SIZE) | awk '{printf "%.3f", 0.432 * int(($$1 + $(PORT_CHANNEL)) / 0.432 + 0.999)}')
# The weight banks (84 um) on the south edge, a 40 um corridor above them for the traffic along the
# row, and the channel under the partitions set the height below the row. With 100 um, the row's
# traffic had 6 um beside the banks and the global route overflowed there (runs/top-route-2.rst).
export TOP_LOGIC_HEIGHT = 136
export DIE_WIDTH := $(shell echo $(PORT_SIZE) $(PORT_PITCH) | awk '{printf "%.3f", 7 * $$3 + $$1 + 2 * 1.08 + 1}')
export DIE_HEIGHT := $(shell echo $(PORT_SIZE) | awk '{printf "%.3f", 2.16 * int(($$2 + $(TOP_LOGIC_HEIGHT) + 2 * 1.08) / 2.16 + 0.999)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_WIDTH) | awk '{print $$1 - 1.08}') $(shell echo $(DIE_HEIGHT) | awk '{print $$1 - 1.08}')
export FOOTPRINT_TCL = $(LEVEL_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.15
# Lane nets stay bare wires from pin to partition pin, so port buffering skips them
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_SCRIPTS)/lane_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Repeat the static test nets before the resizer, which leaves them alone
export PRE_RESIZE_TCL = $(LEVEL_SCRIPTS)/static_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_SCRIPTS)/post_detail_place.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 4

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_SCRIPTS)/pre_global_route.tcl
# Hold in the repair after the global route (pre_global_route.tcl): delay cells at each endpoint below 15 ps on
# global-route parasitics, as far as the pin's setup slack allows with 10 ps to spare, in place of the stock
# hold repair there; the ECO stage takes what extraction shows
export TOP_HOLD_PREFIX_MARGIN = 15
export TOP_HOLD_PREFIX_SETUP_MARGIN = 10
# The global router's extra iterations cycled for 1.5 hours between 14 and 223 congested cells at the
# die's centre without ending, so the route ends after ten and the detailed router takes the rest.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Layer assignment weighs each layer's resistance, which with the channel band of pre_global_route.tcl
# takes the clock trunk up to M6 (see there)
export ENABLE_RESISTANCE_AWARE = 1
# In top-route-3 the detailed router's violations fell from 44,704 to 21 by its 19th iteration and then
# stood; each later iteration took about 5 minutes, so the route ends after 30 and what remains is
# reported as DRC misses rather than left to the default 64.
export DETAILED_ROUTE_END_ITERATION = 30

# Clock tree
# A placed trunk carries the clock from the mux to a tap under each partition (clock_trunk.tcl), and the
# tree builder builds only below the taps' column nets and the clock gates. The SRAMs' clock pins are
# hung on the register tree after it is built, and each column is then padded to its partition's
# insertion (clock_balance.tcl). Timing is repaired only on the built tree, with the constraints read
# again against it.
export PRE_CTS_TCL = $(LEVEL_SCRIPTS)/pre_cts.tcl
export TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export TRUNK_STEP = 150
export TRUNK_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export TRUNK_GATE_STAGES = 1
export TRUNK_FLOP_STAGES = 2
export TRUNK_PAD_STEP = 24
export TRUNK_WINDOW = 25
export CTS_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 30 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 15 ps past zero, in ps like the constraints: top-signoff-2 read hold misses of up
# to 28.5 ps at FF on extracted parasitics at 1,646 endpoints that the repair after global routing
# had left at -2.9 ps or better on estimated ones
export HOLD_SLACK_MARGIN = 15
export POST_CTS_TCL = $(LEVEL_SCRIPTS)/post_cts.tcl
export REPAIR_SDC_FILE = $(LEVEL_SCRIPTS)/flow.sdc

# Finishing: the fake SRAMs have no layout, and the partitions' GDS is merged in
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(LEVEL_SCRIPTS)/final_report.tcl
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/a2a_port/results/asap7/a2a_port/base/6_final.gds
