# ==============================================================
# area.mk  Standard-cell area by group at every stage
# ==============================================================

SA_FLOW     ?= build/sa/flow
AREA_FLOW   ?= $(SA_FLOW)
AREA_STAGES ?= 1_synth 2_1_floorplan 2_2_scan 2_3_pdn 2_4_spares 3_1_gpl 3_2_repair 3_3_dpl \
               4_1_cts 5_1_grt 5_2_route 5_3_antenna 5_4_eco1 5_4_eco2 5_4_eco3 5_4_eco 6_final
# A folder named flow takes its parent's name, and A's build/flow is a
AREA_NAME   ?= $(or $(filter-out build,$(notdir $(patsubst %/flow,%,$(AREA_FLOW)))),a)
AREA_LOGS   ?= build/sa_checks/area/$(AREA_NAME)
AREA_EDIT   ?=

# The released flows and the one being laid out are read only, so their
# tables go to the checks folder. Folders are compared as real paths,
# since build is a link.
AREA_READ_ONLY = $(foreach folder,build/flow build/sa build/lp build/hs,$(if $(realpath $(folder)),$(realpath $(folder))/%))
AREA_REPORT   ?= $(if $(filter $(AREA_READ_ONLY),$(realpath $(AREA_FLOW))/),build/sa_checks/area_by_stage_$(AREA_NAME).txt,$(AREA_FLOW)/reports/area_by_stage.txt)
AREA_PRESENT   = $(foreach stage,$(AREA_STAGES),$(if $(wildcard $(AREA_FLOW)/$(stage).odb),$(stage)))
AREA_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: sa-area sa-area-bad

sa-area:
	@test -n "$(AREA_PRESENT)" || { echo "sa-area: no stage database in $(AREA_FLOW)"; exit 1; }
	@mkdir -p $(AREA_LOGS) $(dir $(AREA_REPORT))
	@rm -f $(AREA_REPORT)
	@for stage in $(AREA_PRESENT); do \
	  AREA_ODB=$(AREA_FLOW)/$$stage.odb AREA_EDIT=$(AREA_EDIT) \
	    openroad -no_init -exit -threads 2 sa/area_groups.tcl > $(AREA_LOGS)/$$stage.log 2>&1 \
	    || { grep -E "^(unclassified|area_groups|Error)" $(AREA_LOGS)/$$stage.log; \
	         echo "sa-area: $$stage failed, see $(AREA_LOGS)/$$stage.log"; exit 1; }; \
	  echo "sa-area: $$stage"; \
	done
	python3 sa/area_table.py --flow $(AREA_FLOW) $(foreach stage,$(AREA_PRESENT),$(AREA_LOGS)/$(stage).log) \
	  > $(AREA_REPORT).part
	mv $(AREA_REPORT).part $(AREA_REPORT)
	@cat $(AREA_REPORT)

# --------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------

# The target must fail on a file that is no database, and on the last
# stage database of the flow with one cell added that no rule knows
AREA_BAD = build/sa_checks/area_bad

sa-area-bad:
	@test -n "$(AREA_PRESENT)" || { echo "sa-area-bad: no stage database in $(AREA_FLOW)"; exit 1; }
	@mkdir -p $(AREA_BAD)/unreadable
	echo "not a database" > $(AREA_BAD)/unreadable/1_synth.odb
	! $(AREA_MAKE) sa-area AREA_FLOW=$(AREA_BAD)/unreadable AREA_LOGS=$(AREA_BAD)/unreadable_logs \
	  AREA_REPORT=$(AREA_BAD)/unreadable.txt > $(AREA_BAD)/unreadable.log 2>&1
	grep -q "^sa-area: 1_synth failed" $(AREA_BAD)/unreadable.log
	test ! -f $(AREA_BAD)/unreadable.txt
	! $(AREA_MAKE) sa-area AREA_STAGES=$(lastword $(AREA_PRESENT)) AREA_EDIT=tests/cases/area/stray_cell.tcl \
	  AREA_LOGS=$(AREA_BAD)/stray_logs AREA_REPORT=$(AREA_BAD)/stray.txt > $(AREA_BAD)/stray.log 2>&1
	grep -q "^unclassified: stray_cell (sg13g2_buf_2)$$" $(AREA_BAD)/stray.log
	test ! -f $(AREA_BAD)/stray.txt
	@echo "sa-area-bad: the unreadable database and the stray cell failed, as expected"
