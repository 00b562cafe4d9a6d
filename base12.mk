# Mindanao-SCHED base revision 1.2: the base with the clock tree of 1.2
#
# Run as 'make -f base12.mk TARGET'. It takes the base's placed database
# from the base flow (make place) and builds its own variant from the tree
# on, so that the base's flow and its databases stay as they are.

include Makefile

B12_VARIANT ?= base12
B12_RESULTS = $(FLOW_WORK)/results/asap7/mindanao_sched/$(B12_VARIANT)
B12_LOGS = $(FLOW_WORK)/logs/asap7/mindanao_sched/$(B12_VARIANT)
ORFS12 = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow12/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(B12_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# the placement's files that the tree stage reads
B12_PLACED := 3_place.odb 3_place.sdc scan_chains.txt scan_chains_placed.txt clock_period.txt mem.json

B12_CTS_INPUTS = $(addprefix $(FLOW_RESULTS)/,$(B12_PLACED)) flow12/config.mk flow12/scripts/pre_cts.tcl \
  flow12/scripts/post_cts.tcl flow12/scripts/scan_restitch.tcl flow/scripts/pre_cts.tcl \
  flow12/scripts/clock_leaves.tcl flow/scripts/flow_report.tcl flow/scripts/wire_rc.tcl

$(FLOW_STAMPS)/b12_cts.md5: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(B12_CTS_INPUTS),libraries timing clock)

