# ==============================================================
# hs.mk  Flow of the speed grade bahia_cfar-hs
# ==============================================================

# The speed grade is synthesized from B's patched tree with its own
# patches (hs/rtl) and laid out in a build folder of its own. Stages that
# it changes read the scripts in hs/, the others the derivative's in lp/
# or A's in flow/, unchanged, so that A's, B's and the derivative's stage
# inputs keep their content.
HS_BUILD       := build/hs
HS_FLOW        := $(HS_BUILD)/flow
HS_TREE        := $(HS_BUILD)/tree
HS_DESIGN      := $(HS_BUILD)/design.json
HS_PATCHES     := $(sort $(wildcard hs/rtl/*.patch))
HS_CONFIG      := hs/config.mk
HS_SDC         := hs/constraints/func.sdc hs/constraints/bahia_cfar.sdc
HS_CORES       ?= 6
HS_ROUTE_CORES ?= 12
HS_RESULTS      = $(HS_FLOW)/results/ihp-sg13g2/bahia_cfar/base
HS_LOGS         = $(HS_FLOW)/logs/ihp-sg13g2/bahia_cfar/base
HS_ODB         := $(HS_FLOW)/6_final.odb
HS_PERIOD      := 7.143

HS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(HS_CONFIG) WORK_HOME=$(HS_FLOW) FLOW_BUILD=$(HS_FLOW) \
            NUM_CORES=$(HS_CORES) YOSYS_EXE=$(shell command -v yosys) \
            OPENROAD_EXE=$(shell command -v openroad)

.PHONY: hs-tree hs-tree-bad bench-hs hs-synth hs-floorplan hs-place hs-cts hs-grt hs-route hs-final \
        hs-census hs-gds hs-picture hs-clock-report hs-reset-xcheck hs-pin-check power-groups-hs signoff-hs

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

HS_STAMPS = $(HS_FLOW)/stamps
hs_stamp  = $(addprefix $(HS_STAMPS)/,$(addsuffix .sha256,$(1)))

$(HS_STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

HS_COMMON = $(call hs_stamp,flow/stage.tcl $(HS_CONFIG) $(HS_SDC))
HS_LAYOUT = $(HS_COMMON) $(call hs_stamp,hs/layout.mk hs/constraints/shift.sdc)

# --------------------------------------------------------------
# Patched tree
# --------------------------------------------------------------

# B's patched tree, then the speed grade's patches in name order with no
# fuzz, and the clk_core period of the speed grade in design.json
$(HS_BUILD)/sources.sha256: $(STEPPING_B_BUILD)/sources.sha256 FORCE
	@mkdir -p $(@D)
	@{ cat $<; $(if $(HS_PATCHES),sha256sum $(HS_PATCHES);) echo "clk_core period $(HS_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HS_DESIGN): $(HS_BUILD)/sources.sha256 $(STEPPING_B_DESIGN)
	rm -rf $(HS_TREE) $@
	cp -r $(STEPPING_B_TREE) $(HS_TREE)
	for file in $(HS_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --force --fuzz=0 --no-backup-if-mismatch -d $(HS_TREE) -i $(CURDIR)/$$file || exit 1; \
	done
	jq --argjson period $(HS_PERIOD) \
	  '.clocks |= map(if .port == "clk_core" then .period_ns = $$period | .target_ns = $$period else . end)' \
	  $(HS_TREE)/design.json > $(HS_TREE)/design.json.new
	mv $(HS_TREE)/design.json.new $(HS_TREE)/design.json
	jq --arg tree $(HS_TREE) \
	  '.files |= map("\($$tree)/\(.)") | .bench.files |= map("\($$tree)/\(.)") | .bench.data |= map("\($$tree)/\(.)") | .model = "\($$tree)/\(.model)"' \
	  $(HS_TREE)/design.json > $@.new
	mv $@.new $@

hs-tree: $(HS_DESIGN)

# A second application on the patched tree must fail on every patch
hs-tree-bad: $(HS_DESIGN)
	test -n "$(HS_PATCHES)"
	rm -rf $(HS_BUILD)/bad $(HS_BUILD)/bad.log
	cp -r $(HS_TREE) $(HS_BUILD)/bad
	@for file in $(HS_PATCHES); do \
	  if patch -p1 --force --fuzz=0 --no-backup-if-mismatch -d $(HS_BUILD)/bad -i $(CURDIR)/$$file \
	       >> $(HS_BUILD)/bad.log 2>&1; then \
	    echo "hs-tree-bad: $$file applied twice"; exit 1; \
	  fi; \
	  echo "hs-tree-bad: $$file did not apply again, as expected"; \
	done
	grep -q "FAILED" $(HS_BUILD)/bad.log

# The speed grade's bench runs at 7.143 ns, in CI beside A's and B's
bench-hs: $(HS_DESIGN)
	signoff run signoff/bahia_cfar_hs.toml -j $(CORES) --only lock,design,bench --out build/signoff/bench_hs

# --------------------------------------------------------------
# Synthesis of the speed grade's tree
# --------------------------------------------------------------

$(HS_FLOW)/1_synth.odb: $(HS_DESIGN) $(call hs_stamp,$(HS_BUILD)/sources.sha256 \
    lp/synth.tcl flow/synth.tcl $(HS_CONFIG) $(HS_SDC))
	rm -f $(HS_RESULTS)/1_*
	$(HS_ORFS) synth VERILOG_FILES="$$(jq -r '.files | join(" ")' $(HS_DESIGN))"
	cp $(HS_RESULTS)/1_2_yosys.v $(HS_FLOW)/1_synth.v
	cp $(HS_RESULTS)/1_synth.odb $@
	python3 flow/cell_count.py $(HS_FLOW)/reports/ihp-sg13g2/bahia_cfar/base/synth_stat.txt \
	  | tee $(HS_FLOW)/reports/1_synth.rpt

$(HS_FLOW)/1_synth.v: $(HS_FLOW)/1_synth.odb ;

# --------------------------------------------------------------
# Stages in OpenROAD
# --------------------------------------------------------------

# Target, input, script, other inputs, threads, and the common stamps:
# the layout settings count from the clock tree on
define hs_stage
$(HS_FLOW)/$(1).odb: $(HS_FLOW)/$(2).odb $(call hs_stamp,$(3) $(4)) $(6)
	$$(HS_ORFS) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(1) NUM_CORES=$(5)
endef

$(eval $(call hs_stage,2_1_floorplan,1_synth,lp/floorplan.tcl,views/bahia_cfar.lef,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,2_2_scan,2_1_floorplan,flow/scan.tcl,,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,2_3_pdn,2_2_scan,lp/pdn.tcl,,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,2_4_spares,2_3_pdn,flow/spares.tcl,,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,3_1_gpl,2_4_spares,flow/gpl.tcl,flow/stitch.tcl,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,3_2_repair,3_1_gpl,hs/repair.tcl,,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,3_3_dpl,3_2_repair,flow/dpl.tcl,,$(HS_CORES),$(HS_COMMON)))
$(eval $(call hs_stage,4_1_cts,3_3_dpl,hs/cts.tcl,,$(HS_CORES),$(HS_LAYOUT)))
$(eval $(call hs_stage,5_1_grt,4_1_cts,lp/grt.tcl,,$(HS_CORES),$(HS_LAYOUT)))
$(eval $(call hs_stage,5_2_route,5_1_grt,flow/route.tcl,,$(HS_ROUTE_CORES),$(HS_LAYOUT)))
$(eval $(call hs_stage,5_3_antenna,5_2_route,flow/antenna.tcl,flow/reroute.tcl,$(HS_ROUTE_CORES),$(HS_LAYOUT)))
$(eval $(call hs_stage,6_final,5_4_eco,flow/final.tcl,flow/rc_corners.tcl,$(HS_CORES),$(HS_LAYOUT)))

# ECO rounds on the parasitics of their input, extracted in a session of
# their own, with the settings of hs/eco.mk
include hs/eco.mk
HS_ECO_INPUTS = $(call hs_stamp,hs/eco.tcl hs/balance.tcl hs/eco.mk flow/reroute.tcl flow/rc_corners.tcl) $(HS_LAYOUT)

$(HS_FLOW)/5_4_eco1.odb: $(HS_FLOW)/5_3_antenna.odb $(HS_FLOW)/5_3_antenna.spef $(HS_ECO_INPUTS)
	ECO_INPUT=5_3_antenna ECO_OUTPUT=5_4_eco1 HS_ECO_SETUP_MARGIN=$(HS_ECO_SETUP_MARGIN) \
	  $(HS_ORFS) run RUN_SCRIPT=hs/eco.tcl RUN_LOG_NAME_STEM=5_4_eco1 NUM_CORES=$(HS_ROUTE_CORES)

$(HS_FLOW)/5_4_eco2.odb: $(HS_FLOW)/5_4_eco1.odb $(HS_FLOW)/5_4_eco1.spef $(HS_ECO_INPUTS)
	ECO_INPUT=5_4_eco1 ECO_OUTPUT=5_4_eco2 HS_ECO_SETUP_MARGIN=$(HS_ECO_SETUP_MARGIN) \
	  $(HS_ORFS) run RUN_SCRIPT=hs/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 NUM_CORES=$(HS_ROUTE_CORES)

$(HS_FLOW)/5_4_eco3.odb: $(HS_FLOW)/5_4_eco2.odb $(HS_FLOW)/5_4_eco2.spef $(HS_ECO_INPUTS)
	ECO_INPUT=5_4_eco2 ECO_OUTPUT=5_4_eco3 HS_ECO_SETUP_MARGIN=$(HS_ECO_SETUP_MARGIN) HS_ECO_BALANCE_ROUNDS=0 \
	  $(HS_ORFS) run RUN_SCRIPT=hs/eco.tcl RUN_LOG_NAME_STEM=5_4_eco3 NUM_CORES=$(HS_ROUTE_CORES)

include hs/fix.mk
$(HS_FLOW)/5_4_eco.odb: $(HS_FLOW)/5_4_eco3.odb $(HS_FLOW)/5_4_eco3.spef \
    $(call hs_stamp,hs/fix.tcl hs/fix.mk hs/balance.tcl flow/reroute.tcl flow/rc_corners.tcl) $(HS_LAYOUT)
	$(HS_ORFS) run RUN_SCRIPT=hs/fix.tcl RUN_LOG_NAME_STEM=5_4_fix NUM_CORES=$(HS_ROUTE_CORES)

$(HS_FLOW)/%.spef: $(HS_FLOW)/%.odb $(call hs_stamp,flow/extract.tcl)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(HS_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$*_extract

$(HS_FLOW)/6_final.def $(HS_FLOW)/6_final.v $(HS_FLOW)/6_final.spef: $(HS_ODB) ;

hs-synth:     $(HS_FLOW)/1_synth.odb
hs-floorplan: $(HS_FLOW)/2_1_floorplan.odb
hs-place:     $(HS_FLOW)/3_3_dpl.odb
hs-cts:       $(HS_FLOW)/4_1_cts.odb
hs-grt:       $(HS_FLOW)/5_1_grt.odb
hs-route:     $(HS_FLOW)/5_2_route.odb
hs-final:     $(HS_ODB)

# --------------------------------------------------------------
# Census of failing endpoints at 7.143 ns
# --------------------------------------------------------------

# Each mode in a session and folder of its own, on a copy of the
# database (hard links) so that no two sessions share a folder. The
# default is the derivative's final database; CENSUS_ODB names another.
CENSUS_ODB   ?= $(LP_ODB)
CENSUS_NAME  ?= lp_final
CENSUS_BUILD  = $(HS_BUILD)/census/$(CENSUS_NAME)
CENSUS_SPEF   = $(basename $(CENSUS_ODB)).spef

hs-census:
	test -f $(CENSUS_ODB)
	@for mode in func shift capture; do \
	  rm -rf $(CENSUS_BUILD)/$$mode && mkdir -p $(CENSUS_BUILD)/$$mode; \
	  ln -f $(CENSUS_ODB) $(CENSUS_BUILD)/$$mode/; \
	  if [ -f $(CENSUS_SPEF) ] && [ "$(notdir $(CENSUS_ODB))" != "3_3_dpl.odb" ]; then \
	    ln -f $(CENSUS_SPEF) $(CENSUS_BUILD)/$$mode/; fi; \
	done
	@for mode in func shift capture; do \
	  ( CENSUS_INPUT=$(notdir $(CENSUS_ODB)) CENSUS_MODE=$$mode SDC_FILE=$(CURDIR)/hs/constraints/$$mode.sdc \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HS_CONFIG) \
	      WORK_HOME=$(CENSUS_BUILD)/$$mode FLOW_BUILD=$(CENSUS_BUILD)/$$mode NUM_CORES=2 \
	      YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
	      run RUN_SCRIPT=hs/census.tcl RUN_LOG_NAME_STEM=census_$$mode > $(CENSUS_BUILD)/$$mode.log 2>&1; \
	    echo $$? > $(CENSUS_BUILD)/$$mode.rc ) & \
	done; wait
	@for mode in func shift capture; do \
	  test "$$(cat $(CENSUS_BUILD)/$$mode.rc)" = 0 || { tail -5 $(CENSUS_BUILD)/$$mode.log; exit 1; }; \
	done
	python3 hs/census.py $(CENSUS_BUILD)/*/census_*.tsv --title ", $(CENSUS_NAME)" | tee $(CENSUS_BUILD)/census.txt

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# The GDS rules of gds.mk on the speed grade's folder
hs-gds: $(HS_ODB)
	$(MAKE) --no-print-directory gds GDS_BUILD=$(HS_FLOW)

# --------------------------------------------------------------
# Hand-off views and pictures
# --------------------------------------------------------------

include hs/views.mk
hs-views: hs-gds

doc/img/hs_layout.png: hs/picture.tcl $(HS_ODB)
	PICTURE_ODB=$(HS_ODB) PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 hs/picture.tcl

doc/img/hs_clock_tree.png: hs/picture.tcl $(HS_ODB)
	PICTURE_ODB=$(HS_ODB) PICTURE_PNG=$@ PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 hs/picture.tcl

hs-picture: doc/img/hs_layout.png doc/img/hs_clock_tree.png

# --------------------------------------------------------------
# Clock report
# --------------------------------------------------------------

HS_CLOCK_ODB ?= $(HS_ODB)

hs-clock-report:
	test -f $(HS_CLOCK_ODB)
	CLOCK_ODB=$(HS_CLOCK_ODB) $(HS_ORFS) run RUN_SCRIPT=hs/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# --------------------------------------------------------------
# Reset check and pin check
# --------------------------------------------------------------

hs-reset-xcheck: $(HS_DESIGN)
	install -D -m 755 scripts/reset_xcheck.sh $(HS_TREE)/scripts/reset_xcheck.sh
	$(HS_TREE)/scripts/reset_xcheck.sh --out $(abspath $(HS_BUILD)/xcheck)

hs-pin-check:
	$(PIN_CHECK) --lef $(HS_VIEW_DIR)/bahia_cfar.lef --liberty $(HS_VIEW_DIR)/bahia_cfar_slow.lib \
	  --reference views/bahia_cfar.lef

# --------------------------------------------------------------
# Power by group
# --------------------------------------------------------------

power-groups-hs:
	test -f $(HS_ODB)
	$(call power_split,signoff/bahia_cfar_hs.toml,hs,$(HS_ODB))

# --------------------------------------------------------------
# Sign-off of the speed grade
# --------------------------------------------------------------

# The flow to GDS and views, then the command and the project's own
# checks on the final database: scan flush, reset check, floorplan
# check, path report, clock report and pin check. Each runs even when an
# earlier one fails.
HS_SIGNOFF := signoff run signoff/bahia_cfar_hs.toml -j $(CORES)
HS_IN_FOLDER = FLOW_BUILD=$(HS_FLOW) FLOW_CONFIG=$(HS_CONFIG) FLOW_SDC="$(HS_SDC)"

signoff-hs: hs-tree hs-final hs-gds hs-views hs-picture
	@status=0; \
	$(HS_SIGNOFF) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(HS_ODB) SCAN_LIST=$(HS_FLOW)/reports/scan_chains.txt \
	  SCAN_BUILD=$(HS_BUILD)/scan_flush || status=1; \
	$(MAKE) --no-print-directory hs-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(HS_ODB) $(HS_IN_FOLDER) || status=1; \
	$(MAKE) --no-print-directory report-paths REPORT_ODB=$(HS_ODB) $(HS_IN_FOLDER) || status=1; \
	$(MAKE) --no-print-directory hs-clock-report || status=1; \
	$(MAKE) --no-print-directory hs-pin-check || status=1; \
	exit $$status

# --------------------------------------------------------------
# Release 1.2
# --------------------------------------------------------------

include hs/release.mk
