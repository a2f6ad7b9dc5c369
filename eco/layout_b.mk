# ==============================================================
# layout_b.mk  Metal-only ECO of the B stepping on the A layout
# ==============================================================

A_FLOW_BUILD ?= build/flow
B_FLOW_BUILD := build/stepping_b/flow
B_ECO_WORK   := build/stepping_b/eco_work
B_CORES      := 8
B_VIEW_DIR   := build/views_b
A_VIEW_DIR   ?= build/views
B_SIGNOFF    := signoff run signoff/bahia_cfar_b.toml -j $(CORES) -D start=$(A_FLOW_BUILD)/6_final.odb

# One OpenROAD session of the B flow, with its build and work folders
b_orfs = A_FLOW_BUILD=$(A_FLOW_BUILD) ECO_WORK=$(2) \
         $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(1) FLOW_BUILD=$(1) \
         NUM_CORES=$(B_CORES) OPENROAD_EXE=$(shell command -v openroad)

.PHONY: eco-b eco-b-bad gds-b views-b signoff-b

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# As in the flow, a step is redone when the content of an input changes.
# The stamps live in the B build folder.
B_STAMPS = $(B_FLOW_BUILD)/stamps
b_stamp  = $(addprefix $(B_STAMPS)/,$(addsuffix .sha256,$(1)))

