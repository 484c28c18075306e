# a2a_port back end: clock tree, routing, finishing and hand-off views

.PHONY: port-cts port-route port-eco port-final port-views-cts port-views-final port-lane-table

port_cts_scripts := $(addprefix flow/a2a_port/,clock_roots.tcl clock_taps.tcl clock_skew.tcl post_cts.tcl flow_shift.sdc) \
	$(addprefix flow/common/,cts_repair.tcl shift_hold.tcl) sdc/a2a_port.shift.sdc

# Clock tree, with the taps and the functional repair in its post-tree hook, then the shift mode's
# hold repair on the same database
$(port_results)/4_cts.odb: $(port_results)/3_place.odb $(call content,port_cts_scripts,$(port_cts_scripts))
	$(call orfs,a2a_port) do-cts
	FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) SHIFT_DB=$(port_results)/4_1_cts.odb SHIFT_SDC=flow/a2a_port/flow_shift.sdc SHIFT_OUT=$@ \
		SHIFT_HOLD_MARGIN=2 SHIFT_ENABLE_MARGIN=10 DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/shift_hold.tcl

# Global and detailed routing with fill cells. The detailed router's result depends on its thread
# count, so the route runs on twelve threads whatever FLOW_THREADS is. Between the route and the fill,
# eco_drc.tcl takes the double-spacing rule off the clock nets whose rule spacing to a rail the router
# could not meet, and fails on any other violation.
PORT_ROUTE_THREADS := 12
$(port_results)/5_3_fillcell.odb: $(port_results)/4_cts.odb $(call content,port_route_scripts,flow/a2a_port/pre_global_route.tcl flow/common/eco_drc.tcl)
	$(call orfs,a2a_port) NUM_CORES=$(PORT_ROUTE_THREADS) do-5_1_grt do-5_2_route
	DRC_DB=$(port_results)/5_2_route.odb DRC_REPORT=$(FLOW_BUILD)/a2a_port/reports/asap7/a2a_port/base/5_route_drc.rpt \
		openroad -no_splash -exit flow/common/eco_drc.tcl
	$(call orfs,a2a_port) NUM_CORES=$(PORT_ROUTE_THREADS) do-5_3_fillcell do-5_route.sdc

# Timing ECO on the routed block with extracted parasitics: the level's edits and a hold round in scan
# shift, then a round in the functional mode for slew, setup and hold, which routes what both rounds
# changed. Each round reads parasitics extracted in a session before it. Single V1 cuts then go into
# the grid's via stacks, and the signal nets' uses of the grid's via become the technology's. Hold is
# repaired to 3 ps: the routed block before the ECO missed hold at 109 endpoints in shift, by 15.6 ps
# at worst at FF, and at 25 in func, and the port skew of the 64 registers behind the RX buffer's
# output clock gate (76.5 ps at SS) that eco_edits.tcl mends.
# eco_edits_func.tcl and eco_finish.tcl name cells of port-eco-2's layout (commit a929047) and are not
# run on later layouts.
port_eco_work := $(FLOW_BUILD)/a2a_port/eco
port_eco_scripts := flow/a2a_port/eco_edits.tcl flow/a2a_port/eco_signal_vias.tcl flow/common/eco_vias.tcl flow/common/eco_timing.tcl flow/common/extract_corners.tcl flow/common/pdn_single_v1.tcl \
	flow/common/edit_db.tcl flow/a2a_port/pre_global_route.tcl flow/a2a_port/flow.sdc flow/a2a_port/flow_shift.sdc

# Each round routes on the route's threads.
# (1) constraints, (2) input database, (3) output database, (4) 1 to route, (5) slew margin,
# (6) the level's edits ahead of the repairs, (7) setup margin, (8) hold margin, (9) the record of cells
# and nets that the round compares against, so that it routes what changed since that record was written
define port_eco_round
	FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=a2a_port VIEW_DIR=$(port_eco_work)/$(notdir $(basename $(2))) VIEW_DB=$(2) \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/extract_corners.tcl
	FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) ECO_SDC=$(1) ECO_DB=$(2) ECO_OUT=$(3) ECO_ROUTE=$(4) ECO_SLEW_MARGIN=$(5) \
		ECO_SPEF=$(port_eco_work)/$(notdir $(basename $(2)))/a2a_port_WC.spef ECO_RECORD=$(port_eco_work)/$(9) \
		ECO_SETUP_MARGIN=$(7) ECO_HOLD_MARGIN=$(8) ECO_WORK=$(port_eco_work) ECO_ROUTE_TCL=flow/a2a_port/pre_global_route.tcl ECO_EDIT_TCL=$(6) \
		DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
		FILL_CELLS='$(foreach flavour,L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavour)))' \
		openroad -no_splash -threads $(PORT_ROUTE_THREADS) -log $(port_eco_work)/$(notdir $(basename $(3))).log -exit flow/common/eco_timing.tcl
