# ==============================================================
# floorplan_check.mk  Floorplan check of bahia_cfar-sa
# ==============================================================

SA_FLOW        ?= build/sa/flow
SA_CONFIG      ?= sa/config.mk
SA_FLOOR_BUILD ?= build/sa_checks/floorplan
SA_FLOOR_LOGS   = $(SA_FLOOR_BUILD)/logs/ihp-sg13g2/bahia_cfar/base

# CHECK_ODB is taken only from the command line or the environment,
# since flow.mk gives it A's placed database as its default
SA_FLOOR_ODB = $(if $(filter command line environment,$(origin CHECK_ODB)),$(CHECK_ODB),$(SA_FLOW)/3_3_dpl.odb)

# ORFS with the compact derivative's settings and a work folder of its
# own, so that its logs and folders stay out of the flow's build folder.
# The check script reads nothing from the flow folder but the database.
SA_FLOOR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(SA_CONFIG) WORK_HOME=$(SA_FLOOR_BUILD) FLOW_BUILD=$(SA_FLOOR_BUILD) \
                  NUM_CORES=2 YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)

.PHONY: sa-check-floorplan sa-check-floorplan-bad

sa-check-floorplan:
	test -f $(SA_FLOOR_ODB)
	FLOOR_ODB=$(SA_FLOOR_ODB) FLOOR_EDIT= \
	  $(SA_FLOOR_ORFS) run RUN_SCRIPT=sa/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# --------------------------------------------------------------
# Bad floorplans
# --------------------------------------------------------------

# Name, edit, extra settings, and the checks that must fail. The checks
# named must pass on the database itself and fail on the edited one,
# and every other check keeps its verdict.
define sa_floor_case
	rm -f $(SA_FLOOR_LOGS)/check_floorplan_$(1).log
	-FLOOR_ODB=$(SA_FLOOR_ODB) FLOOR_EDIT=$(2) $(3) \
	  $(SA_FLOOR_ORFS) run RUN_SCRIPT=sa/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(1) > /dev/null
	grep -q "^FLOORPLAN CHECK FAILED" $(SA_FLOOR_LOGS)/check_floorplan_$(1).log
	for check in $(4); do \
	  grep -q "^PASS $$check " $(SA_FLOOR_LOGS)/check_floorplan_base.log \
	    || { echo "sa-check-floorplan-bad: $$check does not pass on $(SA_FLOOR_ODB)"; exit 1; }; \
	done
	awk -v checks=" $(4) " '/^(PASS|FAIL) / { print $$2, (index(checks, " " $$2 " ") ? "FAIL" : $$1) }' \
	  $(SA_FLOOR_LOGS)/check_floorplan_base.log > $(SA_FLOOR_BUILD)/$(1).expected
	awk '/^(PASS|FAIL) / { print $$2, $$1 }' $(SA_FLOOR_LOGS)/check_floorplan_$(1).log > $(SA_FLOOR_BUILD)/$(1).seen
	diff $(SA_FLOOR_BUILD)/$(1).expected $(SA_FLOOR_BUILD)/$(1).seen
	@echo "sa-check-floorplan-bad: $(1) failed on $(4), as expected"
endef

# A bank moved off its row, and out of its halo blockage with it, and
# one cap_out pin moved; then the utilization taken to 61% and to 72%,
# under and over the window
sa-check-floorplan-bad:
	test -f $(SA_FLOOR_ODB)
	rm -f $(SA_FLOOR_LOGS)/check_floorplan_base.log
	-FLOOR_ODB=$(SA_FLOOR_ODB) FLOOR_EDIT= \
	  $(SA_FLOOR_ORFS) run RUN_SCRIPT=sa/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_base > /dev/null
	grep -q "^FLOORPLAN CHECK" $(SA_FLOOR_LOGS)/check_floorplan_base.log
	$(call sa_floor_case,move_macro,tests/cases/floorplan/move_macro.tcl,,halos macro_rows passthrough_x)
	$(call sa_floor_case,under_window,tests/cases/floorplan/utilization.tcl,FLOOR_UTILIZATION=61,utilization)
	$(call sa_floor_case,over_window,tests/cases/floorplan/utilization.tcl,FLOOR_UTILIZATION=72,utilization)
