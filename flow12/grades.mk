# Mindanao-SCHED revision 1.2: the 850 and 900 MHz grades on base 1.2
#
# Included by base12.mk. The 900 MHz grade is a timing ECO on base 1.2's
# routed database (base12/5_route.odb, the database that base 1.2's final
# stage reads), in a flow variant of its own (eco900_12), under the rules of
# the grades of revision 1.1: the netlist function, scan chains, macros, pins
# and the M8 and M9 grid stay, at most 5% of the base's cells are touched,
# SLVT stays within 35%, and hold is met. The 850 MHz grade is base 1.2's
# own database: its round (make -f base12.mk eco850-12, the same round with
# the 850 MHz constraints) swapped nothing, since base 1.2 meets 1.1765 ns
# (run record signoff_850_12), so sign-off and the own checks run on base
# 1.2's final database with the 850 MHz configuration.
#
# Round 1 of a grade is the 900 MHz round script of revision 1.1
# (eco/round1_900_vt.tcl) with the grade's constraints: Vt swaps only, timed
# as sign-off times (the database's own extraction, the constraints sourced
# after it, sign-off's sequential Liberty). A swap that takes a cell's hold
# slack below the smaller of its old value and 5 ps at any corner is undone:
# 5 ps, not revision 1.1's 3, since the round's three-corner session reads
# port paths up to 2.6 ps from sign-off's one-corner sessions (run record
# stage_view_base12). After the round, the 1.2 view (flow12/scripts/view.tcl)
# times the result in one session per corner in both modes.

G12_SCRIPT := eco/round1_900_vt.tcl
G12_HOLD_MARGIN := 5
G12_SETUP_MARGIN := 5
G12_ENV = ECO900_LIBS_SS="$(strip $(call eco900_libs,SS))" ECO900_LIBS_TT="$(strip $(call eco900_libs,TT))" \
  ECO900_LIBS_FF="$(strip $(call eco900_libs,FF))" ECO900_HOLD_MARGIN=$(G12_HOLD_MARGIN) \
  ECO900_SETUP_MARGIN=$(G12_SETUP_MARGIN)

# $(1) the grade (850 or 900)
define grade12_rule
G12_VARIANT_$(1) := eco$(1)_12
G12_RESULTS_$(1) := $$(FLOW_WORK)/results/asap7/mindanao_sched/eco$(1)_12
G12_SDC_$(1) := constraints/mindanao_sched_func_$(1).sdc
ORFS_G12_$(1) = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/flow12/config.mk \
  WORK_HOME=$$(FLOW_WORK) FLOW_VARIANT=eco$(1)_12 NUM_CORES=$$(FLOW_CORES) DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
  MINDANAO_FUNC_SDC=$$(CURDIR)/constraints/mindanao_sched_func_$(1).sdc
G12_ROUND1_INPUTS_$(1) = $$(B12_RESULTS)/5_route.odb flow12/grades.mk $$(G12_SCRIPT) eco/eco900.tcl \
  constraints/mindanao_sched_func_$(1).sdc $$(ECO900_SEQ_LIBS)

$$(FLOW_STAMPS)/g12_$(1)_round1.md5: $$(B12_RESULTS)/5_route.odb $$(ECO900_SEQ_LIBS) FORCE
	$$(call stamp,$$@,$$(G12_ROUND1_INPUTS_$(1)),libraries)

# round 1: Vt swaps on a copy of base 1.2's routed database
$$(G12_RESULTS_$(1))/5_1_round1.odb: $$(FLOW_STAMPS)/g12_$(1)_round1.md5
	mkdir -p $$(G12_RESULTS_$(1)) $$(FLOW_WORK)/logs/asap7/mindanao_sched/eco$(1)_12 \
	  $$(FLOW_WORK)/reports/asap7/mindanao_sched/eco$(1)_12 $$(FLOW_WORK)/objects/asap7/mindanao_sched/eco$(1)_12
	cp $$(B12_RESULTS)/5_route.odb $$(G12_RESULTS_$(1))/5_0_base.odb
	$$(G12_ENV) ECO900_SDC=$$(CURDIR)/$$(G12_SDC_$(1)) ECO900_INPUT=5_0_base.odb ECO900_OUTPUT=5_1_round1 \
	  $$(ORFS_G12_$(1)) run RUN_SCRIPT=$$(CURDIR)/$$(G12_SCRIPT) RUN_LOG_NAME_STEM=5_1_round1

