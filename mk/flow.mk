# Physical design flow

FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(BUILD)/$(DESIGN)
FLOW_RESULT := $(FLOW_BUILD)/results
STAMPS      := $(FLOW_BUILD)/stamps
FLOW_CORES  ?= 8
# Routing takes its own thread count, so that a database saved at the clock
# stage can be routed with more threads. Both counts are pinned in the stamps.
# Ten routing threads are the count of the runs on record since the fifth,
# and the router's peak memory (47.8 GB) leaves no room for more.
ROUTE_CORES ?= 10
# The stage after detailed routing repairs the routed design by
# threshold-voltage swaps of the same footprint (SFB_ECO=swap, the default):
# no wire changes, and the swaps are applied to the router's database as the
# router wrote it. On the thirteenth run it mended 34 of the 35 failing hold
# endpoints at FF and cut the setup misses from 61 endpoints to 11 (sign-off
# figures). SFB_ECO=skip takes the router's database on unrepaired, to judge it as
# it stands. SFB_ECO=repair runs the repair with new cells and the routing of
# its changes with the other nets' wires held, which has not converged on
# this design (70,559 violations after its first round on the eighth run, in
# 47 GB). The setting is in the repair stage's stamp, so a run with another
# setting redoes that stage.
SFB_ECO ?= swap

# The platform sets DONT_USE_CELLS after the design's settings, so the full
# list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the HB delay cells are free for hold repair, which
# otherwise strings BUFx2 cells on each scan hop. Synthesis and placement keep
# them barred, because synthesis takes them as plain buffers. The weak cells
# that the platform's *xp* pattern bars are listed by name here instead.
FLOW_WEAK_CELLS := A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321 AOI322 AOI33 AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 O2A1O1I OAI21 OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2
FLOW_DONT_USE_LATE := *x1p*_ASAP7* $(addsuffix xp*_ASAP7*,$(FLOW_WEAK_CELLS)) SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULT)) \
	LOG_DIR=$(abspath $(FLOW_BUILD))/logs \
	REPORTS_DIR=$(abspath $(FLOW_BUILD))/reports \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD))/objects \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs
RTL_SOURCES      := design.json $(shell jq -r '.files[]' design.json)
SYNTH_INPUTS     := $(RTL_SOURCES) flow/sfb_clock_gate.v constraints/flow.sdc
FLOORPLAN_INPUTS := constraints/func.sdc flow/pins.tcl flow/pin_order.txt flow/post_floorplan.tcl flow/scan_swap.tcl \
                    flow/macro_place.tcl flow/pdn.tcl flow/post_pdn.tcl
GLOBAL_INPUTS    :=
PLACE_INPUTS     :=
CTS_INPUTS       := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_stitch.tcl flow/clock_leaves.tcl flow/gate_clone.tcl flow/split_nets.tcl
GRT_INPUTS       := flow/pre_global_route.tcl flow/clock_rules.tcl flow/post_global_route.tcl
ROUTE_INPUTS     :=
ECO_INPUTS       := flow/eco.tcl flow/eco_swap.tcl flow/eco_swap_apply.tcl flow/split_nets.tcl flow/pre_global_route.tcl flow/clock_rules.tcl
FINAL_INPUTS     := flow/pre_final_report.tcl

.PHONY: synth floorplan place-gp place cts grt route eco fill final gds FORCE
FORCE:

$(STAMPS):
	@mkdir -p $@

# Hash a stage's inputs and settings together with the stage before it
# A stamp is rewritten only when its hash changes, so make redoes a stage on
# content and never on a touched file. Each stage reads its own sections of
# flow/config.mk, so a floorplan setting does not resynthesize. A section
# heading follows a blank line and has at most four words and no period.
config_sections = awk -v want='$(1)' 'NR == 1 { keep = (want ~ /top/) } \
	/^\# [A-Z][^.]*$$/ && NF <= 5 && previous == "" && NR > 1 { keep = index("|" want "|", "|" substr($$0, 3) "|") > 0 } \
	keep { print } { previous = $$0 }' flow/config.mk