endef

# Single V1 cuts in the grid's via stacks, and the technology's via for the signal nets' uses of the grid's
define port_eco_finish
	EDIT_DB=$(1) EDIT_TCL=flow/common/pdn_single_v1.tcl \
		openroad -no_splash -exit flow/common/edit_db.tcl
	PROJECT_ROOT=$(CURDIR) EDIT_DB=$(1) EDIT_TCL=flow/a2a_port/eco_signal_vias.tcl \
		openroad -no_splash -exit flow/common/edit_db.tcl
endef

$(port_eco_work)/5_5_eco_func.odb: $(port_results)/5_3_fillcell.odb $(call content,port_eco_scripts,$(port_eco_scripts))
	rm -rf $(port_eco_work)
	mkdir -p $(port_eco_work)
	$(call port_eco_round,flow/a2a_port/flow_shift.sdc,$<,$(port_eco_work)/5_4_eco_shift.odb,0,,flow/a2a_port/eco_edits.tcl,0,3,before_eco.txt)
	$(call port_eco_round,flow/a2a_port/flow.sdc,$(port_eco_work)/5_4_eco_shift.odb,$@,1,20,,0,3,before_eco.txt)
	$(call port_eco_finish,$@)

# A third round on the routed result of the first two: eco_edits_gate.tcl's swaps and edits, and hold
# in the functional mode to 1 ps, with no slew or setup repair, routing only what this round changed
$(port_results)/5_route.odb: $(port_eco_work)/5_5_eco_func.odb $(call content,port_eco_gate_scripts,flow/a2a_port/eco_edits_gate.tcl)
	rm -f $(port_eco_work)/before_gate.txt
	$(call port_eco_round,flow/a2a_port/flow.sdc,$<,$@,1,,flow/a2a_port/eco_edits_gate.tcl,0,1,before_gate.txt)
	$(call port_eco_finish,$@)

# Final report, extraction and GDS
$(port_results)/6_final.gds: $(port_results)/5_route.odb
	$(call orfs,a2a_port) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

port-cts: $(port_results)/4_cts.odb
port-route: $(port_results)/5_3_fillcell.odb
port-eco: $(port_results)/5_route.odb
port-final: $(port_results)/6_final.gds

# Views for the top, each corner in a session of its own
# The early views come from the clock tree with estimated parasitics, the final ones from the
# routed block with the parasitics that signoff extracts for that corner.
port_views_cts := $(FLOW_BUILD)/a2a_port/views_cts
port_views_final := $(FLOW_BUILD)/a2a_port/views_final

$(port_views_cts)/a2a_port.lef: $(port_results)/4_cts.odb $(call content,view_scripts,flow/common/write_views.tcl flow/common/fix_clock_arcs.tcl sdc/a2a_port.func.sdc)
	for corner in WC TC BC; do \
		FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views_cts) \
		VIEW_DB=$< VIEW_SDC=sdc/a2a_port.func.sdc VIEW_SPEF= \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/write_views.tcl || exit 1; \
	done

port-views-cts: $(port_views_cts)/a2a_port.lef

# Final views: abstract, Liberty and parasitics for each corner, with the netlist, GDS and constraints
# Each corner's Liberty holds the functional model's arcs from core_clk and the shift model's from
# scan_clk, because the partition's clock mux puts its registers about 100 ps later in shift mode
# (445.7 against 346.1 ps of maximum insertion at SS on port-route-4). The top hangs both pins on one
# tap, and each of its modes disables the other mode's arcs.
port_view_corners := WC TC BC
port_final_views := $(port_views_final)/a2a_port.lef $(foreach corner,$(port_view_corners),$(port_views_final)/a2a_port_$(corner).lib $(port_views_final)/a2a_port_$(corner).spef)

$(port_final_views) &: $(port_results)/6_final.gds $(call content,final_view_scripts,flow/common/write_views.tcl flow/common/fix_clock_arcs.tcl flow/common/extract_corners.tcl flow/common/merge_mode_views.py sdc/a2a_port.func.sdc sdc/a2a_port.shift.sdc)
	FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views_final) VIEW_DB=$(port_results)/6_final.odb \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/extract_corners.tcl
	for corner in $(port_view_corners); do \
		for mode in func shift; do \
			FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views_final) \
			VIEW_DB=$(port_results)/6_final.odb VIEW_SDC=sdc/a2a_port.$$mode.sdc VIEW_SPEF=$(port_views_final)/a2a_port_$$corner.spef \
			openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/write_views.tcl || exit 1; \
		done; \
		$(PYTHON) flow/common/merge_mode_views.py --func $(port_views_final)/a2a_port_$$corner.lib \
			--shift $(port_views_final)/a2a_port_$${corner}_shift.lib --out $(port_views_final)/a2a_port_$$corner.lib || exit 1; \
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
