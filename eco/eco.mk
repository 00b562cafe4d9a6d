# 850 MHz timing ECO: misses of the routed base at 1.1765 ns

ECO_DIR ?= build/eco
ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_SIGNOFF ?= build/signoff/mindanao_sched
ECO_SPEF ?= $(ECO_SIGNOFF)/parasitics/SS.spef
ECO_SDC ?= constraints/mindanao_sched_func_850.sdc
ECO_BIN_PS ?= 5
ECO_THREADS ?= 2

# Liberty at SS as sign-off reads it. The sequential files are sign-off's own
# copies from the base's run, whose clock gates pass the clock with the enable
# held, so the registers behind them are timed as in sign-off.
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ECO_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_SIGNOFF)/liberty$(ECO_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ECO_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ECO_NLDM)/fakeregfile_64x64.lib $(ECO_NLDM)/fakeregfile_128x64.lib

# The base's database and sign-off run are not prerequisites, so that the
# report never starts the flow or sign-off. The script fails on a missing file,
# and the target on parasitics that name a net or pin the database lacks.
.PHONY: histogram-850
histogram-850:
	mkdir -p $(ECO_DIR)
	HIST_ODB=$(ECO_BASE_ODB) HIST_SPEF=$(ECO_SPEF) HIST_SDC=$(ECO_SDC) HIST_BIN_PS=$(ECO_BIN_PS) \
	  HIST_LIBS="$(strip $(ECO_LIBS))" HIST_REPORT=$(ECO_DIR)/histogram_850.txt \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) eco/histogram.tcl \
	  2>&1 | tee $(ECO_DIR)/histogram_850.log
	! grep -E 'STA-(1648|1650)' $(ECO_DIR)/histogram_850.log
	grep -q '^histogram: .* failing endpoints' $(ECO_DIR)/histogram_850.log

# ---------------------------------------------------------------------------
# 850 MHz rounds on the routed base, in a flow variant of their own

ECO_VARIANT := eco850
ECO_RESULTS := $(FLOW_WORK)/results/asap7/mindanao_sched/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  MINDANAO_FUNC_SDC=$(CURDIR)/constraints/mindanao_sched_func_850.sdc

ECO_ROUND1_INPUTS = $(FLOW_RESULTS)/5_route.odb eco/round1_vt_swap.tcl eco/mindanao_sched_flow_850.sdc \
  flow/scripts/vt_swap.tcl flow/mindanao_sched_flow.sdc constraints/mindanao_sched_func_850.sdc

$(FLOW_STAMPS)/eco850_round1.md5: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(ECO_ROUND1_INPUTS),libraries timing)

# round 1: Vt swaps
$(ECO_RESULTS)/5_1_round1.odb: $(FLOW_STAMPS)/eco850_round1.md5
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/mindanao_sched/$(ECO_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/mindanao_sched/$(ECO_VARIANT) $(FLOW_WORK)/objects/asap7/mindanao_sched/$(ECO_VARIANT)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_base.odb
	cp eco/mindanao_sched_flow_850.sdc $(ECO_RESULTS)/5_0_base_850.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/round1_vt_swap.tcl RUN_LOG_NAME_STEM=5_1_round1

# the last round's database through fill, final report and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_1_round1.odb
	cp $(ECO_RESULTS)/5_1_round1.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_1_round1.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

.PHONY: eco850
eco850: $(ECO_RESULTS)/6_final.gds
