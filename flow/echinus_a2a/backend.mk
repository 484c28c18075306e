# echinus_a2a back end: clock tree, routing and finishing

.PHONY: top-cts top-route top-eco top-final top-extract

top_cts_scripts := $(addprefix flow/echinus_a2a/,pre_cts.tcl clock_trunk.tcl post_cts.tcl clock_balance.tcl) flow/common/cts_repair.tcl

# Clock tree: the placed trunk, the tree below its column nets, the columns padded to the partitions'
# insertion, a buffer for each SRAM beside the nearest register leaf's driver, and the timing repair in
# the post-tree hook
$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(call content,top_cts_scripts,$(top_cts_scripts)) $(port_views_final)/a2a_port.lef
	$(call orfs,echinus_a2a) do-cts

# Global and detailed routing with fill cells. The detailed router's result depends on its thread
# count, so the route and the ECO stage run on fourteen threads whatever FLOW_THREADS is.
TOP_ROUTE_THREADS := 14
$(top_results)/5_3_fillcell.odb: $(top_results)/4_cts.odb $(call content,top_route_scripts,flow/echinus_a2a/pre_global_route.tcl)
	$(call orfs,echinus_a2a) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

# Timing ECO on the routed top with extracted parasitics, in the flow's constraints (functional, with
# the scan enable free so that shift paths get hold repair): slew inside 20 ps of its limit, setup, and
# hold to 3 ps past zero at both corners, with the partitions' views and the SRAMs' models, routing only
# what the round changed. The parasitics come from a session of their own before it.
top_eco_work := $(FLOW_BUILD)/echinus_a2a/eco
top_sram_libs := $(foreach name,fakeram_256x128 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
top_eco_scripts := flow/common/eco_timing.tcl flow/common/extract_corners.tcl flow/common/connect_supplies.tcl \
	flow/echinus_a2a/eco_route.tcl flow/echinus_a2a/pre_global_route.tcl flow/echinus_a2a/flow.sdc sdc/echinus_a2a.func.sdc
$(top_results)/5_route.odb: $(top_results)/5_3_fillcell.odb $(call content,top_eco_scripts,$(top_eco_scripts)) $(port_views_final)/a2a_port.lef
	rm -rf $(top_eco_work)
	mkdir -p $(top_eco_work)
	FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=echinus_a2a VIEW_DIR=$(top_eco_work)/5_3_fillcell VIEW_DB=$< \
		openroad -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/common/extract_corners.tcl
	FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) ECO_SDC=flow/echinus_a2a/flow.sdc ECO_DB=$< ECO_OUT=$@ ECO_ROUTE=1 \
		ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=3 ECO_SPEF=$(top_eco_work)/5_3_fillcell/echinus_a2a_WC.spef \
		ECO_RECORD=$(top_eco_work)/before_eco.txt ECO_WORK=$(top_eco_work) ECO_ROUTE_TCL=flow/echinus_a2a/eco_route.tcl ECO_EDIT_TCL= \
		ECO_LIBS_WC="$(port_views_final)/a2a_port_WC.lib $(top_sram_libs)" ECO_LIBS_BC="$(port_views_final)/a2a_port_BC.lib $(top_sram_libs)" \
		DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
		FILL_CELLS='$(foreach flavour,L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavour)))' \
		openroad -no_splash -threads $(TOP_ROUTE_THREADS) -log $(top_eco_work)/5_route.log -exit flow/common/eco_timing.tcl

# Final report, extraction and GDS with the partitions' layouts merged in
$(top_results)/6_final.gds: $(top_results)/5_route.odb $(port_results)/6_final.gds $(call content,top_final_scripts,flow/echinus_a2a/final_report.tcl)
	$(call orfs,echinus_a2a) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Parasitics of the final top for flat timing and the lane table
top_final_parasitics := $(FLOW_BUILD)/echinus_a2a/final_parasitics
$(top_final_parasitics)/echinus_a2a_WC.spef: $(top_results)/6_final.gds $(call content,top_extract_scripts,flow/common/extract_corners.tcl)
	FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=echinus_a2a VIEW_DIR=$(top_final_parasitics) VIEW_DB=$(top_results)/6_final.odb \
		openroad -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/common/extract_corners.tcl

top-cts: $(top_results)/4_cts.odb
top-route: $(top_results)/5_3_fillcell.odb
top-eco: $(top_results)/5_route.odb
top-final: $(top_results)/6_final.gds
top-extract: $(top_final_parasitics)/echinus_a2a_WC.spef
