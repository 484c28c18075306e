# Project scripts on the hierarchy: flat timing, the top's lane table and the SLVT share

.PHONY: flat-timing top-lane-table slvt-share view-margin

FLAT_OUT ?= build/flat

# Routed partition: netlist and parasitics of each corner
FLAT_PORT_NETLIST ?= $(port_views_final)/a2a_port.v
FLAT_PORT_SPEF_SS ?= $(port_views_final)/a2a_port_WC.spef
FLAT_PORT_SPEF_FF ?= $(port_views_final)/a2a_port_BC.spef

# Top: the routed netlist with the parasitics of top-extract. Before the top is routed, set
# FLAT_TOP_DB to a placed or clock-tree database instead, and the scripts estimate the top's
# parasitics from it. Without the top's parasitics the nets on the partition pins stay partly
# annotated, and both scripts fail.
FLAT_TOP_NETLIST ?= $(top_results)/6_final.v
FLAT_TOP_SPEF_SS ?= $(top_final_parasitics)/echinus_a2a_WC.spef
FLAT_TOP_SPEF_FF ?= $(top_final_parasitics)/echinus_a2a_BC.spef
FLAT_TOP_DB ?=

flat_top = $(if $(FLAT_TOP_DB),--top-odb $(FLAT_TOP_DB),--top-netlist $(FLAT_TOP_NETLIST) \
	$(if $(FLAT_TOP_SPEF_SS),--top-spef-ss $(FLAT_TOP_SPEF_SS)) $(if $(FLAT_TOP_SPEF_FF),--top-spef-ff $(FLAT_TOP_SPEF_FF)))
flat_inputs = $(flat_top) --partition-netlist $(FLAT_PORT_NETLIST) \
	--partition-spef-ss $(FLAT_PORT_SPEF_SS) --partition-spef-ff $(FLAT_PORT_SPEF_FF)

# One sta session for each mode and corner, one thread each
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(flat_inputs) --jobs $(FLOW_THREADS) --threads 1 --out $(FLAT_OUT)/timing

top-lane-table:
	mkdir -p $(FLAT_OUT)/lanes
	$(PYTHON) scripts/lane_table.py --level top $(flat_inputs) --threads $(FLOW_THREADS) \
		--out $(FLAT_OUT)/lanes/lane_table.txt --log $(FLAT_OUT)/lanes/lane_table

# Each level from its routed netlist, or from the database that SLVT_INPUTS names
SLVT_INPUTS ?= $(FLAT_PORT_NETLIST) $(if $(FLAT_TOP_DB),$(FLAT_TOP_DB),$(FLAT_TOP_NETLIST))

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_INPUTS)

# The partition's views against the routed partition: the top must read no output's earliest
# clock-to-output later than the partition's own timing gives it, at either corner in either mode
view-margin:
	mkdir -p $(FLAT_OUT)/views
	set -e; for corner in SS:WC FF:BC; do for mode in func:core_clk shift:scan_clk; do \
		$(PYTHON) scripts/view_margin.py --corner $${corner%:*} --sdc sdc/a2a_port.$${mode%:*}.sdc --clock $${mode#*:} \
			--netlist $(FLAT_PORT_NETLIST) --spef $(port_views_final)/a2a_port_$${corner#*:}.spef \
			--liberty $(port_views_final)/a2a_port_$${corner#*:}.lib --top-sdc sdc/echinus_a2a.$${mode%:*}.sdc \
			--report $(FLAT_OUT)/views/view_margin_$${corner%:*}_$${mode%:*}.txt \
			--log $(FLAT_OUT)/views/view_margin_$${corner%:*}_$${mode%:*}.log; \
	done; done
