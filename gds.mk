# ==============================================================
# gds.mk  Final GDS with cell layouts and density fill
# ==============================================================

GDS_BUILD   ?= build/flow
GDS_DEF     ?= $(GDS_BUILD)/6_final.def
GDS_MERGED  ?= $(GDS_BUILD)/6_1_merged.gds
GDS_FINAL   ?= $(GDS_BUILD)/6_final.gds
GDS_CHECK   ?= build/gds_check

# KLayout's Python module comes with the flow's interpreter
GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: gds gds-bad

gds: $(GDS_FINAL)

# --------------------------------------------------------------
# Stream and merge
# --------------------------------------------------------------

# The final stage writes the DEF together with its database
$(GDS_BUILD)/6_final.def: $(GDS_BUILD)/6_final.odb ;

$(GDS_MERGED): $(GDS_DEF) $(call stamp,flow/stream.py)
	@mkdir -p $(GDS_BUILD)/logs
	$(GDS_PYTHON) flow/stream.py --def $< --out $@ --log $(GDS_BUILD)/logs/6_1_merge.log

# --------------------------------------------------------------
# Density fill
# --------------------------------------------------------------

$(GDS_FINAL): $(GDS_MERGED) $(call stamp,flow/fill.py)
	@mkdir -p $(GDS_BUILD)/reports
	$(GDS_PYTHON) flow/fill.py --gds $< --out $@ --report $(GDS_BUILD)/reports/6_2_fill.rpt

# --------------------------------------------------------------
# Stream check on a bad input
# --------------------------------------------------------------

# A via from the technology LEF must stream, and a via that no LEF
# defines must stop the stream.
gds-bad:
	@mkdir -p $(GDS_CHECK)
	$(GDS_PYTHON) flow/stream.py --def tests/cases/gds/lef_via.def --top gds_case \
	  --out $(GDS_CHECK)/lef_via.gds > $(GDS_CHECK)/lef_via.log 2>&1
	grep -q "^stream: vias in DEF 1, in GDS 1$$" $(GDS_CHECK)/lef_via.log
	! $(GDS_PYTHON) flow/stream.py --def tests/cases/gds/unknown_via.def --top gds_case \
	  --out $(GDS_CHECK)/unknown_via.gds > $(GDS_CHECK)/unknown_via.log 2>&1
	grep -q "^stream: ERROR .*Invalid via name: Via1_missing" $(GDS_CHECK)/unknown_via.log
	@echo "gds-bad: the DEF with an unknown via failed as expected"
