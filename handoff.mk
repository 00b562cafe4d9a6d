# Hand-off views for chip integration: GDS, LEF, Liberty, netlists, SPEF and SDC

HANDOFF_REVISIONS ?= base 850 900
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= 2

# inputs of each revision: the base and its two grades (base12.mk,
# flow12/grades.mk; the 850 MHz grade is the base's database). 'make
# handoff-11' reads release 1.1's flow variants and sign-off folders and
# writes build/handoff11.
HANDOFF_RESULTS_base ?= $(FLOW_WORK)/results/asap7/mindanao_sched/base12
HANDOFF_SIGNOFF_base ?= $(CURDIR)/build/signoff/mindanao_sched_12
HANDOFF_FUNC_SDC_base ?= $(CURDIR)/constraints/mindanao_sched_func.sdc
HANDOFF_RESULTS_850 ?= $(FLOW_WORK)/results/asap7/mindanao_sched/base12
HANDOFF_SIGNOFF_850 ?= $(CURDIR)/build/signoff/mindanao_sched_850_12
HANDOFF_FUNC_SDC_850 ?= $(CURDIR)/constraints/mindanao_sched_func_850.sdc
HANDOFF_RESULTS_900 ?= $(FLOW_WORK)/results/asap7/mindanao_sched/eco900_12
HANDOFF_SIGNOFF_900 ?= $(CURDIR)/build/signoff/mindanao_sched_900_12
HANDOFF_FUNC_SDC_900 ?= $(CURDIR)/constraints/mindanao_sched_func_900.sdc
HANDOFF_SHIFT_SDC ?= $(CURDIR)/constraints/mindanao_sched_shift.sdc
# All three revisions share the base's scan chains, which its tree stage
# re-stitches.
HANDOFF_CHAINS ?= $(HANDOFF_RESULTS_base)/scan_chains.txt

.PHONY: handoff-11
handoff-11:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(CURDIR)/build/handoff11 \
	  HANDOFF_RESULTS_base=$(FLOW_RESULTS) HANDOFF_SIGNOFF_base=$(CURDIR)/build/signoff/mindanao_sched \
	  HANDOFF_RESULTS_850=$(FLOW_WORK)/results/asap7/mindanao_sched/eco850 \
	  HANDOFF_SIGNOFF_850=$(CURDIR)/build/signoff/mindanao_sched_850 \
	  HANDOFF_RESULTS_900=$(FLOW_WORK)/results/asap7/mindanao_sched/eco900 \
	  HANDOFF_SIGNOFF_900=$(CURDIR)/build/signoff/mindanao_sched_900 \
	  HANDOFF_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# Liberty as sign-off's timing sessions read it at one corner. The
# sequential files are the revision's sign-off copies, whose clock gates pass
# the clock with the enable held, so that the registers behind them are timed.
HANDOFF_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_libs = $(strip $(foreach vt,RVT LVT SLVT, \
  $(HANDOFF_NLDM)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(1)/liberty$(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz) \
  $(HANDOFF_NLDM)/fakeregfile_64x64.lib $(HANDOFF_NLDM)/fakeregfile_128x64.lib)

# arcs compared between the slow and fast models
HANDOFF_CHECK_CLOCK ?= core_clk
HANDOFF_CHECK_INPUT ?= desc_valid
HANDOFF_CHECK_OUTPUT ?= issue_valid

HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(CURDIR)/flow/scripts/handoff.tcl
HANDOFF_CHECK = HANDOFF_STEP=check HANDOFF_CHECK_CLOCK=$(HANDOFF_CHECK_CLOCK) HANDOFF_CHECK_INPUT=$(HANDOFF_CHECK_INPUT) \
  HANDOFF_CHECK_OUTPUT=$(HANDOFF_CHECK_OUTPUT) sta -no_init -no_splash -exit $(CURDIR)/flow/scripts/handoff.tcl

.PHONY: handoff handoff-check-selftest $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# One corner's timing model; $(1) is the revision, $(2) the corner.
define handoff_model
HANDOFF_STEP=model HANDOFF_CORNER=$(2) HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(2).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/logs/func_model.sdc \
  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_LIBS="$(call handoff_libs,$(HANDOFF_SIGNOFF_$(1)),$(2))" \
  $(HANDOFF_OPENROAD) 2>&1 | tee $(HANDOFF_DIR)/$(1)/logs/model_$(2).log
! grep -E 'STA-(1648|1650)' $(HANDOFF_DIR)/$(1)/logs/model_$(2).log
grep -q '^handoff: timing model' $(HANDOFF_DIR)/$(1)/logs/model_$(2).log
endef

# The flow's results and sign-off runs are no prerequisites, so that the
# hand-off never starts the flow or sign-off. A missing input fails the
# revision before anything is written.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@missing=0; \
	for file in $(HANDOFF_RESULTS_$*)/6_final.odb $(HANDOFF_RESULTS_$*)/6_final.gds \
	  $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_$*)/parasitics/$(corner).spef) \
	  $(HANDOFF_FUNC_SDC_$*) $(HANDOFF_SHIFT_SDC) $(HANDOFF_CHAINS) \
	  $(call handoff_libs,$(HANDOFF_SIGNOFF_$*),SS) $(call handoff_libs,$(HANDOFF_SIGNOFF_$*),FF); do \
	  if [ ! -s $$file ]; then echo "handoff-$*: FAIL missing $$file"; missing=1; fi; \
	done; \
	exit $$missing
	test -n "$(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/logs

