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

# 900 MHz: the same report on the released base, at SS and at TT, with up to
# 50 failing paths per endpoint, and every cell on them in a table
ECO_SDC_900 ?= constraints/mindanao_sched_func_900.sdc
ECO_PATHS_900 ?= 50
eco_libs_at = $(foreach vt,RVT LVT SLVT, \
  $(ECO_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_SIGNOFF)/liberty$(ECO_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ECO_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ECO_NLDM)/fakeregfile_64x64.lib $(ECO_NLDM)/fakeregfile_128x64.lib

.PHONY: histogram-900
histogram-900:
	mkdir -p $(ECO_DIR)
	for corner in SS TT; do \
	  HIST_ODB=$(ECO_BASE_ODB) HIST_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef HIST_SDC=$(ECO_SDC_900) \
	    HIST_BIN_PS=10 HIST_CORNER=$$corner HIST_PATHS_PER_END=$(ECO_PATHS_900) \
	    HIST_LIBS="$$(if [ $$corner = SS ]; then echo '$(strip $(call eco_libs_at,SS))'; else echo '$(strip $(call eco_libs_at,TT))'; fi)" \
	    HIST_REPORT=$(ECO_DIR)/histogram_900_$$corner.txt HIST_CELLS=$(ECO_DIR)/histogram_900_$$corner.cells.tsv \
	    openroad -no_init -no_splash -exit -threads $(ECO_THREADS) eco/histogram.tcl \
	    2>&1 | tee $(ECO_DIR)/histogram_900_$$corner.log; \
	  ! grep -E 'STA-(1648|1650)' $(ECO_DIR)/histogram_900_$$corner.log; \
	  grep -q '^histogram: .* failing endpoints' $(ECO_DIR)/histogram_900_$$corner.log; \
	done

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

# ---------------------------------------------------------------------------
# 900 MHz rounds on the routed base, in a flow variant of their own
#
# The rounds time the database as sign-off does (eco/eco900.tcl): three
# corners, the database's own extraction, the grade's constraints sourced
# after it, and sign-off's sequential Liberty, whose clock gates pass the
# clock with the enable held. That Liberty is a run-time copy of the kit's
# with the 'when' condition of the ten clock gates' clock-to-output arcs
# emptied, made here.

ECO900_VARIANT := eco900
ECO900_RESULTS := $(FLOW_WORK)/results/asap7/mindanao_sched/$(ECO900_VARIANT)
ECO900_LIB_DIR := $(FLOW_WORK)/eco900_liberty
ECO900_SDC := constraints/mindanao_sched_func_900.sdc
ORFS_ECO900 = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO900_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  MINDANAO_FUNC_SDC=$(CURDIR)/$(ECO900_SDC)

eco900_seq = $(ECO900_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
eco900_libs = $(foreach vt,RVT LVT SLVT, \
  $(ECO_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(call eco900_seq,$(vt),$(1)) \
  $(ECO_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ECO_NLDM)/fakeregfile_64x64.lib $(ECO_NLDM)/fakeregfile_128x64.lib
ECO900_SEQ_LIBS := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(call eco900_seq,$(vt),$(corner))))
ECO900_ENV = ECO900_SDC=$(CURDIR)/$(ECO900_SDC) ECO900_LIBS_SS="$(strip $(call eco900_libs,SS))" \
  ECO900_LIBS_TT="$(strip $(call eco900_libs,TT))" ECO900_LIBS_FF="$(strip $(call eco900_libs,FF))"

$(ECO900_LIB_DIR)/%.lib: $(ECO_NLDM)/%.lib
	mkdir -p $(ECO900_LIB_DIR)
	awk '{ if (prev ~ /timing_type : combinational_(rise|fall);/ && $$0 ~ /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/) \
	  { sub(/when : .*/, "") } print; prev = $$0 }' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 10
	mv $@.tmp $@

ECO900_COMMON = eco/eco900.tcl $(ECO900_SDC) $(ECO900_SEQ_LIBS)
ECO900_ROUND1_INPUTS = $(FLOW_RESULTS)/5_route.odb eco/round1_900_vt.tcl $(ECO900_COMMON)

$(FLOW_STAMPS)/eco900_round1.md5: $(FLOW_RESULTS)/5_route.odb $(ECO900_SEQ_LIBS) FORCE
	$(call stamp,$@,$(ECO900_ROUND1_INPUTS),libraries)

$(ECO900_RESULTS)/5_0_base.odb: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(ECO900_RESULTS) $(FLOW_WORK)/logs/asap7/mindanao_sched/$(ECO900_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/mindanao_sched/$(ECO900_VARIANT) $(FLOW_WORK)/objects/asap7/mindanao_sched/$(ECO900_VARIANT)
	cp $< $@

# the rounds' view of the base beside sign-off's (make eco900-view)
.PHONY: eco900-view
eco900-view: $(ECO900_RESULTS)/5_0_base.odb $(ECO900_SEQ_LIBS)
	$(ECO900_ENV) VIEW_ODB=5_0_base.odb VIEW_SDC=$(CURDIR)/$(ECO900_SDC) VIEW_LABEL=view_base \
	  $(ORFS_ECO900) run RUN_SCRIPT=$(CURDIR)/eco/view_900.tcl RUN_LOG_NAME_STEM=5_0_view_base

# round 1: Vt swaps
$(ECO900_RESULTS)/5_1_round1.odb: $(FLOW_STAMPS)/eco900_round1.md5 $(ECO900_RESULTS)/5_0_base.odb
	$(ECO900_ENV) ECO900_INPUT=5_0_base.odb ECO900_OUTPUT=5_1_round1 \
	  $(ORFS_ECO900) run RUN_SCRIPT=$(CURDIR)/eco/round1_900_vt.tcl RUN_LOG_NAME_STEM=5_1_round1

# The change count that each round checks itself with, seen to count a
# moved and a swapped cell of the base (in the session only)
.PHONY: eco900-selftest
eco900-selftest: $(ECO900_RESULTS)/5_0_base.odb
	SELFTEST_ODB=$< SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=/tmp LOG_DIR=/tmp RESULTS_DIR=/tmp OBJECTS_DIR=/tmp \
	  openroad -no_init -no_splash -exit -threads 1 eco/changes_selftest.tcl 2>&1 | tee build/eco900_selftest.log
	grep -q '^changes_selftest: PASS' build/eco900_selftest.log

ECO900_LAST := 5_1_round1

# the last round's database through fill, final report and GDS
$(ECO900_RESULTS)/6_final.gds: $(ECO900_RESULTS)/$(ECO900_LAST).odb
	cp $(ECO900_RESULTS)/$(ECO900_LAST).odb $(ECO900_RESULTS)/5_route.odb
	cp $(ECO900_RESULTS)/$(ECO900_LAST).sdc $(ECO900_RESULTS)/5_route.sdc
	$(ORFS_ECO900) do-finish
	$(ORFS_ECO900) do-gds

.PHONY: eco900
eco900: $(ECO900_RESULTS)/6_final.gds
