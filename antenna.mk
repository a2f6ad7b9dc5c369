# ==============================================================
# antenna.mk  Strict antenna check of the final GDS
# ==============================================================

# signoff's antenna check reads the abstracts, which show neither the
# gates nor the wire inside an SRAM, and the kit's antenna deck counts a
# driver or diode that only a higher metal joins. The copy made here
# from the kit's deck counts a layer's metal as zero only for a gate
# that a diode or driver joins at that layer, and it reads the SRAM
# layouts in the merged GDS.
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD   ?= build/antenna
ANTENNA_DECK    := $(ANTENNA_BUILD)/strict.drc
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict antenna-strict-b antenna-strict-bad

# The three edits must all have taken, or the deck changed under them
$(ANTENNA_DECK): FORCE
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $@.new
	test "$$(grep -c "put('has_diode', 0)" $@.new)" = 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new)" = 1
	test "$$(grep -c '{ "d" => diode, var =>' $@.new)" = 1
	mv $@.new $@

# The deck on $(1) with top cell $(2), into folder $(3)
define antenna_deck
	@mkdir -p $(3)
	test -f $(1)
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(3)/antenna.log 2>&1
endef

antenna_report = python3 scripts/antenna_report.py $(1)/antenna.lyrdb > $(1)/antenna.rpt

antenna-strict: $(ANTENNA_DECK)
	$(call antenna_deck,$(GDS_FINAL),bahia_cfar,$(ANTENNA_BUILD)/a)
	$(call antenna_report,$(ANTENNA_BUILD)/a); status=$$?; cat $(ANTENNA_BUILD)/a/antenna.rpt; exit $$status

antenna-strict-b: $(ANTENNA_DECK)
	$(call antenna_deck,$(B_FLOW_BUILD)/6_final.gds,bahia_cfar,$(ANTENNA_BUILD)/b)
	$(call antenna_report,$(ANTENNA_BUILD)/b); status=$$?; cat $(ANTENNA_BUILD)/b/antenna.rpt; exit $$status

# An inverter with a large plate on its input must fail, and the same
# with a diode on the plate must pass
ANTENNA_CASES := $(ANTENNA_BUILD)/cases

antenna-strict-bad: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_CASES)
	$(GDS_PYTHON) tests/cases/antenna/antenna_case.py --out $(ANTENNA_CASES)/plate.gds
	$(GDS_PYTHON) tests/cases/antenna/antenna_case.py --diode --out $(ANTENNA_CASES)/diode.gds
	$(call antenna_deck,$(ANTENNA_CASES)/plate.gds,antenna_case,$(ANTENNA_CASES)/plate)
	! $(call antenna_report,$(ANTENNA_CASES)/plate)
	grep -q "^FAIL Ant.b_Metal2 *414.0 " $(ANTENNA_CASES)/plate/antenna.rpt
	grep -q "^ANTENNA CHECK FAILED$$" $(ANTENNA_CASES)/plate/antenna.rpt
	$(call antenna_deck,$(ANTENNA_CASES)/diode.gds,antenna_case,$(ANTENNA_CASES)/diode)
	$(call antenna_report,$(ANTENNA_CASES)/diode)
	grep -q "^ANTENNA CHECK PASSED$$" $(ANTENNA_CASES)/diode/antenna.rpt
	@echo "antenna-strict-bad: the plate without a diode failed and with one passed, as expected"