define stage_stamp
$(STAMPS)/$(1).sum: $(if $(2),$(STAMPS)/$(2).sum) $(3) flow/config.mk FORCE | $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2).sum;) echo '$(FLOW_DONT_USE) $(FLOW_DONT_USE_LATE) $(FLOW_CORES) $(filter-out FLOORPLAN_% SFB_UTILIZATION% SFB_REPORT_STAGE% ROUTE_CORES% SFB_ECO%,$(MAKEOVERRIDES))'$(5); \
		cat $(3) /dev/null; $$(call config_sections,$(4)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stage $(1): inputs changed"; fi
endef

$(eval $(call stage_stamp,synth,,$(SYNTH_INPUTS),top|Synthesis|Macros and corners))
$(eval $(call stage_stamp,floorplan,synth,$(FLOORPLAN_INPUTS),Floorplan))
$(eval $(call stage_stamp,place_gp,floorplan,$(GLOBAL_INPUTS),Placement))
$(eval $(call stage_stamp,place,place_gp,$(PLACE_INPUTS),Placement))
$(eval $(call stage_stamp,cts,place,$(CTS_INPUTS),Clock tree))
$(eval $(call stage_stamp,grt,cts,$(GRT_INPUTS),Global routing, 'route cores $(ROUTE_CORES)'))
$(eval $(call stage_stamp,route,grt,$(ROUTE_INPUTS),Detailed routing and reports, 'route cores $(ROUTE_CORES)'))
$(eval $(call stage_stamp,eco,route,$(ECO_INPUTS),Detailed routing and reports, 'route cores $(ROUTE_CORES) eco $(SFB_ECO)'))
$(eval $(call stage_stamp,final,eco,$(FINAL_INPUTS),Detailed routing and reports, 'route cores $(ROUTE_CORES)'))

# Stages
synth: $(FLOW_RESULT)/1_synth.odb
$(FLOW_RESULT)/1_synth.odb: $(STAMPS)/synth.sum
	@echo "Synthesizing $(DESIGN) in $(FLOW_BUILD)"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(FLOW_RESULT)/2_floorplan.odb
$(FLOW_RESULT)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(FLOW_RESULT)/1_synth.odb
	@echo "Building the floorplan, pins, macros, taps and grid"
	$(ORFS) do-floorplan

place-gp: $(FLOW_RESULT)/3_3_place_gp.odb
$(FLOW_RESULT)/3_3_place_gp.odb: $(STAMPS)/place_gp.sum $(FLOW_RESULT)/2_floorplan.odb
	@echo "Running global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_RESULT)/3_place.odb
$(FLOW_RESULT)/3_place.odb: $(STAMPS)/place.sum $(FLOW_RESULT)/3_3_place_gp.odb
	@echo "Repairing and legalizing the placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(FLOW_RESULT)/4_cts.odb
$(FLOW_RESULT)/4_cts.odb: $(STAMPS)/cts.sum $(FLOW_RESULT)/3_place.odb
	@echo "Building the clock tree"
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-cts

# Global routing is saved on its own, since its repair takes over an hour
grt: $(FLOW_RESULT)/5_1_grt.odb
$(FLOW_RESULT)/5_1_grt.odb: $(STAMPS)/grt.sum $(FLOW_RESULT)/4_cts.odb
	@echo "Routing globally"
	rm -f $(FLOW_BUILD)/reports/congestion_post_repair.rpt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-5_1_grt

# The router's result is kept apart from the repaired one
route: $(FLOW_RESULT)/5_2_route_drt.odb
$(FLOW_RESULT)/5_2_route_drt.odb: $(STAMPS)/route.sum $(FLOW_RESULT)/5_1_grt.odb
	scripts/check_overflow.sh $(FLOW_BUILD)/logs/5_1_grt.log $(FLOW_BUILD)/reports/congestion_post_repair.rpt
	@echo "Routing in detail"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-5_2_route
	mv $(FLOW_RESULT)/5_2_route.odb $@

# Repair the routed design with extracted parasitics and route the changes
eco: $(FLOW_RESULT)/5_2_route.odb
$(FLOW_RESULT)/5_2_route.odb: $(STAMPS)/eco.sum $(FLOW_RESULT)/5_2_route_drt.odb
ifeq ($(SFB_ECO),skip)
	@echo "Taking the routed design on without repair (SFB_ECO=skip)"
	cp $(FLOW_RESULT)/5_2_route_drt.odb $@
else ifeq ($(SFB_ECO),repair)
	@echo "Repairing the routed design"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
else ifeq ($(SFB_ECO),swap)
	@echo "Repairing the routed design by threshold-voltage swaps"
	rm -f $(FLOW_RESULT)/5_2_eco_swaps.txt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_swap
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_swap_apply
else
	@echo "SFB_ECO is $(SFB_ECO); it takes repair, swap or skip"; exit 1
endif

fill: $(FLOW_RESULT)/5_route.odb
$(FLOW_RESULT)/5_route.odb: $(FLOW_RESULT)/5_2_route.odb
	@echo "Filling the routed design"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FLOW_RESULT)/6_final.odb
