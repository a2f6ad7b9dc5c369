# ==============================================================
# views.mk  Hand-off views of the speed grade
# ==============================================================

# The rules of views.mk with the speed grade's constraints (hs/views.tcl)
# on its own final database. Each session loads one corner and one mode.
HS_VIEW_DIR   ?= build/views_hs
HS_VIEW_CORES ?= 4
HS_VIEW_LOGS   = $(HS_FLOW)/logs/ihp-sg13g2/bahia_cfar/base
HS_VIEW_RUN    = VIEW_DIR=$(HS_VIEW_DIR) VIEW_REFERENCE= $(HS_ORFS) run RUN_SCRIPT=hs/views.tcl NUM_CORES=$(HS_VIEW_CORES)

.PHONY: hs-views hs-views-bad

HS_VIEW_INPUTS = $(call hs_stamp,$(HS_FLOW)/6_final.odb $(HS_FLOW)/6_final.gds $(HS_FLOW)/6_final.v \
                   $(HS_FLOW)/6_final.spef hs/views.tcl flow/stage.tcl flow/rc_corners.tcl hs/views.mk \
                   $(addprefix hs/constraints/,$(addsuffix .sdc,$(VIEW_MODES))) hs/constraints/bahia_cfar.sdc)

hs-views: $(HS_VIEW_DIR)/SHA256SUMS

$(HS_VIEW_DIR)/SHA256SUMS: $(HS_VIEW_INPUTS)
	rm -f $@
	@mkdir -p $(HS_VIEW_DIR)
	install -m 644 $(HS_FLOW)/6_final.spef $(HS_VIEW_DIR)/bahia_cfar.spef
	for corner in slow fast; do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_STEP=record VIEW_CORNER=$$corner VIEW_MODE=$$mode $(HS_VIEW_RUN) \
	      RUN_LOG_NAME_STEM=views_record_$${mode}_$$corner || exit 1; \
	  done; \
	done
	for corner in slow fast; do \
	  VIEW_STEP=model VIEW_CORNER=$$corner $(HS_VIEW_RUN) RUN_LOG_NAME_STEM=views_model_$$corner || exit 1; \
	done
	for corner in slow fast; do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_STEP=check VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SDC=$(HS_VIEW_DIR)/bahia_cfar_$$mode.sdc \
	      $(HS_VIEW_RUN) RUN_LOG_NAME_STEM=views_check_$${mode}_$$corner || exit 1; \
	  done; \
	done
	install -m 644 $(HS_FLOW)/6_final.v $(HS_VIEW_DIR)/bahia_cfar.v
	install -m 644 $(HS_FLOW)/6_final.gds $(HS_VIEW_DIR)/bahia_cfar.gds
	@ls -l $(HS_VIEW_DIR)/bahia_cfar.lef $(HS_VIEW_DIR)/bahia_cfar_*.lib $(HS_VIEW_DIR)/bahia_cfar_*.sdc
	sha256sum $(HS_VIEW_DIR)/bahia_cfar.gds $(HS_FLOW)/6_final.odb > $@.new
	mv $@.new $@

# A hand-off SDC that sources a file must be refused before it is read,
# and one with a changed ingress budget must fail on that port alone
HS_VIEW_BAD = $(HS_VIEW_DIR)/bad

hs-views-bad:
	test -f $(HS_VIEW_DIR)/bahia_cfar_func.sdc
	test -f $(HS_VIEW_DIR)/check/func_slow.timing
	@mkdir -p $(HS_VIEW_BAD)
	sed '$$a source /opt/signoff/sdc.tcl' $(HS_VIEW_DIR)/bahia_cfar_func.sdc > $(HS_VIEW_BAD)/sourcing.sdc
	! VIEW_STEP=check VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(HS_VIEW_BAD)/sourcing.sdc \
	  $(HS_VIEW_RUN) RUN_LOG_NAME_STEM=views_bad_sourcing
	grep -q "FLW-0070" $(HS_VIEW_LOGS)/views_bad_sourcing.log
	sed 's/^\(set_input_delay \)3\.30*\( .* -max .*\[get_ports {s_axis_tdata\[0\]}\]\)$$/\13.5\2/' \
	  $(HS_VIEW_DIR)/bahia_cfar_func.sdc > $(HS_VIEW_BAD)/budget.sdc
	! cmp -s $(HS_VIEW_DIR)/bahia_cfar_func.sdc $(HS_VIEW_BAD)/budget.sdc
	! VIEW_STEP=check VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(HS_VIEW_BAD)/budget.sdc \
	  $(HS_VIEW_RUN) RUN_LOG_NAME_STEM=views_bad_budget
	grep -q "FLW-0072" $(HS_VIEW_LOGS)/views_bad_budget.log
	test "$$(grep '^VIEW MISMATCH' $(HS_VIEW_LOGS)/views_bad_budget.log)" = "VIEW MISMATCH s_axis_tdata[0] setup"
	@echo "hs-views-bad: the sourcing SDC and the changed budget failed as expected"
