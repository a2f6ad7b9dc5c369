# ==============================================================
# lp.mk  Flow of the low-power derivative bahia_cfar-lp
# ==============================================================

# The derivative is synthesized from B's patched tree and laid out in a
# build folder of its own. Stages that it changes read the scripts in
# lp/, the others A's scripts in flow/, so that A's and B's stage
# inputs keep their release 1.0 content.
LP_BUILD       := build/lp
LP_FLOW        := $(LP_BUILD)/flow
LP_CONFIG      := lp/config.mk
LP_CORES       ?= 6
LP_ROUTE_CORES ?= 12
LP_RESULTS      = $(LP_FLOW)/results/ihp-sg13g2/bahia_cfar/base
LP_LOGS         = $(LP_FLOW)/logs/ihp-sg13g2/bahia_cfar/base
LP_ODB         := $(LP_FLOW)/6_final.odb

LP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LP_CONFIG) WORK_HOME=$(LP_FLOW) FLOW_BUILD=$(LP_FLOW) \
            NUM_CORES=$(LP_CORES) YOSYS_EXE=$(shell command -v yosys) \
            OPENROAD_EXE=$(shell command -v openroad)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-final lp-gds lp-views lp-picture \
        lp-reset-xcheck lp-clock-report signoff-lp

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

LP_STAMPS = $(LP_FLOW)/stamps
lp_stamp  = $(addprefix $(LP_STAMPS)/,$(addsuffix .sha256,$(1)))

$(LP_STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

LP_COMMON = $(call lp_stamp,flow/stage.tcl $(LP_CONFIG) $(FLOW_SDC))
LP_LAYOUT = $(LP_COMMON) $(call lp_stamp,lp/layout.mk constraints/shift.sdc)

# --------------------------------------------------------------
# Synthesis of B's patched tree
# --------------------------------------------------------------

# The tree's checksum list stands for its sources
$(LP_FLOW)/1_synth.odb: $(STEPPING_B_DESIGN) $(call lp_stamp,$(STEPPING_B_BUILD)/sources.sha256 \
    lp/synth.tcl flow/synth.tcl $(LP_CONFIG) $(FLOW_SDC))
	rm -f $(LP_RESULTS)/1_*
	$(LP_ORFS) synth VERILOG_FILES="$$(jq -r '.files | join(" ")' $(STEPPING_B_DESIGN))"
	cp $(LP_RESULTS)/1_2_yosys.v $(LP_FLOW)/1_synth.v
	cp $(LP_RESULTS)/1_synth.odb $@
	python3 flow/cell_count.py $(LP_FLOW)/reports/ihp-sg13g2/bahia_cfar/base/synth_stat.txt \
	  | tee $(LP_FLOW)/reports/1_synth.rpt

$(LP_FLOW)/1_synth.v: $(LP_FLOW)/1_synth.odb ;

# --------------------------------------------------------------
# Stages in OpenROAD
# --------------------------------------------------------------

# Target, input, script, other inputs, threads, and the common stamps:
# the layout settings count from the clock tree on
define lp_stage
$(LP_FLOW)/$(1).odb: $(LP_FLOW)/$(2).odb $(call lp_stamp,$(3) $(4)) $(6)
	$$(LP_ORFS) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(1) NUM_CORES=$(5)
endef

$(eval $(call lp_stage,2_1_floorplan,1_synth,lp/floorplan.tcl,views/bahia_cfar.lef,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,2_2_scan,2_1_floorplan,flow/scan.tcl,,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,2_3_pdn,2_2_scan,lp/pdn.tcl,,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,2_4_spares,2_3_pdn,flow/spares.tcl,,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,3_1_gpl,2_4_spares,flow/gpl.tcl,flow/stitch.tcl,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,3_2_repair,3_1_gpl,lp/repair.tcl,,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,3_3_dpl,3_2_repair,flow/dpl.tcl,,$(LP_CORES),$(LP_COMMON)))
$(eval $(call lp_stage,4_1_cts,3_3_dpl,lp/cts.tcl,,$(LP_CORES),$(LP_LAYOUT)))
$(eval $(call lp_stage,5_1_grt,4_1_cts,lp/grt.tcl,,$(LP_CORES),$(LP_LAYOUT)))
$(eval $(call lp_stage,5_2_route,5_1_grt,flow/route.tcl,,$(LP_ROUTE_CORES),$(LP_LAYOUT)))
$(eval $(call lp_stage,5_3_antenna,5_2_route,flow/antenna.tcl,flow/reroute.tcl,$(LP_ROUTE_CORES),$(LP_LAYOUT)))
$(eval $(call lp_stage,6_final,5_4_eco,flow/final.tcl,flow/rc_corners.tcl,$(LP_CORES),$(LP_LAYOUT)))

# Three ECO rounds, each on the parasitics of its input, extracted in a
# session of their own, with the settings of lp/eco.mk. The first two
# balance the tree and repair; the third repairs only. In lp-3 the
# second round's balance and reroute left an input hold path at
# +0.0298 ns, below the 0.030 ns target, that it had repaired to the
# 0.08 ns margin on its input's extraction; the third round changes no
# clock net, so the arrivals it repairs against stay.
include lp/eco.mk
LP_ECO_INPUTS = $(call lp_stamp,lp/eco.tcl lp/balance.tcl lp/eco.mk flow/reroute.tcl flow/rc_corners.tcl) $(LP_LAYOUT)

$(LP_FLOW)/5_4_eco1.odb: $(LP_FLOW)/5_3_antenna.odb $(LP_FLOW)/5_3_antenna.spef $(LP_ECO_INPUTS)
	ECO_INPUT=5_3_antenna ECO_OUTPUT=5_4_eco1 LP_ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) \
	  $(LP_ORFS) run RUN_SCRIPT=lp/eco.tcl RUN_LOG_NAME_STEM=5_4_eco1 NUM_CORES=$(LP_ROUTE_CORES)