# the round's database in sign-off's view, one session per corner, both modes
.PHONY: view-$(1)-12
view-$(1)-12: $$(G12_RESULTS_$(1))/5_1_round1.odb
	$$(G12_ENV) VIEW_ODB=5_1_round1.odb VIEW_SDC=$$(CURDIR)/$$(G12_SDC_$(1)) VIEW_LABEL=view_round1 \
	  FLOW12_SHIFT_SDC=$$(CURDIR)/constraints/mindanao_sched_shift.sdc \
	  $$(ORFS_G12_$(1)) run RUN_SCRIPT=$$(CURDIR)/flow12/scripts/view.tcl RUN_LOG_NAME_STEM=5_1_view_round1

# the last round's database through fill, final report and GDS
$$(G12_RESULTS_$(1))/6_final.gds: $$(G12_RESULTS_$(1))/5_1_round1.odb
	cp $$(G12_RESULTS_$(1))/5_1_round1.odb $$(G12_RESULTS_$(1))/5_route.odb
	cp $$(G12_RESULTS_$(1))/5_1_round1.sdc $$(G12_RESULTS_$(1))/5_route.sdc
	$$(ORFS_G12_$(1)) do-finish
	$$(ORFS_G12_$(1)) do-gds

.PHONY: eco$(1)-12
eco$(1)-12: $$(G12_RESULTS_$(1))/6_final.gds
endef

$(eval $(call grade12_rule,850))
$(eval $(call grade12_rule,900))

# sign-off and the own checks (the same chains as base 1.2 and the same RTL,
# SLVT up to 35%) of each grade: the 850 MHz grade on base 1.2's final
# database, the 900 MHz grade on its round's
.PHONY: own-checks-850-12 own-checks-900-12 signoff-850-12 signoff-900-12
own-checks-850-12:
	$(MAKE) --no-print-directory -f base12.mk scan-shift xcheck slvt-share utilization \
	  OWN_ODB=$(B12_RESULTS)/6_final.odb OWN_CHAINS=$(B12_RESULTS)/scan_chains.txt OWN_TAG=base12_850

own-checks-900-12:
	$(MAKE) --no-print-directory -f base12.mk scan-shift xcheck slvt-share utilization \
	  OWN_ODB=$(G12_RESULTS_900)/6_final.odb OWN_CHAINS=$(B12_RESULTS)/scan_chains.txt OWN_TAG=eco900_12

signoff-850-12: final12
	status=0; \
	signoff run signoff/mindanao_sched_850_12.toml --out build/signoff/mindanao_sched_850_12 -j 8 $(SIGNOFF12_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f base12.mk own-checks-850-12 || status=1; \
	exit $$status

signoff-900-12: eco900-12
	status=0; \
	signoff run signoff/mindanao_sched_900_12.toml --out build/signoff/mindanao_sched_900_12 -j 8 $(SIGNOFF12_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f base12.mk own-checks-900-12 || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Revision 1.2 whole: base 1.2 and both grades, each signed off and checked
# by the own checks; SIGNOFF12_FLAGS=--record adds their rows to
# runs/signoff.csv. Base 1.2 is built to its routed database first; then
# base 1.2's final stage, sign-off and own checks run beside the 900 MHz
# round (each make is told with -o that the routed database is done, so
# that neither checks the stages before it while the other runs); then the
# grades' sign-off runs and own checks, one after another, since each
# sign-off run with --record writes the same file. A failing revision does
# not stop the next.
G12_LOGS := build/signoff12_logs
.PHONY: signoff-all-12
signoff-all-12:
	$(MAKE) --no-print-directory -f base12.mk swap12
	mkdir -p $(G12_LOGS)
	pids=""; \
	for target in signoff-12 eco900-12; do \
	  $(MAKE) --no-print-directory -f base12.mk -o $(B12_RESULTS)/5_route.odb $$target > $(G12_LOGS)/$$target.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for target in signoff-12 eco900-12; do echo "== $$target"; tail -n 40 $(G12_LOGS)/$$target.log; done; \
	for target in signoff-850-12 signoff-900-12; do \
	  $(MAKE) --no-print-directory -f base12.mk -o $(B12_RESULTS)/5_route.odb $$target || status=1; \
	done; \
	exit $$status

# excerpts of the three 1.2 revisions' sign-off timing for runs/
.PHONY: timing-excerpts-12
timing-excerpts-12:
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_12 --run signoff_base12 --out runs/timing_base12.rst
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_850_12 --run signoff_850_12 --out runs/timing_850_12.rst
	scripts/timing_excerpt.py --signoff build/signoff/mindanao_sched_900_12 --run signoff_900_12 --out runs/timing_900_12.rst
