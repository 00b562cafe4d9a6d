# Verification, sign-off and CI targets

SIGNOFF_CONFIG := signoff/mindanao_sched.toml
SIGNOFF_CORES ?= 4

.PHONY: bench coverage mutants mutant-proofs model ci signoff signoff-11

# testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench -j $(SIGNOFF_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff_coverage -j $(SIGNOFF_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants -j $(SIGNOFF_CORES)

# Equivalence proofs of the two surviving control mutants, outside CI, about
# ten minutes. 97 is proved at READY_DEPTH 32. The unit miter of 91 rests on a
# proof of its environment on the units around the context state.
mutant-proofs:
	formal/mutants/run.sh 91 97

# Rumur models of the ordering protocol, outside CI
model:
	model/rumur/run.sh
	model/rumur/run.sh faults

# The RTL checks run beside the flow, which holds its own six threads.
ci:
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci \
	  -j $(SIGNOFF_CORES) > build/signoff_ci.log 2>&1 & echo $$! > build/signoff_ci.pid
	$(MAKE) ci-flow
	$(MAKE) check-floorplan check-floorplan-selftest
	$(MAKE) reset-reach reset-reach-selftest
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_ci_early
	while kill -0 $$(cat build/signoff_ci.pid) 2>/dev/null; do sleep 10; done
	cat build/signoff_ci.log
	tail -n 1 build/signoff_ci.log | grep -q '^SIGNOFF PARTIAL'

# The release's sign-off: the base to GDS (the base flow's synthesis,
# floorplan and placement, then the tree and later stages of base12.mk) and
# the 900 MHz round on it (flow12/grades.mk), then for each revision the
# command with --record and the project's own checks.
signoff:
	$(MAKE) --no-print-directory -f base12.mk signoff-all-12 SIGNOFF12_FLAGS=--record

# Release 1.1's flow to sign-off: variant base to GDS and the 850 and
# 900 MHz rounds on it, then for each revision the command and the
# project's own checks. On this RTL it is no release; release 1.1 is built
# by make signoff on its own commit.
signoff-11: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/mindanao_sched -j 8 --record || status=1; \
	$(MAKE) own-checks || status=1; \
	if $(MAKE) eco850; then \
	  signoff run signoff/mindanao_sched_850.toml --out build/signoff/mindanao_sched_850 -j 8 --record || status=1; \
	  $(MAKE) own-checks-850 || status=1; \
	else \
	  status=1; \
	fi; \
	if $(MAKE) eco900; then \
	  signoff run signoff/mindanao_sched_900.toml --out build/signoff/mindanao_sched_900 -j 8 --record || status=1; \
	  $(MAKE) own-checks-900 || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

# Excerpts of the three revisions' sign-off timing for runs/
EXCERPT_RUN := signoff_release_1_3
.PHONY: timing-excerpts timing-excerpts-11
timing-excerpts:
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_12 --run $(EXCERPT_RUN) --out runs/timing_base13.rst
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_850_12 --run $(EXCERPT_RUN) --out runs/timing_850_13.rst
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_900_12 --run $(EXCERPT_RUN) --out runs/timing_900_13.rst

# release 1.1's sign-off folders
timing-excerpts-11:
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched --run signoff_base --out runs/timing_base.rst
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_850 --run signoff_850 --out runs/timing_850.rst
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_900 --run signoff_900 --out runs/timing_900.rst

# Pictures of the revisions' GDS, routing layers M2 and up (the cell,
# implant and M1 layers are left out, since at this scale they cover the core)
PICTURE_HIDE := 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 21/0 88/0 97/0 98/0 100/0 235/0
PICTURE_RESULTS := $(FLOW_WORK)/results/asap7/mindanao_sched
PICTURE_LAYERS := --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --hide $(PICTURE_HIDE)
.PHONY: layout-pictures layout-pictures-11

# the base (which is also the 850 MHz grade) and the 900 MHz grade
layout-pictures:
	mkdir -p build/pictures
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(PICTURE_RESULTS)/base12/6_final.gds $(PICTURE_LAYERS) --out build/pictures/base.png
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(PICTURE_RESULTS)/eco900_12/6_final.gds $(PICTURE_LAYERS) --out build/pictures/900.png
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(PICTURE_RESULTS)/base12/6_final.odb --width 1600 --out build/pictures/base_units.png
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(PICTURE_RESULTS)/eco900_12/6_final.odb \
	  --mark $(FLOW_WORK)/reports/asap7/mindanao_sched/eco900_12/5_1_round1.tsv --width 1600 --out build/pictures/900_swaps.png

# release 1.1's flow variants
layout-pictures-11:
	mkdir -p build/pictures11
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(FLOW_RESULTS)/6_final.gds $(PICTURE_LAYERS) --out build/pictures11/base.png
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(PICTURE_RESULTS)/eco850/6_final.gds $(PICTURE_LAYERS) --out build/pictures11/850.png
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(PICTURE_RESULTS)/eco900/6_final.gds $(PICTURE_LAYERS) --out build/pictures11/900.png
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(PICTURE_RESULTS)/eco900/6_final.odb \
	  --mark $(FLOW_WORK)/reports/asap7/mindanao_sched/eco900/5_1_round1.tsv --width 1600 --out build/pictures11/900_swaps.png

# Reach of an hresetn assertion past its synchronizer, on the RTL alone
RESET_REACH_DIR := build/reset_reach
RESET_REACH := python3 scripts/reset_reach.py --design design.json

.PHONY: reset-reach reset-reach-selftest

reset-reach:
	$(RESET_REACH) --out $(RESET_REACH_DIR)/design

# Release 1.2's CSR reset its front end straight from hresetn, so the check
# must fail on it, and exit 1 rather than 2, which means it could not run.
reset-reach-selftest:
	mkdir -p $(RESET_REACH_DIR)
	status=0; \
	$(RESET_REACH) --replace rtl/sched_csr.sv=tests/reset_reach/sched_csr_release_1_2.sv \
	  --out $(RESET_REACH_DIR)/release_1_2 > $(RESET_REACH_DIR)/selftest.log 2>&1 || status=$$?; \
	cat $(RESET_REACH_DIR)/selftest.log; \
	if [ $$status -ne 1 ]; then \
	  echo "reset-reach-selftest: the check ended with status $$status on release 1.2's CSR, not 1"; exit 1; \
	fi
	grep -q '^FAIL ' $(RESET_REACH_DIR)/selftest.log
	grep -Eq '^  unsynchronized .*\bu_csr\.(hreadyout|hresp)\b' $(RESET_REACH_DIR)/selftest.log
	echo "reset-reach-selftest: the check failed on release 1.2's CSR as it should"