$(B12_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/b12_cts.md5
	mkdir -p $(B12_RESULTS)
	cp $(addprefix $(FLOW_RESULTS)/,$(B12_PLACED)) $(B12_RESULTS)/
	$(ORFS12) do-cts

$(FLOW_STAMPS)/b12_grt.md5: $(B12_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(B12_RESULTS)/4_cts.odb flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl,libraries timing routing)

$(B12_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/b12_grt.md5
	$(ORFS12) do-5_1_grt

.PHONY: cts12 grt12
cts12: $(B12_RESULTS)/4_cts.odb
grt12: $(B12_RESULTS)/5_1_grt.odb

# ---------------------------------------------------------------------------
# Clock network by tree level: power on the sign-off workload's activity at
# TT, insertion and slew at SS, TT and FF, and each SRAM's read-data setup
# and input hold (scripts/clock_power.tcl). The power
# session reads sign-off's run-time SRAM views and activity, the timing
# sessions sign-off's sequential Liberty, all from the base's sign-off run
# (CLOCK_POWER_SIGNOFF). A database without parasitics files is estimated
# with the flow's layer figures.

CLOCK_POWER_SIGNOFF ?= build/signoff/mindanao_sched
CLOCK_POWER_DIR ?= build/clock_power
CLOCK_POWER_THREADS ?= 2
clock_power_libs = $(foreach vt,RVT LVT SLVT, \
  $(ECO_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ECO_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CLOCK_POWER_LIBS_POWER = $(call clock_power_libs,TT,$(ECO_NLDM)) \
  $(CLOCK_POWER_SIGNOFF)/power/macro0.lib $(CLOCK_POWER_SIGNOFF)/power/macro1.lib
CLOCK_POWER_LIBS_TIMING = $(call clock_power_libs,$(1),$(CLOCK_POWER_SIGNOFF)/liberty$(ECO_NLDM)) \
  $(ECO_NLDM)/fakeregfile_64x64.lib $(ECO_NLDM)/fakeregfile_128x64.lib
CLOCK_POWER_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CP_RC=$(CURDIR)/flow/scripts/wire_rc.tcl \
  openroad -no_init -no_splash -exit -threads $(CLOCK_POWER_THREADS) scripts/clock_power.tcl

# $(1) label, $(2) database, $(3) parasitics: 'spef' (sign-off's), placement or global_routing
define clock_power_rule
.PHONY: clock-power-$(1)
clock-power-$(1):
	mkdir -p $(CLOCK_POWER_DIR)
	test -f $(2)
	$$(eval cp_parasitics_SS := $$(if $$(filter spef,$(3)),CP_SPEF=$(CLOCK_POWER_SIGNOFF)/parasitics/SS.spef,CP_ESTIMATE=$(3)))
	$$(eval cp_parasitics_TT := $$(if $$(filter spef,$(3)),CP_SPEF=$(CLOCK_POWER_SIGNOFF)/parasitics/TT.spef,CP_ESTIMATE=$(3)))
	$$(eval cp_parasitics_FF := $$(if $$(filter spef,$(3)),CP_SPEF=$(CLOCK_POWER_SIGNOFF)/parasitics/FF.spef,CP_ESTIMATE=$(3)))
	CP_MODE=power CP_ODB=$(2) $$(cp_parasitics_TT) CP_LIBS="$$(strip $$(CLOCK_POWER_LIBS_POWER))" CP_CORNER=TT \
	  CP_ACTIVITY=$(CLOCK_POWER_SIGNOFF)/activity/activity.tcl CP_LABEL=$(1) \
	  CP_REPORT=$(CLOCK_POWER_DIR)/$(1)_power.txt CP_POWER_TSV=$(CLOCK_POWER_DIR)/$(1)_power.tsv \
	  $$(CLOCK_POWER_RUN) > $(CLOCK_POWER_DIR)/$(1)_power.log 2>&1
	for corner in SS TT FF; do \
	  case $$$$corner in \
	    SS) parasitics="$$(cp_parasitics_SS)"; libs="$$(strip $$(call CLOCK_POWER_LIBS_TIMING,SS))";; \
	    TT) parasitics="$$(cp_parasitics_TT)"; libs="$$(strip $$(call CLOCK_POWER_LIBS_TIMING,TT))";; \
	    FF) parasitics="$$(cp_parasitics_FF)"; libs="$$(strip $$(call CLOCK_POWER_LIBS_TIMING,FF))";; \
	  esac; \
	  env CP_MODE=timing CP_ODB=$(2) $$$$parasitics CP_LIBS="$$$$libs" CP_CORNER=$$$$corner \
	    CP_SDC=constraints/mindanao_sched_func.sdc CP_LABEL=$(1) CP_POWER_TSV=$(CLOCK_POWER_DIR)/$(1)_power.tsv \
	    CP_REPORT=$(CLOCK_POWER_DIR)/$(1)_$$$$corner.txt CP_TABLE=$(CLOCK_POWER_DIR)/$(1)_$$$$corner.tsv \
	    $$(CLOCK_POWER_RUN) > $(CLOCK_POWER_DIR)/$(1)_$$$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/clock_power_table.py --ss $(CLOCK_POWER_DIR)/$(1)_SS.tsv --tt $(CLOCK_POWER_DIR)/$(1)_TT.tsv \
	  --label "$(1)" | tee $(CLOCK_POWER_DIR)/$(1)_table.txt
	grep -h 'clock_power: \(group\|total\|core_clk registers\|worst\)' $(CLOCK_POWER_DIR)/$(1)_TT.txt $(CLOCK_POWER_DIR)/$(1)_SS.txt
endef

$(eval $(call clock_power_rule,base,$(CLOCK_POWER_SIGNOFF)/layout/final.odb,spef))
$(eval $(call clock_power_rule,base-cts,$(FLOW_RESULTS)/4_cts.odb,placement))
$(eval $(call clock_power_rule,base-grt,$(FLOW_RESULTS)/5_1_grt.odb,global_routing))
$(eval $(call clock_power_rule,base12-cts,$(B12_RESULTS)/4_cts.odb,placement))
$(eval $(call clock_power_rule,base12-grt,$(B12_RESULTS)/5_1_grt.odb,global_routing))

# ---------------------------------------------------------------------------
# routing, repair, Vt swaps and the final database, as the base's stages
# (Makefile) with the 1.2 repair and swap scripts

# The repair and swap stages' scripts and settings (flow12/stages.mk), whose
# stamps read that file rather than this one
include flow12/stages.mk

$(FLOW_STAMPS)/b12_route.md5: $(B12_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$(B12_RESULTS)/5_1_grt.odb flow/scripts/route_clean.tcl,libraries timing routing)

$(B12_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/b12_route.md5
	$(ORFS12) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route
	$(ORFS12) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_clean.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_clean
	$(ORFS12) do-5_3_fillcell do-5_route.sdc

$(FLOW_STAMPS)/b12_repair.md5: $(B12_RESULTS)/5_3_fillcell.odb $(ECO900_SEQ_LIBS) FORCE
	$(call stamp,$@,$(B12_RESULTS)/5_3_fillcell.odb flow12/stages.mk $(B12_ECO_SCRIPT) flow12/scripts/view.tcl eco/eco900.tcl \
	  flow/mindanao_sched_flow.sdc constraints/mindanao_sched_func.sdc constraints/mindanao_sched_shift.sdc \
	  flow/scripts/flow_report.tcl $(ECO900_SEQ_LIBS),libraries timing routing)

$(B12_RESULTS)/5_3_repair.odb: $(FLOW_STAMPS)/b12_repair.md5 $(ECO900_SEQ_LIBS)
	rm -f $(B12_RESULTS)/5_3_repair_access_nets.txt $@
	for attempt in 1 2 3; do \
	  $(B12_STAGE_ENV) ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_3_repair \
	    $(ORFS12) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/$(B12_ECO_SCRIPT) \
	    RUN_LOG_NAME_STEM=5_3_repair && break; \
	  grep -q 'pins without access point' $(B12_LOGS)/5_3_repair.log || exit 1; \
	done
	test -f $@

$(FLOW_STAMPS)/b12_swap.md5: $(B12_RESULTS)/5_3_repair.odb $(ECO900_SEQ_LIBS) FORCE
	$(call stamp,$@,$(B12_RESULTS)/5_3_repair.odb flow12/stages.mk $(B12_SWAP_SCRIPT) flow12/scripts/view.tcl eco/eco900.tcl \
	  flow/mindanao_sched_flow.sdc constraints/mindanao_sched_func.sdc constraints/mindanao_sched_shift.sdc \
	  $(ECO900_SEQ_LIBS),libraries timing routing)

$(B12_RESULTS)/5_route.odb: $(FLOW_STAMPS)/b12_swap.md5 $(ECO900_SEQ_LIBS)
	$(B12_STAGE_ENV) VT_SWAP_INPUT=5_3_repair.odb VT_SWAP_OUTPUT=5_route \
	  $(ORFS12) run RUN_SCRIPT=$(CURDIR)/$(B12_SWAP_SCRIPT) RUN_LOG_NAME_STEM=5_4_vt_swap

$(FLOW_STAMPS)/b12_final.md5: $(B12_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(B12_RESULTS)/5_route.odb flow/scripts/pre_final_report.tcl,libraries final)

$(B12_RESULTS)/6_final.gds: $(FLOW_STAMPS)/b12_final.md5
	$(ORFS12) do-finish
	$(ORFS12) do-gds

.PHONY: route12 repair12 swap12 final12
route12: $(B12_RESULTS)/5_3_fillcell.odb
repair12: $(B12_RESULTS)/5_3_repair.odb
swap12: $(B12_RESULTS)/5_route.odb
final12: $(B12_RESULTS)/6_final.gds

# The power session refuses a missing activity file and one that names no
# pin of the database, rather than reading the default activity.
.PHONY: clock-power-selftest
clock-power-selftest:
	mkdir -p $(CLOCK_POWER_DIR)
	echo 'set "::so::activity(no_such_pin)" {1e9 0.5}' > $(CLOCK_POWER_DIR)/selftest_activity.tcl
	for activity in $(CLOCK_POWER_DIR)/no_such_file.tcl $(CLOCK_POWER_DIR)/selftest_activity.tcl; do \
	  if CP_MODE=power CP_ODB=$(FLOW_RESULTS)/3_place.odb CP_ESTIMATE=placement \
	    CP_LIBS="$(strip $(CLOCK_POWER_LIBS_POWER))" CP_CORNER=TT CP_ACTIVITY=$$activity \
	    CP_REPORT=$(CLOCK_POWER_DIR)/selftest.txt CP_POWER_TSV=$(CLOCK_POWER_DIR)/selftest.tsv \
	    $(CLOCK_POWER_RUN) > $(CLOCK_POWER_DIR)/selftest.log 2>&1; then \
	    echo "clock-power-selftest: FAIL, $$activity was accepted"; exit 1; \
	  fi; \
	  grep -h 'Error: .*clock_power' $(CLOCK_POWER_DIR)/selftest.log; \
	done
	@echo "clock-power-selftest: both bad activity files refused"

# ---------------------------------------------------------------------------
# sign-off of base 1.2 and the project's own checks on it; the chains are
# those that the 1.2 tree stage re-stitched

.PHONY: own-checks-12 signoff-12
own-checks-12:
	$(MAKE) --no-print-directory -f base12.mk scan-shift xcheck slvt-share utilization utilization-floorplan \
	  OWN_ODB=$(B12_RESULTS)/6_final.odb OWN_CHAINS=$(B12_RESULTS)/scan_chains.txt OWN_TAG=base12

signoff-12: final12
	status=0; \
	signoff run signoff/mindanao_sched_12.toml --out build/signoff/mindanao_sched_12 -j 8 $(SIGNOFF12_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f base12.mk own-checks-12 || status=1; \
	exit $$status

# clock power of the signed-off base 1.2, from its own sign-off run:
# make -f base12.mk clock-power-base12 CLOCK_POWER_SIGNOFF=build/signoff/mindanao_sched_12
$(eval $(call clock_power_rule,base12,build/signoff/mindanao_sched_12/layout/final.odb,spef))

# the 850 and 900 MHz grades on base 1.2, their sign-off and hand-off
include flow12/grades.mk
