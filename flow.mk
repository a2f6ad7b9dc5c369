# ==============================================================
# flow.mk  Synthesis and placement stages of bahia_cfar
# ==============================================================

FLOW_BUILD  ?= build/flow
FLOW_CONFIG := flow/config.mk
FLOW_CORES  := 6
ROUTE_CORES ?= 12
PLACED_ODB  := $(FLOW_BUILD)/3_3_dpl.odb

# Checks read the legalized database, since global placement may leave
# cells inside a halo that detailed placement then moves out
CHECK_ODB   ?= $(PLACED_ODB)

ORFS_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/bahia_cfar/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
         NUM_CORES=$(FLOW_CORES) YOSYS_EXE=$(shell command -v yosys) \
         OPENROAD_EXE=$(shell command -v openroad) $(if $(FLOW_RTL),VERILOG_FILES="$(FLOW_RTL)")

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# A stage is redone when the content of one of its inputs changes, not
# its date. Each input has a stamp with its checksum, rewritten only
# when the checksum differs.
STAMPS = $(FLOW_BUILD)/stamps
stamp  = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE

# RTL as synthesis reads it, unless FLOW_RTL names other sources
FLOW_RTL_FILES = $(or $(FLOW_RTL),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(wildcard rtl/*.sv))
FLOW_SDC       = constraints/func.sdc constraints/bahia_cfar.sdc
STAGE_COMMON   = $(call stamp,flow/stage.tcl $(FLOW_CONFIG) $(FLOW_SDC))
LAYOUT_COMMON  = $(STAGE_COMMON) $(call stamp,flow/layout.mk constraints/shift.sdc)

.PHONY: synth floorplan scan pdn spares gpl repair dpl place cts grt route antenna eco final check-floorplan check-floorplan-bad picture sizing report-paths report-paths-bad clock-report picture-layout

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(call stamp,$(FLOW_RTL_FILES) flow/synth.tcl $(FLOW_CONFIG) $(FLOW_SDC))
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	python3 flow/cell_count.py $(FLOW_BUILD)/reports/ihp-sg13g2/bahia_cfar/base/synth_stat.txt \
	  | tee $(FLOW_BUILD)/reports/1_synth.rpt

# --------------------------------------------------------------
# Stages in OpenROAD
# --------------------------------------------------------------

define stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(2).odb $(call stamp,flow/$(3).tcl $(4)) $(STAGE_COMMON)
	$$(ORFS) run RUN_SCRIPT=flow/$(3).tcl RUN_LOG_NAME_STEM=$(1)
endef

define layout_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(2).odb $(call stamp,flow/$(3).tcl $(4)) $(LAYOUT_COMMON)
	$$(ORFS) run RUN_SCRIPT=flow/$(3).tcl RUN_LOG_NAME_STEM=$(1) NUM_CORES=$(5)
endef

$(eval $(call stage,2_1_floorplan,1_synth,floorplan,))
$(eval $(call stage,2_2_scan,2_1_floorplan,scan,))
$(eval $(call stage,2_3_pdn,2_2_scan,pdn,))
$(eval $(call stage,2_4_spares,2_3_pdn,spares,))
$(eval $(call stage,3_1_gpl,2_4_spares,gpl,flow/stitch.tcl))
$(eval $(call stage,3_2_repair,3_1_gpl,repair,))
$(eval $(call stage,3_3_dpl,3_2_repair,dpl,))
$(eval $(call layout_stage,4_1_cts,3_3_dpl,cts,,$(FLOW_CORES)))
$(eval $(call layout_stage,5_1_grt,4_1_cts,grt,flow/diodes.tcl,$(FLOW_CORES)))
$(eval $(call layout_stage,5_2_route,5_1_grt,route,,$(ROUTE_CORES)))
$(eval $(call layout_stage,5_3_antenna,5_2_route,antenna,flow/reroute.tcl,$(ROUTE_CORES)))
$(eval $(call layout_stage,5_4_eco,5_3_antenna,eco,flow/reroute.tcl flow/rc_corners.tcl flow/diodes.tcl,$(ROUTE_CORES)))
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_antenna.spef
$(eval $(call layout_stage,6_final,5_4_eco,final,flow/rc_corners.tcl,$(FLOW_CORES)))

# Parasitics of the antenna stage for the ECO, extracted in a session
# of their own
$(FLOW_BUILD)/5_3_antenna.spef: $(FLOW_BUILD)/5_3_antenna.odb $(call stamp,flow/extract.tcl)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_3_extract

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan:      $(FLOW_BUILD)/2_2_scan.odb
pdn:       $(FLOW_BUILD)/2_3_pdn.odb
spares:    $(FLOW_BUILD)/2_4_spares.odb
gpl:       $(FLOW_BUILD)/3_1_gpl.odb
repair:    $(FLOW_BUILD)/3_2_repair.odb
dpl:       $(PLACED_ODB)
place:     dpl
cts:       $(FLOW_BUILD)/4_1_cts.odb
grt:       $(FLOW_BUILD)/5_1_grt.odb
route:     $(FLOW_BUILD)/5_2_route.odb
antenna:   $(FLOW_BUILD)/5_3_antenna.odb
eco:       $(FLOW_BUILD)/5_4_eco.odb
final:     $(FLOW_BUILD)/6_final.odb

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The checks and reports read a database that is already built. They
# never rebuild it, so that a report can't start a flow run.
check-floorplan:
	test -f $(CHECK_ODB)
	FLOOR_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a database with one bank moved off its row and
# one cap_out pin moved, and on exactly those checks.
FLOOR_BAD_LOG = $(FLOW_BUILD)/logs/ihp-sg13g2/bahia_cfar/base/check_floorplan_bad.log

check-floorplan-bad:
	test -f $(CHECK_ODB)
	-FLOOR_ODB=$(CHECK_ODB) FLOOR_EDIT=tests/cases/floorplan/move_macro.tcl \
	  $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad
	grep -q "^FAIL macro_rows" $(FLOOR_BAD_LOG)
	grep -q "^FAIL passthrough_x" $(FLOOR_BAD_LOG)
	grep -q "^FLOORPLAN CHECK FAILED" $(FLOOR_BAD_LOG)
	@echo "check-floorplan-bad: the bad floorplan failed as expected"

# --------------------------------------------------------------
# Placement picture
# --------------------------------------------------------------

doc/img/placement.png: flow/picture.tcl
	test -f $(PLACED_ODB)
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 flow/picture.tcl

# The routed picture leaves the top-metal grid out so that the signal
# routing shows
doc/img/layout.png: flow/picture.tcl
	test -f $(FLOW_BUILD)/6_final.odb
	PICTURE_ODB=$(FLOW_BUILD)/6_final.odb PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 flow/picture.tcl

# The clock picture shows clk_core and clk_cap wiring alone, with the
# tree's buffers and the clock gates coloured
doc/img/clock_tree.png: flow/picture.tcl
	test -f $(FLOW_BUILD)/6_final.odb
	PICTURE_ODB=$(FLOW_BUILD)/6_final.odb PICTURE_PNG=$@ PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 flow/picture.tcl

picture: doc/img/placement.png
picture-layout: doc/img/layout.png doc/img/clock_tree.png

# --------------------------------------------------------------
# Sizing: cell count at each REF_CELLS value
# --------------------------------------------------------------

SIZE_VALUES ?= 6 8 10 12

sizing:
	for value in $(SIZE_VALUES); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	    WORK_HOME=build/size/r$$value FLOW_BUILD=build/size/r$$value NUM_CORES=2 \
	    YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
	    VERILOG_TOP_PARAMS="REF_CELLS $$value" synth > build/size/r$$value.log 2>&1 || exit 1; \
	  echo "REF_CELLS $$value"; \
	  python3 flow/cell_count.py build/size/r$$value/reports/ihp-sg13g2/bahia_cfar/base/synth_stat.txt; \
	done | tee build/size/sizing.rpt

# --------------------------------------------------------------
# Placed timing report
# --------------------------------------------------------------

REPORT_ODB ?= $(PLACED_ODB)

RESERVE_NS ?= 0.6

report-paths:
	test -f $(REPORT_ODB)
	REPORT_ODB=$(REPORT_ODB) RESERVE_NS=$(RESERVE_NS) \
	  $(ORFS) run RUN_SCRIPT=flow/report_paths.tcl RUN_LOG_NAME_STEM=report_paths

# A reserve of more than a period can't be met, so the report must fail
report-paths-bad:
	test -f $(REPORT_ODB)
	if REPORT_ODB=$(REPORT_ODB) RESERVE_NS=9.0 \
	  $(ORFS) run RUN_SCRIPT=flow/report_paths.tcl RUN_LOG_NAME_STEM=report_paths_bad; then \
	  echo "report-paths-bad: a 9 ns reserve passed"; exit 1; fi
	grep -q "FLW-0051" $(FLOW_BUILD)/logs/ihp-sg13g2/bahia_cfar/base/report_paths_bad.log
	@echo "report-paths-bad: the report failed as expected"

# --------------------------------------------------------------
# Clock tree report
# --------------------------------------------------------------

CLOCK_ODB ?= $(FLOW_BUILD)/6_final.odb

clock-report:
	test -f $(CLOCK_ODB)
	CLOCK_ODB=$(CLOCK_ODB) $(ORFS) run RUN_SCRIPT=flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# The final stage writes these views with its database
$(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb ;