$(B_STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

B_A_DATABASE = $(call b_stamp,$(A_FLOW_BUILD)/6_final.odb $(A_FLOW_BUILD)/6_final_slow.spef \
                 $(A_FLOW_BUILD)/6_final_fast.spef)
B_COMMON     = $(call b_stamp,flow/stage.tcl flow/rc_corners.tcl $(FLOW_CONFIG) flow/layout.mk \
                 constraints/bahia_cfar.sdc constraints/func.sdc constraints/shift.sdc \
                 constraints/capture.sdc eco/timing_b.tcl)

# --------------------------------------------------------------
# Rewiring, timing before routing, route and splice
# --------------------------------------------------------------

$(B_ECO_WORK)/b_1_rewire.odb: $(B_A_DATABASE) $(B_COMMON) $(call b_stamp,eco/stepping_b.tcl)
	@mkdir -p $(B_ECO_WORK)
	$(call b_orfs,$(B_FLOW_BUILD),$(B_ECO_WORK)) run RUN_SCRIPT=eco/stepping_b.tcl RUN_LOG_NAME_STEM=b_1_rewire

# Each round of the route starts from the rewired DEF. A round that
# leaves markers releases the held signal nets in them for the next
# round, and only a clean round writes the database.
$(B_ECO_WORK)/b_2_route.odb: $(B_ECO_WORK)/b_1_rewire.odb $(call b_stamp,eco/route_b.tcl flow/reroute.tcl)
	rm -f $@ $(B_ECO_WORK)/b_released_nets.txt
	touch $(B_ECO_WORK)/b_released_nets.txt
	for round in 1 2 3; do \
	  ROUTE_ROUND=$$round $(call b_orfs,$(B_FLOW_BUILD),$(B_ECO_WORK)) run RUN_SCRIPT=eco/route_b.tcl \
	    RUN_LOG_NAME_STEM=b_2_route_$$round || exit 1; \
	  test -f $@ && exit 0; \
	done; exit 1

# DEF comparison of a metal-only change with its base. A held net that
# a route round released and routed again to the very same wires is
# taken off the released list, since the comparison fails a listed net
# that did not change, and a rewired net must always change. Arguments:
# base DEF, new DEF, rewired nets, released nets of every round, the
# released list that stays, report folder.
define compare_change
	LC_ALL=C sort -u $(4) > $(5).all
	tclsh eco/compare_b.tcl $(1) $(2) $(3) $(5).all > $(6)/6_final_compare_all.rpt || true
	sed -n 's/^compare: FAIL listed net \(.*\) is unchanged$$/\1/p' $(6)/6_final_compare_all.rpt \
	  | LC_ALL=C sort -u > $(5).same
	LC_ALL=C comm -23 $(5).all $(5).same > $(5)
	LC_ALL=C sort -u $(3) | LC_ALL=C comm -12 - $(5).same | grep -q . && \
	  { echo "a rewired net kept its wires"; rm -f $@; exit 1; } || true
	set -o pipefail; tclsh eco/compare_b.tcl $(1) $(2) $(3) $(5) \
	  | tee $(6)/6_final_compare.rpt || { rm -f $@; exit 1; }
endef

# The final database stands only once the DEF compares clean with A's
$(B_FLOW_BUILD)/6_final.odb: $(B_ECO_WORK)/b_2_route.odb \
    $(call b_stamp,eco/splice_b.tcl eco/compare_b.tcl $(A_FLOW_BUILD)/6_final.def)
	$(call b_orfs,$(B_FLOW_BUILD),$(B_ECO_WORK)) run RUN_SCRIPT=eco/splice_b.tcl RUN_LOG_NAME_STEM=b_3_splice
	$(call compare_change,$(A_FLOW_BUILD)/6_final.def,$(B_FLOW_BUILD)/6_final.def,$(B_ECO_WORK)/b_touched_nets.txt,$(B_ECO_WORK)/b_released_nets.txt,$(B_ECO_WORK)/b_released_changed.txt,$(B_FLOW_BUILD)/reports)

$(B_FLOW_BUILD)/6_final.def $(B_FLOW_BUILD)/6_final.v $(B_FLOW_BUILD)/6_final.sdc: $(B_FLOW_BUILD)/6_final.odb ;

eco-b: $(B_FLOW_BUILD)/6_final.odb

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# Activ and GatPoly keep A's fill, and the metal layers are filled anew
$(B_FLOW_BUILD)/6_1_merged.gds: $(B_FLOW_BUILD)/6_final.def $(call b_stamp,flow/stream.py)
	@mkdir -p $(B_FLOW_BUILD)/logs
	$(GDS_PYTHON) flow/stream.py --def $< --out $@ --log $(B_FLOW_BUILD)/logs/6_1_merge.log

$(B_FLOW_BUILD)/6_final.gds: $(B_FLOW_BUILD)/6_1_merged.gds $(call b_stamp,flow/fill.py $(A_FLOW_BUILD)/6_final.gds)
	@mkdir -p $(B_FLOW_BUILD)/reports
	$(GDS_PYTHON) flow/fill.py --gds $< --out $@ --report $(B_FLOW_BUILD)/reports/6_2_fill.rpt \
	  --base-fill $(A_FLOW_BUILD)/6_final.gds

gds-b: $(B_FLOW_BUILD)/6_final.gds

# --------------------------------------------------------------
# Checks on bad inputs
# --------------------------------------------------------------

# A clock wire moved by one track in the B DEF must fail the comparison
# on that net. Lane 0's word mux legs swapped, its clamp NOR on one bit
# twice and its load end taken one inverter early must each fail the
# logic check of the rewiring, and its clamp tree started at lane 3's
# write data must fail the reach check, each in a folder of their own.
B_BAD = $(B_ECO_WORK)/bad

# A bad case of the ECO script, which must stop with the given error.
# Arguments: case, line the script prints, error, what is wrong.
b_bad_case = if ECO_BAD_CASE=$(1) $(call b_orfs,$(B_BAD),$(B_BAD)) run RUN_SCRIPT=eco/stepping_b.tcl \
	       RUN_LOG_NAME_STEM=$(1) > /dev/null 2>&1; then echo "eco-b-bad: $(4) passed"; exit 1; fi; \
	     grep -q "$(2)" $(B_BAD)/logs/ihp-sg13g2/bahia_cfar/base/$(1).log; \
	     grep -q "$(3)" $(B_BAD)/logs/ihp-sg13g2/bahia_cfar/base/$(1).log; \
	     echo "eco-b-bad: $(4) failed as expected"

eco-b-bad:
	test -f $(B_FLOW_BUILD)/6_final.def
	@mkdir -p $(B_BAD)
	awk '/^NETS / { nets = 1 } \
	     nets && !moved && /\+ USE CLOCK/ { clock = 1 } \
	     clock && !moved && /\+ ROUTED/ && match($$0, /\( [0-9]+ /) { \
	       x = substr($$0, RSTART + 2, RLENGTH - 3); \
	       $$0 = substr($$0, 1, RSTART - 1) "( " x + 480 " " substr($$0, RSTART + RLENGTH); moved = 1 } \
	     { print }' $(B_FLOW_BUILD)/6_final.def > $(B_BAD)/moved_clock.def
	if tclsh eco/compare_b.tcl $(A_FLOW_BUILD)/6_final.def $(B_BAD)/moved_clock.def \
	     $(B_ECO_WORK)/b_touched_nets.txt $(B_ECO_WORK)/b_released_changed.txt > $(B_BAD)/moved_clock.log; then \
	  echo "eco-b-bad: the moved clock wire passed"; exit 1; fi
	test "$$(grep -c '^compare: FAIL' $(B_BAD)/moved_clock.log)" -eq 1
	grep -q "^compare: FAIL clock net .* changed outside the listed nets$$" $(B_BAD)/moved_clock.log
	@echo "eco-b-bad: the moved clock wire failed as expected"
	$(call b_bad_case,swapped_legs,bad case: lane 0 word mux legs swapped,FLW-0086.*lane 0: overflow logic wrong,the swapped mux legs)
	$(call b_bad_case,clamp_input,bad case: lane 0 clamp NOR takes bit 1 twice,FLW-0087.*lane 0: write data bit 0,the clamp NOR with bit 1 twice)
	$(call b_bad_case,short_chain,bad case: lane 0 load end taken one inverter early,FLW-0086.*lane 0: overflow logic wrong,the load end one inverter short)
	$(call b_bad_case,far_clamp,bad case: lane 0 clamp tree started at lane 3,FLW-0097.*eco_b_lane0_,the clamp tree started at lane 3)

# --------------------------------------------------------------
# Hand-off views and sign-off of B
# --------------------------------------------------------------

# B's views come from B's final database, one corner and mode a session
# as for A. B keeps A's clock tree, and its SDC keeps the reference
# registers of A's views, which must have been built. B changes no port
# path, so they are compared with the committed views of A (see
# [[rebuilt]] in signoff/bahia_cfar_b.toml).
views-b: eco-b gds-b
	test -f $(A_VIEW_DIR)/SHA256SUMS
	$(MAKE) --no-print-directory views FLOW_BUILD=$(B_FLOW_BUILD) VIEW_DIR=$(B_VIEW_DIR) VIEW_REFERENCE=$(A_VIEW_DIR)

# The patched tree and its synthesis, the ECO on A's final database, B's
# GDS and views; then the command on B, the scan flush on B's database,
# the layer XOR against A with its bad case, the ECO's bad cases and the
# strict antenna check. Each check runs even when an earlier one fails.
signoff-b: stepping-b stepping-b-synth eco-b gds-b views-b
	@status=0; \
	$(B_SIGNOFF) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(B_FLOW_BUILD)/6_final.odb \
	  SCAN_LIST=$(A_FLOW_BUILD)/reports/scan_chains.txt SCAN_BUILD=$(STEPPING_B_BUILD)/scan_flush || status=1; \
	$(MAKE) --no-print-directory xor xor-bad XOR_REFERENCE=$(A_FLOW_BUILD)/6_final.gds \
	  XOR_LAYOUT=$(B_FLOW_BUILD)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory eco-b-bad || status=1; \
	$(MAKE) --no-print-directory antenna-strict-b || status=1; \
	exit $$status
