# Scan shift, unknown outputs, SLVT share and utilization

# The flow's results are not prerequisites here, so that no check starts the
# flow. Each script fails on a missing database or chain file instead.
OWN_DIR := build/own_checks
OWN_ODB ?= $(FLOW_RESULTS)/6_final.odb
OWN_TAG ?= final
OWN_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
OWN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
OWN_SELFTEST_ODB ?= $(FLOW_RESULTS)/3_place.odb
# The placed database still has the chains as stitched at placement; the tree
# stage re-stitches them and rewrites scan_chains.txt.
OWN_PLACED_CHAINS ?= $(FLOW_RESULTS)/scan_chains_placed.txt
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_WORK = $(OWN_DIR)/$(OWN_TAG)
OWN_SELFTEST = $(OWN_DIR)/selftest

.PHONY: own-checks own-checks-850 own-checks-900 own-checks-placed own-checks-selftest
.PHONY: scan-shift xcheck slvt-share utilization utilization-floorplan
.PHONY: scan-shift-selftest xcheck-selftest slvt-share-selftest utilization-selftest

own-checks: scan-shift xcheck slvt-share utilization utilization-floorplan

# The 850 MHz grade: the same chains and RTL, SLVT up to 35%
own-checks-850:
	$(MAKE) --no-print-directory scan-shift xcheck slvt-share utilization \
	  OWN_ODB=$(FLOW_WORK)/results/asap7/mindanao_sched/eco850/6_final.odb OWN_TAG=eco850

# The 900 MHz grade: the same chains and RTL, SLVT up to 35%
own-checks-900:
	$(MAKE) --no-print-directory scan-shift xcheck slvt-share utilization \
	  OWN_ODB=$(FLOW_WORK)/results/asap7/mindanao_sched/eco900/6_final.odb OWN_TAG=eco900

own-checks-placed:
	$(MAKE) --no-print-directory scan-shift slvt-share utilization utilization-floorplan \
	  OWN_ODB=$(FLOW_RESULTS)/3_place.odb OWN_CHAINS=$(OWN_PLACED_CHAINS) OWN_TAG=placed

own-checks-selftest: scan-shift-selftest xcheck-selftest slvt-share-selftest utilization-selftest

# checks
scan-shift:
	scripts/scan_shift_sim --odb $(OWN_ODB) --chains $(OWN_CHAINS) --platform $(OWN_PLATFORM) \
	  --work $(OWN_WORK)/scan_shift

xcheck:
	scripts/xcheck --platform $(OWN_PLATFORM) --work $(OWN_DIR)/xcheck

slvt-share:
	scripts/slvt_share.py --odb $(OWN_ODB)

utilization:
	scripts/utilization.py --odb $(OWN_ODB)

utilization-floorplan:
	scripts/utilization.py --odb $(OWN_FLOORPLAN_ODB) --range 0.49 0.56

# selftests, each on an input that must fail
# The SI of flop 700 of chain 3 is moved to scan_in[5], so the rest of chain 3
# shifts chain 5's pattern.
scan-shift-selftest:
	mkdir -p $(OWN_SELFTEST)
	test -f $(OWN_SELFTEST_ODB)
	echo 'read_db $(OWN_SELFTEST_ODB); write_verilog $(OWN_SELFTEST)/netlist.v' \
	  | openroad -no_init -no_splash -exit -threads 1 > $(OWN_SELFTEST)/write_netlist.log
	FLOP=$$(awk '$$1 == "chain" { chain = $$2 } chain == 3 && $$1 == "flop" && $$2 == 700 { print $$4 }' \
	  $(OWN_PLACED_CHAINS) | tr -d '\\') awk 'substr($$2, 2) == ENVIRON["FLOP"] { inside = 1 } \
	  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_in[5])"); inside = 0; moved++ } { print } \
	  END { exit moved != 1 }' $(OWN_SELFTEST)/netlist.v > $(OWN_SELFTEST)/netlist_broken.v
	test $$(diff $(OWN_SELFTEST)/netlist.v $(OWN_SELFTEST)/netlist_broken.v | grep -c '^>') -eq 1
	if scripts/scan_shift_sim --netlist $(OWN_SELFTEST)/netlist_broken.v --chains $(OWN_PLACED_CHAINS) \
	  --platform $(OWN_PLATFORM) --work $(OWN_SELFTEST)/scan_shift > $(OWN_SELFTEST)/scan_shift.log 2>&1; then \
	  echo "scan-shift-selftest: the simulation passed a netlist with a broken chain"; exit 1; \
	fi
	grep 'FAIL chains 3 do not shift' $(OWN_SELFTEST)/scan_shift.log
	echo "scan-shift-selftest: the simulation failed as it should"

# The reset of issue_valid is taken out of a copy of the issue stage.
xcheck-selftest:
	mkdir -p $(OWN_SELFTEST)
	sed "/^ *issue_valid <= 1'b0;/d" rtl/sched_issue.sv > $(OWN_SELFTEST)/sched_issue.sv
	test $$(diff rtl/sched_issue.sv $(OWN_SELFTEST)/sched_issue.sv | grep -c '^<') -eq 1
	if scripts/xcheck --platform $(OWN_PLATFORM) --work $(OWN_SELFTEST)/xcheck \
	  --substitute rtl/sched_issue.sv=$(OWN_SELFTEST)/sched_issue.sv > $(OWN_SELFTEST)/xcheck.log 2>&1; then \
	  echo "xcheck-selftest: the check passed an issue_valid without reset"; exit 1; \
	fi
	grep 'FAIL .* were X or Z' $(OWN_SELFTEST)/xcheck.log
	echo "xcheck-selftest: the check failed as it should"

slvt-share-selftest:
	mkdir -p $(OWN_SELFTEST)
	if scripts/slvt_share.py --odb $(OWN_SELFTEST_ODB) --limit 0 > $(OWN_SELFTEST)/slvt_share.log 2>&1; then \
	  echo "slvt-share-selftest: the check passed SLVT cells under a limit of 0%"; exit 1; \
	fi
	grep 'FAIL SLVT is' $(OWN_SELFTEST)/slvt_share.log
	echo "slvt-share-selftest: the check failed as it should"

utilization-selftest:
	mkdir -p $(OWN_SELFTEST)
	if scripts/utilization.py --odb $(OWN_FLOORPLAN_ODB) --range 0.99 1.00 > $(OWN_SELFTEST)/utilization.log 2>&1; then \
	  echo "utilization-selftest: the check passed a floorplan against a band of 99% to 100%"; exit 1; \
	fi
	grep 'FAIL .* is outside' $(OWN_SELFTEST)/utilization.log
	echo "utilization-selftest: the check failed as it should"
