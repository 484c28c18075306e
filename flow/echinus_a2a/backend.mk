# echinus_a2a back end: clock tree, routing and finishing

.PHONY: top-cts top-route top-final

top_cts_scripts := $(addprefix flow/echinus_a2a/,pre_cts.tcl clock_trunk.tcl post_cts.tcl clock_balance.tcl) flow/common/cts_repair.tcl

# Clock tree: the placed trunk, the tree below its column nets, the columns padded to the partitions'
# insertion, a buffer for each SRAM beside the nearest register leaf's driver, and the timing repair in
# the post-tree hook
$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(call content,top_cts_scripts,$(top_cts_scripts)) $(port_views_final)/a2a_port.lef
	$(call orfs,echinus_a2a) do-cts

# Global and detailed routing
$(top_results)/5_route.odb: $(top_results)/4_cts.odb $(call content,top_route_scripts,flow/echinus_a2a/pre_global_route.tcl)
	$(call orfs,echinus_a2a) do-route

# Final report, extraction and GDS with the partitions' layouts merged in
$(top_results)/6_final.gds: $(top_results)/5_route.odb $(port_results)/6_final.gds $(call content,top_final_scripts,flow/echinus_a2a/final_report.tcl)
	$(call orfs,echinus_a2a) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

top-cts: $(top_results)/4_cts.odb
top-route: $(top_results)/5_route.odb
top-final: $(top_results)/6_final.gds