$(FLOW_RESULT)/6_final.odb: $(STAMPS)/final.sum $(FLOW_RESULT)/5_route.odb
	@echo "Filling and writing the final database"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-finish

gds: $(FLOW_RESULT)/6_final.gds
$(FLOW_RESULT)/6_final.gds: $(FLOW_RESULT)/6_final.odb
	@echo "Streaming out the GDS"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-gds

# Cells and area by unit, from a synthesis that keeps every module
.PHONY: synth-units
synth-units: $(STAMPS)/synth.sum
	@echo "Synthesizing with the unit hierarchy kept"
	$(ORFS) FLOW_VARIANT=units RESULTS_DIR=$(abspath $(FLOW_BUILD))/units \
		REPORTS_DIR=$(abspath $(FLOW_BUILD))/units LOG_DIR=$(abspath $(FLOW_BUILD))/units \
		OBJECTS_DIR=$(abspath $(FLOW_BUILD))/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		do-yosys-canonicalize do-yosys
	@cat $(FLOW_BUILD)/units/synth_stat.txt

# Floorplan and scan check on the placed design
# The checks read whatever database the stages left, and never rebuild it.
FLOORPLAN_ODB  ?= $(FLOW_RESULT)/3_3_place_gp.odb
FLOORPLAN_EDIT ?=
FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA REPORTS_DIR SFB_PIN_ORDER SFB_SCAN SFB_SCAN_STITCH SFB_UTILIZATION \
	MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: check-floorplan
check-floorplan:
	@test -f $(FLOORPLAN_ODB) || { echo "$(FLOORPLAN_ODB) is missing: run make place-gp first"; exit 1; }
	@$(ORFS) $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $(FLOW_BUILD)/floorplan_settings.txt
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_SETTINGS=$(FLOW_BUILD)/floorplan_settings.txt \
		FLOORPLAN_EDIT=$(FLOORPLAN_EDIT) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Constraint and tap check of the placed design in every mode and corner
.PHONY: early
early:
	@test -f $(FLOORPLAN_ODB) || { echo "$(FLOORPLAN_ODB) is missing: run make place-gp first"; exit 1; }
	signoff run signoff/$(DESIGN).toml --early $(FLOORPLAN_ODB) --out $(FLOW_BUILD)/early

# Slow-corner timing of a stage in the functional mode
SFB_REPORT_STAGE ?= 3_place

