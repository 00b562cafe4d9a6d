# Mindanao-SCHED

.DEFAULT_GOAL := help
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

.PHONY: help
help:
	@echo "targets: synth floorplan place cts route repair swap final ci-flow early"

# ---------------------------------------------------------------------------
# flow: OpenROAD-flow-scripts to GDS

FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly at a fixed thread count. Detailed routing, which is
# most of the run and the only stage that runs alone, takes twelve.
FLOW_CORES ?= 6
FLOW_ROUTE_CORES ?= 12
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mindanao_sched/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS after the design's settings, so ours go on
# the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Lines of flow/config.mk under the given headings
config_section = sed -n '$(foreach heading,$(1),/^\# $(heading)/,/^$$/p;)' flow/config.mk

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and not on a touched file.
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ md5sum $(2) /dev/null; $(call config_section,$(3)); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

YOSYS_INPUTS := design.json $(RTL_FILES)
SYNTH_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v flow/mindanao_sched_flow.sdc constraints/mindanao_sched_func.sdc
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc flow/floorplan.py \
  flow/scripts/pdn.tcl flow/scripts/post_floorplan.tcl flow/scripts/scan_swap.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.md5 flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place.md5 flow/scripts/wire_rc.tcl flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
  flow/scripts/clock_leaves.tcl flow/scripts/scan_restitch.tcl \
  flow/scripts/flow_report.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/cts.md5 flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl \
  flow/scripts/route_clean.tcl
REPAIR_INPUTS = $(FLOW_STAMPS)/route.md5 flow/scripts/eco.tcl flow/scripts/flow_report.tcl
SWAP_INPUTS = $(FLOW_STAMPS)/repair.md5 flow/scripts/vt_swap.tcl
FINAL_INPUTS = $(FLOW_STAMPS)/swap.md5 flow/scripts/pre_final_report.tcl

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/yosys.md5: FORCE
	$(call stamp,$@,$(YOSYS_INPUTS),design libraries synthesis)

$(FLOW_STAMPS)/synth.md5: $(FLOW_RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),design)

$(FLOW_STAMPS)/floorplan.md5: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),libraries timing floorplan)

$(FLOW_STAMPS)/place.md5: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS),libraries timing placement)

$(FLOW_STAMPS)/cts.md5: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(CTS_INPUTS),libraries timing clock)

$(FLOW_STAMPS)/route.md5: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),libraries timing routing)

$(FLOW_STAMPS)/repair.md5: $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$@,$(REPAIR_INPUTS),libraries timing routing)

$(FLOW_STAMPS)/swap.md5: $(FLOW_RESULTS)/5_3_repair.odb FORCE
	$(call stamp,$@,$(SWAP_INPUTS),libraries timing routing)

$(FLOW_STAMPS)/final.md5: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(FINAL_INPUTS),libraries final)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/yosys.md5
	$(ORFS) do-yosys-canonicalize do-yosys

# The constraints reach the database without a new netlist: ORFS reads its
# copy of SDC_FILE made by the synthesis step.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.md5
	cp flow/mindanao_sched_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	python3 flow/floorplan.py --stat $(FLOW_WORK)/reports/asap7/mindanao_sched/base/synth_stat.txt \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --platform $(FLOW_HOME)/platforms/asap7 --out $(FLOW_WORK)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.md5
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.md5
	$(ORFS) do-cts

# global route, antenna repair, detailed route and fill cells
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.md5
	$(ORFS) do-5_1_grt
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_clean.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_clean
	$(ORFS) do-5_3_fillcell do-5_route.sdc

# slew, capacitance, setup and hold repair on the routed block's own
# extraction, the touched nets routed again; a pin that loses its access
# point (DRT-1231) stops the router, and the stage runs again with its net
# added, at most three times
REPAIR_LOG := $(FLOW_WORK)/logs/asap7/mindanao_sched/base/5_3_repair.log
$(FLOW_RESULTS)/5_3_repair.odb: $(FLOW_STAMPS)/repair.md5
	rm -f $(FLOW_RESULTS)/5_3_repair_access_nets.txt $@
	for attempt in 1 2 3; do \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_3_repair \
	    $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=5_3_repair && break; \
	  grep -q 'pins without access point' $(REPAIR_LOG) || exit 1; \
	done
	test -f $@

# setup repair on the routed block's own extraction, by threshold-voltage
# swaps that keep every cell's footprint and wires
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/swap.md5
	VT_SWAP_INPUT=5_3_repair.odb VT_SWAP_OUTPUT=5_route \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap

# metal fill, final database and report, then the GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.md5
	$(ORFS) do-finish
	$(ORFS) do-gds

.PHONY: synth floorplan place cts route repair swap final
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
repair: $(FLOW_RESULTS)/5_3_repair.odb
swap: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# CI: the flow through global placement, then its constraint, macro and
# supply checks on the placed database
CI_SDC := constraints/mindanao_sched_func.sdc constraints/mindanao_sched_shift.sdc

.PHONY: ci-flow
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	CI_ODB=$< CI_SDC=$(CURDIR)/flow/mindanao_sched_flow.sdc CI_SETUP=1 \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_flow_sdc
	for sdc in $(CI_SDC); do \
	  CI_ODB=$< CI_SDC=$(CURDIR)/$$sdc CI_SETUP=0 \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_$$(basename $$sdc .sdc); \
	done
	CI_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_layout.tcl RUN_LOG_NAME_STEM=ci_layout

# early sign-off on the placed database
.PHONY: early
early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/mindanao_sched.toml --early $< --out build/signoff_early

include flow/check.mk
include verify.mk
include handoff.mk
include own_checks.mk
include eco/eco.mk
