# Echinus-A2A

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 4

# The platform's own list is replaced on the command line, because it overrides any design setting.
# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE) $(2)'

# Stage inputs by content
# A stamp is rewritten only when the names or content of its files change, so that a new checkout of
# unchanged sources reuses the stages in build/. A missing input names a stamp that no rule makes.
STAMPS := build/stamps
content = $(shell mkdir -p $(STAMPS) && sums=$$(sha1sum $(2)) && sum=$$(echo "$$sums" | sha1sum) && \
	{ [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(STAMPS)/$(1); } && \
	echo $(STAMPS)/$(1) || echo $(STAMPS)/$(1).missing-input)

# Synthesis maps to LVT alone, so that SLVT enters only where timing repair needs it.
SYNTH_DONT_USE := *_ASAP7_75t_SL

.PHONY: ci ci-bench ci-bench-port ci-checks ci-port ci-top lock model-test model port-gate
.PHONY: port-synth port-floorplan port-global-place port-place port-check port-early port-views
.PHONY: top-synth top-floorplan top-global-place top-place top-check top-power-sources top-early port-timing top-timing

# CI: every landing runs these; each signoff run gets its own folder, since a run empties it.
# The top's function checks take most of CI's time, much of it in single-threaded proofs for the
# mutants, so they run in the background beside the rest, and their log is printed at the end.
CI_OUT := build/ci
CI_TOP_THREADS ?= 8

ci: lock model-test
	mkdir -p $(CI_OUT)
	signoff run signoff/echinus_a2a.toml --only $(CI_FUNCTION) -j $(CI_TOP_THREADS) --out $(CI_OUT)/echinus_a2a.function \
		> $(CI_OUT)/echinus_a2a.function.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-bench-port ci-checks ci-port ci-top; rest=$$?; \
	wait $$top; status=$$?; \
	cat $(CI_OUT)/echinus_a2a.function.log; \
	echo "ci: top function checks exit $$status, other checks exit $$rest"; \
	[ $$rest -eq 0 ] && [ $$status -eq 0 ]

# The project's own short checks on the RTL
ci-checks: four-state reduction-latency

# Function checks of both levels: testbench, coverage and mutants
CI_FUNCTION := lock,design,bench,coverage,mutants

ci-bench: ci-bench-port
	signoff run signoff/echinus_a2a.toml --only $(CI_FUNCTION) -j $(FLOW_THREADS) --out $(CI_OUT)/echinus_a2a.function

ci-bench-port:
	signoff run signoff/a2a_port.toml --only $(CI_FUNCTION) -j $(FLOW_THREADS) --out $(CI_OUT)/a2a_port.function

ci-port: port-place port-gate port-check port-timing port-scan-shift
	signoff run signoff/a2a_port.toml --early $(port_results)/3_place.odb -j $(FLOW_THREADS) --out $(CI_OUT)/a2a_port.early

ci-top: top-synth
	signoff run signoff/echinus_a2a.toml --early $(top_results)/1_2_yosys.v -j $(FLOW_THREADS) --out $(CI_OUT)/echinus_a2a.early

lock:
	signoff lock

model-test:
	$(PYTHON) model/test_model.py

model:
	bash model/run_models.sh

# Partition flow
# Stage files carry the dependencies here, and ORFS runs each stage unconditionally.
port_results := $(FLOW_BUILD)/a2a_port/results/asap7/a2a_port/base
port_sources := $(wildcard rtl/common/*.sv rtl/port/*.sv) flow/a2a_port/config.mk flow/a2a_port/flow.sdc sdc/a2a_port.func.sdc
# The hooks of floorplan and placement (config.mk) and the scripts that they source; the later stages'
# scripts are their own stages' inputs, so that a change there does not start the flow again here.
port_floorplan_scripts := $(addprefix flow/a2a_port/,pins.tcl post_floorplan.tcl regions.tcl pdn.tcl post_global_place.tcl) \
	$(addprefix flow/common/,keep_cells.tcl scan_swap.tcl scan_stitch.tcl connect_supplies.tcl)

$(port_results)/1_synth.odb: $(call content,port_sources,$(port_sources))
	$(call orfs,a2a_port,$(SYNTH_DONT_USE)) synth

$(port_results)/2_floorplan.odb: $(port_results)/1_synth.odb $(call content,port_floorplan_scripts,$(port_floorplan_scripts))
	$(call orfs,a2a_port) do-floorplan

$(port_results)/3_3_place_gp.odb: $(port_results)/2_floorplan.odb
	$(call orfs,a2a_port) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(port_results)/3_place.odb: $(port_results)/3_3_place_gp.odb
	$(call orfs,a2a_port) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

port-synth: $(port_results)/1_synth.odb
port-floorplan: $(port_results)/2_floorplan.odb
port-global-place: $(port_results)/3_3_place_gp.odb
port-place: $(port_results)/3_place.odb

port-check: $(port_results)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py --level a2a_port --odb $<

port-early: $(port_results)/3_place.odb
	signoff run signoff/a2a_port.toml --early $< --out build/signoff/a2a_port.early

# Partition views for the top, each corner in a session of its own
port_views := $(FLOW_BUILD)/a2a_port/views
port_views_cts := $(FLOW_BUILD)/a2a_port/views_cts

$(port_views)/a2a_port.lef $(port_views)/a2a_port_WC.lib $(port_views)/a2a_port_TC.lib $(port_views)/a2a_port_BC.lib &: $(port_results)/3_place.odb $(call content,view_scripts,flow/common/write_views.tcl flow/common/fix_clock_arcs.tcl sdc/a2a_port.func.sdc)
	for corner in WC TC BC; do \
		FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DESIGN=a2a_port VIEW_DIR=$(port_views) \
		VIEW_DB=$(port_results)/3_place.odb VIEW_SDC=sdc/a2a_port.func.sdc \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/write_views.tcl || exit 1; \
	done

port-views: $(port_views)/a2a_port.lef

# Top flow
top_results := $(FLOW_BUILD)/echinus_a2a/results/asap7/echinus_a2a/base
top_sources := $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/top/*.sv) flow/echinus_a2a/config.mk flow/echinus_a2a/flow.sdc sdc/echinus_a2a.func.sdc
# As for the partition: the hooks of floorplan and placement and what they source
top_floorplan_scripts := $(addprefix flow/echinus_a2a/,floorplan.tcl pdn.tcl lane_nets.tcl static_buffers.tcl post_detail_place.tcl place_repair.tcl) \
	$(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl connect_supplies.tcl)

# Synthesis needs only the partition's ports, so the placed partition's views serve it, as an
# order-only prerequisite. Floorplan and placement read the views of the partition's clock tree, whose
# abstract is the routed one's, so that the top can be placed while the partition is routed. The clock
# tree and the later stages read the routed partition's views, so that the top's tree is balanced
# against the partition's final insertion.
$(top_results)/1_synth.odb: $(call content,top_sources,$(top_sources)) | $(port_views)/a2a_port.lef
	$(call orfs,echinus_a2a,$(SYNTH_DONT_USE)) PORT_VIEWS=$(port_views) synth

# The floorplan step places the partitions and SRAMs by script, so the stock macro placer is skipped.
# The database holds the partition's abstract, so it is read again from the netlist before the floorplan.
$(top_results)/2_floorplan.odb: $(top_results)/1_synth.odb $(call content,top_floorplan_scripts,$(top_floorplan_scripts)) $(port_views_cts)/a2a_port.lef
	$(call orfs,echinus_a2a) PORT_VIEWS=$(port_views_cts) do-1_synth do-2_1_floorplan
	cp $(top_results)/2_1_floorplan.odb $(top_results)/2_2_floorplan_macro.odb
	$(call orfs,echinus_a2a) PORT_VIEWS=$(port_views_cts) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(top_results)/3_3_place_gp.odb: $(top_results)/2_floorplan.odb
	$(call orfs,echinus_a2a) PORT_VIEWS=$(port_views_cts) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(top_results)/3_place.odb: $(top_results)/3_3_place_gp.odb
	$(call orfs,echinus_a2a) PORT_VIEWS=$(port_views_cts) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-synth: $(top_results)/1_synth.odb
top-floorplan: $(top_results)/2_floorplan.odb
top-global-place: $(top_results)/3_3_place_gp.odb
top-place: $(top_results)/3_place.odb

# Bump feed points for the top's IR-drop check, from the floorplan's M9 straps
top-power-sources: $(top_results)/2_floorplan.odb
	$(PYTHON) scripts/bump_sources.py --odb $< --out signoff/echinus_a2a.power.toml

top-check: $(top_results)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py --level echinus_a2a --odb $<

top-early: $(top_results)/3_place.odb
	signoff run signoff/echinus_a2a.toml --early $< --out build/signoff/echinus_a2a.early

# Placed timing in the functional mode at the slow corner
# Placement gate: constraints that match nothing, unconstrained endpoints, macros and supplies
port-gate: $(port_results)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) PLACED_DB=$< MODE_SDCS="sdc/a2a_port.func.sdc sdc/a2a_port.shift.sdc" EXTRA_LIBS= \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/check_placed.tcl

port-timing: $(port_results)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) PLACED_DB=$< MODE_SDC=sdc/a2a_port.func.sdc EXTRA_LIBS= \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/report_placed.tcl

top-timing: $(top_results)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) PLACED_DB=$< MODE_SDC=sdc/echinus_a2a.func.sdc \
		EXTRA_LIBS="$(port_views_cts)/a2a_port_WC.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/common/report_placed.tcl

# Partition back end and the project's own checks
include flow/a2a_port/backend.mk
include flow/echinus_a2a/backend.mk
include flow/common/checks.mk
include flow/common/signoff_scripts.mk

# Full sign-off from a clean checkout: both levels to GDS and views, then signoff and the project's scripts
# The top reads the partition's report, so the partition is signed off first. Its [[macro]] entry names
# the views folder that synthesis and CI's early run read, so the routed views replace the placed ones there.
.PHONY: signoff
signoff: port-views-final top-final
	signoff run signoff/a2a_port.toml -j $(FLOW_THREADS) --out build/signoff/a2a_port
	cp $(port_views_final)/a2a_port.lef $(port_views_final)/a2a_port_WC.lib $(port_views_final)/a2a_port_TC.lib $(port_views_final)/a2a_port_BC.lib $(port_views)/
	signoff run signoff/echinus_a2a.toml -j $(FLOW_THREADS) --out build/signoff/echinus_a2a
	$(MAKE) port-scan-shift top-scan-shift SCAN_STAGE=6_final
	$(MAKE) top-extract
	$(MAKE) four-state reduction-latency port-lane-table flat-timing top-lane-table slvt-share view-margin