.PHONY: report-timing
report-timing:
	@test -f $(FLOW_RESULT)/$(SFB_REPORT_STAGE).odb || { echo "$(SFB_REPORT_STAGE).odb is missing"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(SFB_REPORT_STAGE) \
		SFB_REPORT_STAGE=$(SFB_REPORT_STAGE)

# Clock tree trials
# A trial builds the clock stage again from the placed database in a folder of
# its own, with the tree builder's arguments in CTS_TRIAL_ARGS (they replace
# the stock ones, so -sink_clustering_enable and -repair_clock_nets are given
# again), then runs the own clock check on it. It bypasses the stamps, since
# a setting on make's command line would otherwise start over at synthesis.
CTS_TRIAL      ?= trial
CTS_TRIAL_ARGS ?=
CTS_TRIAL_SETTINGS ?=
CTS_TRIAL_CORES ?= 4
CTS_TRIAL_DIR  := $(FLOW_BUILD)/trials/$(CTS_TRIAL)

.PHONY: cts-trial
cts-trial:
	@test -f $(FLOW_RESULT)/3_place.odb || { echo "$(FLOW_RESULT)/3_place.odb is missing: run make place first"; exit 1; }
	rm -rf $(CTS_TRIAL_DIR)
	mkdir -p $(CTS_TRIAL_DIR)/results $(CTS_TRIAL_DIR)/logs $(CTS_TRIAL_DIR)/reports
	cp $(FLOW_RESULT)/3_place.odb $(FLOW_RESULT)/3_place.sdc $(CTS_TRIAL_DIR)/results/
	cp -r $(FLOW_BUILD)/objects $(CTS_TRIAL_DIR)/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(abspath $(CTS_TRIAL_DIR)) RESULTS_DIR=$(abspath $(CTS_TRIAL_DIR))/results \
		LOG_DIR=$(abspath $(CTS_TRIAL_DIR))/logs REPORTS_DIR=$(abspath $(CTS_TRIAL_DIR))/reports \
		OBJECTS_DIR=$(abspath $(CTS_TRIAL_DIR))/objects NUM_CORES=$(CTS_TRIAL_CORES) \
		DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' $(if $(CTS_TRIAL_ARGS),CTS_ARGS='$(CTS_TRIAL_ARGS)') \
		$(CTS_TRIAL_SETTINGS) do-cts
	$(MAKE) --no-print-directory check-clock CHECK_CLOCK_ODB=$(CTS_TRIAL_DIR)/results/4_cts.odb \
		CHECK_BUILD=$(CTS_TRIAL_DIR)/checks

# Global routing trials
# A trial routes the clock-stage database again in a folder of its own, with
# the layer derates in GRT_TRIAL_ADJUST (pairs of layer range and derate) in
# place of those of flow/pre_global_route.tcl, and the clock rule length in
# GRT_TRIAL_RULE_MIN_UM (0 keeps every rule).
GRT_TRIAL        ?= trial
GRT_TRIAL_ADJUST ?= M2-M3 0.15 M4-M7 0.10
GRT_TRIAL_CORES  ?= 4
GRT_TRIAL_POST   ?=
GRT_TRIAL_MARGIN ?= 10
GRT_TRIAL_RULE_MIN_UM ?= 40
GRT_TRIAL_DIR    := $(FLOW_BUILD)/trials/$(GRT_TRIAL)

.PHONY: grt-trial
grt-trial:
	@test -f $(FLOW_RESULT)/4_cts.odb || { echo "$(FLOW_RESULT)/4_cts.odb is missing: run make cts first"; exit 1; }
	rm -rf $(GRT_TRIAL_DIR)
	mkdir -p $(GRT_TRIAL_DIR)/results $(GRT_TRIAL_DIR)/logs $(GRT_TRIAL_DIR)/reports
	cp $(FLOW_RESULT)/4_cts.odb $(FLOW_RESULT)/4_cts.sdc $(GRT_TRIAL_DIR)/results/
	cp -r $(FLOW_BUILD)/objects $(GRT_TRIAL_DIR)/objects
	@{ echo "# Layer derates of global routing trial $(GRT_TRIAL), written by make grt-trial"; \
		echo "$(GRT_TRIAL_ADJUST)" | xargs -n 2 echo set_global_routing_layer_adjustment; \
		echo "set_routing_layers -signal M2-M7"; \
		echo "source $(CURDIR)/flow/clock_rules.tcl"; } > $(GRT_TRIAL_DIR)/pre_global_route.tcl
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(abspath $(GRT_TRIAL_DIR)) RESULTS_DIR=$(abspath $(GRT_TRIAL_DIR))/results \
		LOG_DIR=$(abspath $(GRT_TRIAL_DIR))/logs REPORTS_DIR=$(abspath $(GRT_TRIAL_DIR))/reports \
		OBJECTS_DIR=$(abspath $(GRT_TRIAL_DIR))/objects NUM_CORES=$(GRT_TRIAL_CORES) \
		DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' PRE_GLOBAL_ROUTE_TCL=$(abspath $(GRT_TRIAL_DIR))/pre_global_route.tcl SFB_CLOCK_RULE_MIN_UM=$(GRT_TRIAL_RULE_MIN_UM) \
		$(if $(GRT_TRIAL_POST),POST_GLOBAL_ROUTE_TCL=$(abspath $(GRT_TRIAL_POST)) SFB_GRT_SETUP_MARGIN=$(GRT_TRIAL_MARGIN)) \
		do-5_1_grt

# Detailed routing of a window
# The router's time and violations on one region of the clock-stage database,
# with the cells outside it dropped, in minutes rather than hours.
WINDOW_ODB     ?= $(FLOW_RESULT)/4_cts.odb
WINDOW_BOX     ?= 125 40 175 80
WINDOW_ADJUST  ?= M2-M3 0.15 M4-M7 0.10
WINDOW_THREADS ?= 4
WINDOW_ITERS   ?= 64
WINDOW_NAME    ?= window
WINDOW_DROP    ?=
WINDOW_OUT     := $(FLOW_BUILD)/windows/$(WINDOW_NAME)

.PHONY: route-window
route-window:
	@test -f $(WINDOW_ODB) || { echo "$(WINDOW_ODB) is missing"; exit 1; }
	rm -rf $(WINDOW_OUT)
	mkdir -p $(WINDOW_OUT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/route_window.tcl RUN_LOG_NAME_STEM=window_$(WINDOW_NAME) \
		NUM_CORES=$(WINDOW_THREADS) WINDOW_ODB=$(abspath $(WINDOW_ODB)) WINDOW_BOX='$(WINDOW_BOX)' \
		WINDOW_ADJUST='$(WINDOW_ADJUST)' WINDOW_DROP='$(WINDOW_DROP)' WINDOW_THREADS=$(WINDOW_THREADS) WINDOW_ITERS=$(WINDOW_ITERS) \
		WINDOW_OUT=$(abspath $(WINDOW_OUT)) > $(WINDOW_OUT)/route.log 2>&1
	@grep -q "DRT-0198" $(WINDOW_OUT)/route.log || { tail -n 20 $(WINDOW_OUT)/route.log; exit 1; }
	@grep -E "^Window|DRT-0199|DRT-0267|violations" $(WINDOW_OUT)/route.log | tail -n 40

# Detailed routing of a global routing trial
ROUTE_TRIAL       ?= trial
ROUTE_TRIAL_CORES ?= 8
ROUTE_TRIAL_DIR   := $(FLOW_BUILD)/trials/$(ROUTE_TRIAL)

.PHONY: route-trial
route-trial:
	@test -f $(ROUTE_TRIAL_DIR)/results/5_1_grt.odb || { echo "$(ROUTE_TRIAL_DIR)/results/5_1_grt.odb is missing: run make grt-trial first"; exit 1; }
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(abspath $(ROUTE_TRIAL_DIR)) RESULTS_DIR=$(abspath $(ROUTE_TRIAL_DIR))/results \
		LOG_DIR=$(abspath $(ROUTE_TRIAL_DIR))/logs REPORTS_DIR=$(abspath $(ROUTE_TRIAL_DIR))/reports \
		OBJECTS_DIR=$(abspath $(ROUTE_TRIAL_DIR))/objects NUM_CORES=$(ROUTE_TRIAL_CORES) \
		DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-5_2_route