# write_timing_model adds a port's driving cell to every arc that starts
# there, and the clock ports' to all of them, so the models are written from
# the functional SDC without set_driving_cell.
	! grep -E '^\s*set_driving_cell.*\\$$' $(HANDOFF_FUNC_SDC_$*)
	grep -v -E '^\s*set_driving_cell\b' $(HANDOFF_FUNC_SDC_$*) > $(HANDOFF_DIR)/$*/logs/func_model.sdc
	! grep -n set_driving_cell $(HANDOFF_DIR)/$*/logs/func_model.sdc

# abstract and netlists
	HANDOFF_STEP=layout HANDOFF_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$* \
	  HANDOFF_LIBS="$(call handoff_libs,$(HANDOFF_SIGNOFF_$*),SS)" \
	  $(HANDOFF_OPENROAD) 2>&1 | tee $(HANDOFF_DIR)/$*/logs/layout.log
	grep -q '^handoff: layout views written' $(HANDOFF_DIR)/$*/logs/layout.log

# timing models, one session a corner
	$(call handoff_model,$*,SS)
	$(call handoff_model,$*,FF)

# copies
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF_DIR)/$*/mindanao_sched.gds
	for corner in SS TT FF; do \
	  cp $(HANDOFF_SIGNOFF_$*)/parasitics/$$corner.spef $(HANDOFF_DIR)/$*/mindanao_sched_$$corner.spef; \
	done
	cp $(HANDOFF_FUNC_SDC_$*) $(HANDOFF_SHIFT_SDC) $(HANDOFF_DIR)/$*/
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/$*/mindanao_sched_scan_chains.txt

# models read back
	HANDOFF_SLOW_LIB=$(HANDOFF_DIR)/$*/mindanao_sched_SS.lib HANDOFF_FAST_LIB=$(HANDOFF_DIR)/$*/mindanao_sched_FF.lib \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$*/logs/check $(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_DIR)/$*/logs/check.log
	ls -l $(HANDOFF_DIR)/$*

# The base's models with slow and fast swapped must fail the check.
handoff-check-selftest:
	test -s $(HANDOFF_DIR)/base/mindanao_sched_SS.lib
	test -s $(HANDOFF_DIR)/base/mindanao_sched_FF.lib
	if HANDOFF_SLOW_LIB=$(HANDOFF_DIR)/base/mindanao_sched_FF.lib HANDOFF_FAST_LIB=$(HANDOFF_DIR)/base/mindanao_sched_SS.lib \
	  HANDOFF_OUT=$(HANDOFF_DIR)/selftest $(HANDOFF_CHECK) > $(HANDOFF_DIR)/selftest.log 2>&1; then \
	  echo "handoff-check-selftest: the check passed swapped models"; exit 1; \
	fi
	grep -E '^handoff-check: FAIL .*(above|ps slow)' $(HANDOFF_DIR)/selftest.log
	echo "handoff-check-selftest: the check failed as it should"