$(LP_FLOW)/5_4_eco2.odb: $(LP_FLOW)/5_4_eco1.odb $(LP_FLOW)/5_4_eco1.spef $(LP_ECO_INPUTS)
	ECO_INPUT=5_4_eco1 ECO_OUTPUT=5_4_eco2 LP_ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) \
	  $(LP_ORFS) run RUN_SCRIPT=lp/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 NUM_CORES=$(LP_ROUTE_CORES)

$(LP_FLOW)/5_4_eco3.odb: $(LP_FLOW)/5_4_eco2.odb $(LP_FLOW)/5_4_eco2.spef $(LP_ECO_INPUTS)
	ECO_INPUT=5_4_eco2 ECO_OUTPUT=5_4_eco3 LP_ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) LP_ECO_BALANCE_ROUNDS=0 \
	  $(LP_ORFS) run RUN_SCRIPT=lp/eco.tcl RUN_LOG_NAME_STEM=5_4_eco3 NUM_CORES=$(LP_ROUTE_CORES)

# The last repairs (lp/fix.tcl, settings in lp/fix.mk) on the third
# round's extraction: clock slew at the registers and SRAM outputs over
# their capacitance limit, which lp-3's sign-off found after the rounds
include lp/fix.mk
$(LP_FLOW)/5_4_eco.odb: $(LP_FLOW)/5_4_eco3.odb $(LP_FLOW)/5_4_eco3.spef \
    $(call lp_stamp,lp/fix.tcl lp/fix.mk lp/balance.tcl flow/reroute.tcl flow/rc_corners.tcl) $(LP_LAYOUT)
	$(LP_ORFS) run RUN_SCRIPT=lp/fix.tcl RUN_LOG_NAME_STEM=5_4_fix NUM_CORES=$(LP_ROUTE_CORES)

