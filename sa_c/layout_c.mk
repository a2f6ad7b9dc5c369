# ==============================================================
# layout_c.mk  Metal-only ECO of the C stepping on the sa layout
# ==============================================================

SA_C_FLOW   := $(SA_C_BUILD)/flow
SA_C_WORK   := $(SA_C_BUILD)/eco_work
SA_C_CORES  := 8

include sa_c/settings_c.mk

# One OpenROAD session in the C flow folder with a work folder
sa_c_orfs = START_FLOW_BUILD=$(SA_FLOW) ECO_WORK=$(2) $(SA_C_REWIRE) \
            $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(SA_CONFIG) WORK_HOME=$(1) FLOW_BUILD=$(1) \
            NUM_CORES=$(SA_C_CORES) OPENROAD_EXE=$(shell command -v openroad)

.PHONY: eco-sa-c sa-c-final sa-c-gds sa-c-views sa-c-picture eco-sa-c-bad sa-c-reset-xcheck \
        sa-c-clock-report signoff-sa-c sa-c-nets

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

SA_C_STAMPS = $(SA_C_FLOW)/stamps
sa_c_stamp  = $(addprefix $(SA_C_STAMPS)/,$(addsuffix .sha256,$(1)))

$(SA_C_STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# The settings' values are stamped as text, each group on its own
$(SA_C_STAMPS)/%.settings: FORCE
	@mkdir -p $(dir $@)
	@echo "$($*)" | cmp -s - $@ || echo "$($*)" > $@

SA_C_START  = $(call sa_c_stamp,$(SA_ODB) $(SA_FLOW)/6_final_slow.spef $(SA_FLOW)/6_final_fast.spef)
SA_C_COMMON = $(call sa_c_stamp,flow/stage.tcl flow/rc_corners.tcl $(SA_CONFIG) lp/layout.mk \
                constraints/bahia_cfar.sdc constraints/func.sdc constraints/shift.sdc \
                constraints/capture.sdc eco/timing_b.tcl) $(SA_C_STAMPS)/SA_C_REWIRE.settings

# --------------------------------------------------------------
# Rewiring and timing before routing
# --------------------------------------------------------------

$(SA_C_WORK)/c_1_rewire.odb: $(SA_C_START) $(SA_C_COMMON) $(call sa_c_stamp,sa_c/eco_c.tcl)
	@mkdir -p $(SA_C_WORK)
	$(call sa_c_orfs,$(SA_C_FLOW),$(SA_C_WORK)) run RUN_SCRIPT=sa_c/eco_c.tcl RUN_LOG_NAME_STEM=c_1_rewire

eco-sa-c: $(SA_C_WORK)/c_1_rewire.odb

# --------------------------------------------------------------
# Route and splice
# --------------------------------------------------------------

# The route, splice and compare scripts of B's ECO serve unchanged, in
# two passes with a work folder each, and keep their b_ file names. The
# local nets are routed first, then the crossing nets with the local
# wires held. Each pass splices its nets into the database before it,
# and the second writes the final database. Both passes keep the flow's
# layers and global-route adjustments. A crossing pass that left global
# routing only a tenth of Metal2 and Metal3 drew long Metal3 pieces on a
# rerouted register net, over the antenna rule.
SA_C_LOCAL    := $(SA_C_WORK)/local
SA_C_CROSSING := $(SA_C_WORK)/crossing
SA_C_SCRIPTS   = $(call sa_c_stamp,eco/route_b.tcl eco/splice_b.tcl flow/reroute.tcl)

# Rounds of a route pass: a round that leaves markers releases the held
# signal nets in them for the next, and only a clean round writes the
# database. Arguments: work folder, flow folder, layer settings.
define sa_c_route
	rm -f $(1)/b_2_route.odb $(1)/b_released_nets.txt
	touch $(1)/b_released_nets.txt
	for round in 1 2 3; do \
	  ROUTE_ROUND=$$round $(call sa_c_orfs,$(2),$(1)) run RUN_SCRIPT=eco/route_b.tcl \
	    RUN_LOG_NAME_STEM=c_2_route_$(notdir $(1))_$$round $(3) || exit 1; \
	  test -f $(1)/b_2_route.odb && exit 0; \
	done; exit 1
endef

$(SA_C_LOCAL)/b_2_route.odb: $(SA_C_WORK)/c_1_rewire.odb $(SA_C_SCRIPTS)
	rm -rf $(SA_C_LOCAL)
	mkdir -p $(SA_C_LOCAL)
	cp $(SA_C_WORK)/c_1_rewire.def $(SA_C_LOCAL)/b_1_rewire.def
	cp $(SA_C_WORK)/c_1_rewire.odb $(SA_C_LOCAL)/b_1_rewire.odb
	cp $(SA_C_WORK)/c_local_nets.txt $(SA_C_LOCAL)/b_touched_nets.txt
	cp $(SA_C_WORK)/b_endpoints.txt $(SA_C_LOCAL)/
	$(call sa_c_route,$(SA_C_LOCAL),$(SA_C_LOCAL)/flow,)

$(SA_C_LOCAL)/flow/6_final.odb: $(SA_C_LOCAL)/b_2_route.odb
	$(call sa_c_orfs,$(SA_C_LOCAL)/flow,$(SA_C_LOCAL)) run RUN_SCRIPT=eco/splice_b.tcl RUN_LOG_NAME_STEM=c_3_splice_local

$(SA_C_CROSSING)/b_2_route.odb: $(SA_C_LOCAL)/flow/6_final.odb
	rm -rf $(SA_C_CROSSING)
	mkdir -p $(SA_C_CROSSING)
	cp $(SA_C_LOCAL)/flow/6_final.def $(SA_C_CROSSING)/b_1_rewire.def
	cp $(SA_C_LOCAL)/flow/6_final.odb $(SA_C_CROSSING)/b_1_rewire.odb
	cp $(SA_C_WORK)/c_crossing_nets.txt $(SA_C_CROSSING)/b_touched_nets.txt
	cp $(SA_C_WORK)/b_endpoints.txt $(SA_C_CROSSING)/
	$(call sa_c_route,$(SA_C_CROSSING),$(SA_C_CROSSING)/flow,)

# The final database stands only once its DEF compares clean with the
# compact derivative's, outside the nets of both passes
$(SA_C_FLOW)/6_final.odb: $(SA_C_CROSSING)/b_2_route.odb $(call sa_c_stamp,eco/compare_b.tcl $(SA_FLOW)/6_final.def)
	$(call sa_c_orfs,$(SA_C_FLOW),$(SA_C_CROSSING)) run RUN_SCRIPT=eco/splice_b.tcl RUN_LOG_NAME_STEM=c_3_splice
	cat $(SA_C_WORK)/b_touched_nets.txt > $(SA_C_WORK)/c_changed_nets.txt
	$(call compare_change,$(SA_FLOW)/6_final.def,$(SA_C_FLOW)/6_final.def,$(SA_C_WORK)/c_changed_nets.txt,$(SA_C_LOCAL)/b_released_nets.txt $(SA_C_CROSSING)/b_released_nets.txt,$(SA_C_WORK)/c_released_nets.txt,$(SA_C_FLOW)/reports)

$(SA_C_FLOW)/6_final.def $(SA_C_FLOW)/6_final.v $(SA_C_FLOW)/6_final.sdc $(SA_C_FLOW)/6_final.spef: $(SA_C_FLOW)/6_final.odb ;

sa-c-final: $(SA_C_FLOW)/6_final.odb

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# Activ and GatPoly keep the compact derivative's fill, and the metal
# layers are filled anew
$(SA_C_FLOW)/6_1_merged.gds: $(SA_C_FLOW)/6_final.def $(call sa_c_stamp,flow/stream.py)
	@mkdir -p $(SA_C_FLOW)/logs
	$(GDS_PYTHON) flow/stream.py --def $< --out $@ --log $(SA_C_FLOW)/logs/6_1_merge.log

$(SA_C_FLOW)/6_final.gds: $(SA_C_FLOW)/6_1_merged.gds $(call sa_c_stamp,flow/fill.py $(SA_FLOW)/6_final.gds)
	@mkdir -p $(SA_C_FLOW)/reports
	$(GDS_PYTHON) flow/fill.py --gds $< --out $@ --report $(SA_C_FLOW)/reports/6_2_fill.rpt \
	  --base-fill $(SA_FLOW)/6_final.gds

sa-c-gds: $(SA_C_FLOW)/6_final.gds

# --------------------------------------------------------------
# Hand-off views and pictures
# --------------------------------------------------------------

# The view rules of views.mk on the C folder, with the compact
# derivative's views as the reference, whose clock tree C keeps
SA_C_VIEW_DIR  := build/views_sa_c
SA_C_IN_FOLDER  = FLOW_BUILD=$(SA_C_FLOW) FLOW_CONFIG=$(SA_CONFIG)

sa-c-views: sa-c-gds
	test -f $(SA_VIEW_DIR)/SHA256SUMS
	$(MAKE) --no-print-directory views $(SA_C_IN_FOLDER) VIEW_DIR=$(SA_C_VIEW_DIR) VIEW_REFERENCE=$(SA_VIEW_DIR)

# The routed layout with the changed nets drawn over it
doc/img/sa_c_layout.png: sa_c/picture_c.tcl $(SA_C_FLOW)/6_final.odb
	PICTURE_ODB=$(SA_C_FLOW)/6_final.odb PICTURE_PNG=$@ PICTURE_NETS=$(SA_C_WORK)/c_changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2 sa_c/picture_c.tcl

sa-c-picture: doc/img/sa_c_layout.png

# --------------------------------------------------------------
# Checks on bad inputs
# --------------------------------------------------------------

# A clock wire moved by one track in the C DEF must fail the comparison
# on that net, and lane 0's read select legs swapped must fail the
# logic check of the rewiring, in a folder of its own
SA_C_BAD = $(SA_C_WORK)/bad

eco-sa-c-bad: $(SA_C_FLOW)/6_final.odb
	@mkdir -p $(SA_C_BAD)
	awk '/^NETS / { nets = 1 } \
	     nets && !moved && /\+ USE CLOCK/ { clock = 1 } \
	     clock && !moved && /\+ ROUTED/ && match($$0, /\( [0-9]+ /) { \
	       x = substr($$0, RSTART + 2, RLENGTH - 3); \
	       $$0 = substr($$0, 1, RSTART - 1) "( " x + 480 " " substr($$0, RSTART + RLENGTH); moved = 1 } \
	     { print }' $(SA_C_FLOW)/6_final.def > $(SA_C_BAD)/moved_clock.def
	if tclsh eco/compare_b.tcl $(SA_FLOW)/6_final.def $(SA_C_BAD)/moved_clock.def \
	     $(SA_C_WORK)/c_changed_nets.txt $(SA_C_WORK)/c_released_nets.txt > $(SA_C_BAD)/moved_clock.log; then \
	  echo "eco-sa-c-bad: the moved clock wire passed"; exit 1; fi
	test "$$(grep -c '^compare: FAIL' $(SA_C_BAD)/moved_clock.log)" -eq 1
	grep -q "^compare: FAIL clock net .* changed outside the listed nets$$" $(SA_C_BAD)/moved_clock.log
	@echo "eco-sa-c-bad: the moved clock wire failed as expected"
	if ECO_BAD_CASE=swapped_legs $(call sa_c_orfs,$(SA_C_BAD),$(SA_C_BAD)) run RUN_SCRIPT=sa_c/eco_c.tcl \
	     RUN_LOG_NAME_STEM=swapped_legs > /dev/null 2>&1; then \
	  echo "eco-sa-c-bad: the swapped read select legs passed"; exit 1; fi
	grep -q "bad case: lane 0 read select legs swapped" $(SA_C_BAD)/logs/ihp-sg13g2/bahia_cfar/base/swapped_legs.log
	grep -q "FLW-0136.*lane 0: status logic wrong" $(SA_C_BAD)/logs/ihp-sg13g2/bahia_cfar/base/swapped_legs.log
	@echo "eco-sa-c-bad: the swapped read select legs failed as expected"

# --------------------------------------------------------------
# Sign-off of the C stepping
# --------------------------------------------------------------

# The C tree and its synthesis, the ECO on the compact derivative's
# final database, the GDS, views and picture; then the command, the
# scan flush, the reset check of the C tree, the layer XOR against the
# compact derivative with its bad case, the path and clock reports, the
# proof of the overflow register and the ECO's bad cases. Each check
# runs even when an earlier one fails.
SA_C_SIGNOFF_RUN = signoff run $(SA_C_CONFIG) -j $(CORES) -D start=$(SA_ODB)

sa-c-reset-xcheck: $(SA_C_DESIGN)
	install -D -m 755 scripts/reset_xcheck.sh $(SA_C_TREE)/scripts/reset_xcheck.sh
	$(SA_C_TREE)/scripts/reset_xcheck.sh --out $(abspath $(SA_C_BUILD)/xcheck)

sa-c-clock-report: $(SA_C_FLOW)/6_final.odb
	CLOCK_ODB=$(SA_C_FLOW)/6_final.odb $(call sa_c_orfs,$(SA_C_FLOW),$(SA_C_WORK)) run \
	  RUN_SCRIPT=lp/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

signoff-sa-c: sa-c-links sa-c-synth sa-c-final sa-c-gds sa-c-views sa-c-picture
	@status=0; \
	$(SA_C_SIGNOFF_RUN) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(SA_C_FLOW)/6_final.odb \
	  SCAN_LIST=$(SA_FLOW)/reports/scan_chains.txt SCAN_BUILD=$(SA_C_BUILD)/scan_flush || status=1; \
	$(MAKE) --no-print-directory sa-c-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory xor xor-bad XOR_REFERENCE=$(SA_FLOW)/6_final.gds \
	  XOR_LAYOUT=$(SA_C_FLOW)/6_final.gds XOR_BUILD=$(SA_C_BUILD)/xor || status=1; \
	$(MAKE) --no-print-directory report-paths REPORT_ODB=$(SA_C_FLOW)/6_final.odb $(SA_C_IN_FOLDER) || status=1; \
	$(MAKE) --no-print-directory sa-c-clock-report || status=1; \
	$(MAKE) --no-print-directory sa-c-property sa-c-property-bad || status=1; \
	$(MAKE) --no-print-directory eco-sa-c-bad || status=1; \
	exit $$status

# --------------------------------------------------------------
# Changed nets by layer
# --------------------------------------------------------------

sa-c-nets: $(SA_C_FLOW)/6_final.odb
	NETS_ODB=$< NETS_LIST=$(SA_C_WORK)/c_changed_nets.txt NETS_CROSSING=$(SA_C_WORK)/c_crossing_nets.txt \
	  NETS_REPORT=$(SA_C_FLOW)/reports/c_4_nets.rpt \
	  openroad -no_init -exit -threads 2 sa_c/changed_nets.tcl > $(SA_C_FLOW)/logs/c_4_nets.log 2>&1 \
	  || { tail -5 $(SA_C_FLOW)/logs/c_4_nets.log; exit 1; }
	cat $(SA_C_FLOW)/reports/c_4_nets.rpt
