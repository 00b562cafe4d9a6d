# Floorplan and scan targets on the placed database

CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains_placed.txt
CHECK_DIR := build/check_floorplan
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS)

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan: $(CHECK_ODB)
	$(CHECK_FLOORPLAN) --config flow/config.mk

# The same database with a config.mk that routes on M8 must fail.
check-floorplan-selftest: $(CHECK_ODB)
	mkdir -p $(CHECK_DIR)
	sed -E 's/^(export +MAX_ROUTING_LAYER *[?:]?= *).*/\1M8/' flow/config.mk > $(CHECK_DIR)/config_m8.mk
	grep -Eq '^export +MAX_ROUTING_LAYER *[?:]?= *M8$$' $(CHECK_DIR)/config_m8.mk
	if $(CHECK_FLOORPLAN) --config $(CHECK_DIR)/config_m8.mk > $(CHECK_DIR)/selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a config.mk with MAX_ROUTING_LAYER = M8"; exit 1; \
	fi
	grep '^FAIL routing layers:' $(CHECK_DIR)/selftest.log
	echo "check-floorplan-selftest: the check failed as it should"