$(LP_FLOW)/%.spef: $(LP_FLOW)/%.odb $(call lp_stamp,flow/extract.tcl)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(LP_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$*_extract

$(LP_FLOW)/6_final.def $(LP_FLOW)/6_final.v $(LP_FLOW)/6_final.spef: $(LP_ODB) ;

lp-synth:     $(LP_FLOW)/1_synth.odb
lp-floorplan: $(LP_FLOW)/2_1_floorplan.odb
lp-place:     $(LP_FLOW)/3_3_dpl.odb
lp-cts:       $(LP_FLOW)/4_1_cts.odb
lp-grt:       $(LP_FLOW)/5_1_grt.odb
lp-route:     $(LP_FLOW)/5_2_route.odb
lp-final:     $(LP_ODB)

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# The GDS rules of gds.mk on the derivative's folder. Only GDS_BUILD is
# passed, so that the flow's own stage rules keep to A's folder.
lp-gds: $(LP_ODB)
	$(MAKE) --no-print-directory gds GDS_BUILD=$(LP_FLOW)

# --------------------------------------------------------------
# Hand-off views and pictures
# --------------------------------------------------------------

# The view rules of views.mk on the derivative's folder, one corner and
# mode a session, with its own reference registers. They read the final
# database and never rebuild it.
LP_VIEW_DIR ?= build/views_lp
LP_IN_FOLDER = FLOW_BUILD=$(LP_FLOW) FLOW_CONFIG=$(LP_CONFIG)

lp-views: lp-gds
	$(MAKE) --no-print-directory views $(LP_IN_FOLDER) VIEW_DIR=$(LP_VIEW_DIR)

doc/img/lp_layout.png: lp/picture.tcl $(LP_ODB)
	PICTURE_ODB=$(LP_ODB) PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 lp/picture.tcl

doc/img/lp_clock_tree.png: lp/picture.tcl $(LP_ODB)
	PICTURE_ODB=$(LP_ODB) PICTURE_PNG=$@ PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 lp/picture.tcl

lp-picture: doc/img/lp_layout.png doc/img/lp_clock_tree.png

# --------------------------------------------------------------
# Clock report
# --------------------------------------------------------------

# A's report in the derivative's copy (lp/clock_report.tcl), which
# counts delay cells in the tree with the buffers
LP_CLOCK_ODB ?= $(LP_ODB)

lp-clock-report:
	test -f $(LP_CLOCK_ODB)
	CLOCK_ODB=$(LP_CLOCK_ODB) $(LP_ORFS) run RUN_SCRIPT=lp/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# --------------------------------------------------------------
# Reset check of the derivative's RTL
# --------------------------------------------------------------

# The check reads design.json where it stands, so a copy runs in B's
# patched tree
lp-reset-xcheck: $(STEPPING_B_DESIGN)
	install -D -m 755 scripts/reset_xcheck.sh $(STEPPING_B_TREE)/scripts/reset_xcheck.sh
	$(STEPPING_B_TREE)/scripts/reset_xcheck.sh --out $(abspath $(LP_BUILD)/xcheck)

# --------------------------------------------------------------
# Pin check of the derivative's views
# --------------------------------------------------------------

include lp/pins.mk

# --------------------------------------------------------------
# Power by group
# --------------------------------------------------------------

# Sign-off's power check alone, in a folder of its own, then its
# instance table split by clock level, gates, registers, SRAMs, hold
# buffers and data logic, which must add up to its figures. A's final
# database of release 1.0 and the derivative's are split the same way.
POWER_BUILD := build/power

define power_split
	@mkdir -p $(POWER_BUILD)
	signoff run $(1) -j $(CORES) --only power --out build/signoff/power_$(2) > $(POWER_BUILD)/$(2)_signoff.log
	POWER_ODB=$(3) POWER_TSV=build/signoff/power_$(2)/power/instances.tsv \
	  POWER_REPORT=build/signoff/power_$(2)/report.json \
	  openroad -no_init -exit -threads 2 scripts/power_groups.tcl > $(POWER_BUILD)/$(2)_groups.log 2>&1 \
	  || { tail -5 $(POWER_BUILD)/$(2)_groups.log; exit 1; }
	sed -n '/^group /,$$p' $(POWER_BUILD)/$(2)_groups.log | tee $(POWER_BUILD)/$(2)_groups.txt
endef

.PHONY: power-groups-a power-groups-lp power-groups-bad

power-groups-a:
	test -f $(FINAL_ODB)
	$(call power_split,$(CONFIG),a,$(FINAL_ODB))

power-groups-lp:
	test -f $(LP_ODB)
	$(call power_split,signoff/bahia_cfar_lp.toml,lp,$(LP_ODB))

# A table without one register's row must stop the split
power-groups-bad:
	test -f build/signoff/power_a/power/instances.tsv
	@mkdir -p $(POWER_BUILD)
	grep -v '^lane\[0\]\.u_lane\.u_masker\.write_pointer\[0\]_reg	' build/signoff/power_a/power/instances.tsv \
	  > $(POWER_BUILD)/missing_row.tsv
	test $$(wc -l < $(POWER_BUILD)/missing_row.tsv) -lt $$(wc -l < build/signoff/power_a/power/instances.tsv)
	if POWER_ODB=$(FINAL_ODB) POWER_TSV=$(POWER_BUILD)/missing_row.tsv POWER_REPORT=build/signoff/power_a/report.json \
	     openroad -no_init -exit -threads 2 scripts/power_groups.tcl > $(POWER_BUILD)/missing_row.log 2>&1; then \
	  echo "power-groups-bad: the table without a row passed"; exit 1; fi
	grep -q "1 cells have no power row" $(POWER_BUILD)/missing_row.log
	@echo "power-groups-bad: the table without a row failed as expected"

# --------------------------------------------------------------
# Sign-off of the derivative
# --------------------------------------------------------------

# The flow to GDS and views, then the command and the project's own
# checks on the final database: scan flush, reset check, floorplan
# check, path report, clock report and pin check. Each runs even when an
# earlier one fails.
LP_SIGNOFF := signoff run signoff/bahia_cfar_lp.toml -j $(CORES)

signoff-lp: stepping-b lp-final lp-gds lp-views lp-picture
	@status=0; \
	$(LP_SIGNOFF) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(LP_ODB) SCAN_LIST=$(LP_FLOW)/reports/scan_chains.txt \
	  SCAN_BUILD=$(LP_BUILD)/scan_flush || status=1; \
	$(MAKE) --no-print-directory lp-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(LP_ODB) $(LP_IN_FOLDER) || status=1; \
	$(MAKE) --no-print-directory report-paths REPORT_ODB=$(LP_ODB) $(LP_IN_FOLDER) || status=1; \
	$(MAKE) --no-print-directory lp-clock-report || status=1; \
	$(MAKE) --no-print-directory lp-pin-check LP_VIEW_DIR=$(LP_VIEW_DIR) || status=1; \
	exit $$status

# --------------------------------------------------------------
# Release 1.1
# --------------------------------------------------------------

include lp/release.mk
