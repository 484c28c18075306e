# a2a_port back end: clock tree, routing, finishing and hand-off views

.PHONY: port-cts port-route port-final port-views-cts port-views-final port-lane-table

port_cts_scripts := $(addprefix flow/a2a_port/,clock_roots.tcl clock_taps.tcl clock_skew.tcl post_cts.tcl flow_shift.sdc) \
	$(addprefix flow/common/,cts_repair.tcl shift_hold.tcl) sdc/a2a_port.shift.sdc

# Clock tree, with the taps and the functional repair in its post-tree hook, then the shift mode's
# hold repair on the same database
$(port_results)/4_cts.odb: $(port_results)/3_place.odb $(port_cts_scripts)
	$(call orfs,a2a_port) do-cts
	FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) SHIFT_DB=$(port_results)/4_1_cts.odb SHIFT_SDC=flow/a2a_port/flow_shift.sdc SHIFT_OUT=$@ \
		DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/shift_hold.tcl

# Timing ECO on the routed database, for a mode's last misses with extracted parasitics
# (1) constraints, (2) 1 to buffer bare ports and repair slew and setup as well as hold, (3) 1 to route
port_eco = FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) CORNERS="WC BC" \
	ECO_DB=$(port_results)/5_route.odb ECO_OUT=$(port_results)/5_route.odb ECO_SDC=$(1) ECO_SETUP=$(2) ECO_ROUTE=$(3) \
	ECO_HOLD_MARGIN=2 ECO_WORK=$(FLOW_BUILD)/a2a_port/eco DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L' \
	openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/eco_timing.tcl

# Global and detailed routing with fill cells, then single V1 cuts in the grid's via stacks
$(port_results)/5_route.odb: $(port_results)/4_cts.odb $(addprefix flow/common/,pdn_single_v1.tcl edit_db.tcl)
	$(call orfs,a2a_port) do-route
	EDIT_DB=$(port_results)/5_route.odb EDIT_TCL=flow/common/pdn_single_v1.tcl \
		openroad -no_splash -exit flow/common/edit_db.tcl

# ECO rounds of both modes on the routed database, with one routing pass at the end; run by hand
# before port-final, because its incremental detailed routing does not yet finish
.PHONY: port-eco
port-eco: $(port_results)/5_route.odb
	cp $(port_results)/5_route.odb $(port_results)/5_4_route_before_eco.odb
	rm -f $(FLOW_BUILD)/a2a_port/eco/cells_before_eco.txt
	$(call port_eco,flow/a2a_port/flow.sdc,1,0)
	$(call port_eco,flow/a2a_port/flow_shift.sdc,0,1)

# Final report, extraction and GDS
$(port_results)/6_final.gds: $(port_results)/5_route.odb
	$(call orfs,a2a_port) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

port-cts: $(port_results)/4_cts.odb
port-route: $(port_results)/5_route.odb
port-final: $(port_results)/6_final.gds

# Views for the top, each corner in a session of its own
# The early views come from the clock tree with estimated parasitics, the final ones from the
# routed block with the parasitics that signoff extracts for that corner.
port_views_cts := $(FLOW_BUILD)/a2a_port/views_cts
port_views_final := $(FLOW_BUILD)/a2a_port/views_final

$(port_views_cts)/a2a_port.lef: $(port_results)/4_cts.odb flow/common/write_views.tcl
	for corner in WC TC BC; do \
		FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views_cts) \
		VIEW_DB=$< VIEW_SDC=sdc/a2a_port.func.sdc VIEW_SPEF= \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/write_views.tcl || exit 1; \
	done

port-views-cts: $(port_views_cts)/a2a_port.lef

# Final views: abstract, Liberty and parasitics for each corner, with the netlist, GDS and constraints
port_view_corners := WC TC BC
port_final_views := $(port_views_final)/a2a_port.lef $(foreach corner,$(port_view_corners),$(port_views_final)/a2a_port_$(corner).lib $(port_views_final)/a2a_port_$(corner).spef)

$(port_final_views) &: $(port_results)/6_final.gds flow/common/write_views.tcl flow/common/extract_corners.tcl
	FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views_final) VIEW_DB=$(port_results)/6_final.odb \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/extract_corners.tcl
	for corner in $(port_view_corners); do \
		FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views_final) \
		VIEW_DB=$(port_results)/6_final.odb VIEW_SDC=sdc/a2a_port.func.sdc VIEW_SPEF=$(port_views_final)/a2a_port_$$corner.spef \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/write_views.tcl || exit 1; \
	done
	cp $(port_results)/6_final.gds $(port_views_final)/a2a_port.gds
	cp $(port_results)/6_final.v $(port_views_final)/a2a_port.v
	cp sdc/a2a_port.func.sdc sdc/a2a_port.shift.sdc $(port_views_final)/

port-views-final: $(port_final_views)

# Lane table of the routed partition at SS and FF
port-lane-table: $(port_final_views)
	$(PYTHON) scripts/lane_table.py --odb $(port_results)/6_final.odb \
		--spef-ss $(port_views_final)/a2a_port_WC.spef --spef-ff $(port_views_final)/a2a_port_BC.spef \
		--level partition --out $(FLOW_BUILD)/a2a_port/lane_table.txt --log $(FLOW_BUILD)/a2a_port/lane_table --threads $(FLOW_THREADS)
