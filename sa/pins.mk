# ==============================================================
# pins.mk  Pin checks of the compact derivative's views
# ==============================================================

SA_VIEW_DIR  ?= build/views_sa
SA_PIN_BUILD := build/sa_pins_check
SA_PIN_CHECK := python3 sa/check_pins.py
SA_DIE_SIZE  := 2792.16 1394.82

.PHONY: sa-pin-check sa-pin-check-bad

# --------------------------------------------------------------
# Pin check
# --------------------------------------------------------------

# A's pin names, sides and order on the smaller die, with the
# pass-through pins in the centre window
sa-pin-check:
	$(SA_PIN_CHECK) --lef $(SA_VIEW_DIR)/bahia_cfar.lef --liberty $(SA_VIEW_DIR)/bahia_cfar_slow.lib \
	  --reference views/bahia_cfar.lef --size $(SA_DIE_SIZE)

# --------------------------------------------------------------
# Pin check on bad views
# --------------------------------------------------------------

# A's LEF against itself must pass. A swap of two neighbours is reported
# on the later pin along the edge, so s_axis_tuser is moved up by
# 15.12 um, past s_axis_tready and short of clk_core, and must fail on
# that pin alone. A cap_out bit shifted by 0.48 um must fail on its
# alignment alone, and A's own Liberty on the capacitance of both input
# classes. A pin moved off the edge, a cut LEF, a missing LEF and A's
# LEF at the compact die size must fail as well.
SA_PIN_MOVED   := s_axis_tuser
SA_PIN_SHIFTED := cap_out_data[5]
SA_PIN_INSIDE  := scan_en

sa-pin-check-bad:
	rm -rf $(SA_PIN_BUILD)
	@mkdir -p $(SA_PIN_BUILD)
	$(SA_PIN_CHECK) --lef views/bahia_cfar.lef --reference views/bahia_cfar.lef > $(SA_PIN_BUILD)/same.log
	cat $(SA_PIN_BUILD)/same.log

	awk -v pin=$(SA_PIN_MOVED) '$$1 == "PIN" { moved = ($$2 == pin) } \
	  moved && $$1 == "RECT" { $$3 = sprintf("%.2f", $$3 + 15.12); $$5 = sprintf("%.2f", $$5 + 15.12) } { print }' \
	  views/bahia_cfar.lef > $(SA_PIN_BUILD)/order.lef
	! cmp -s views/bahia_cfar.lef $(SA_PIN_BUILD)/order.lef
	! $(SA_PIN_CHECK) --lef $(SA_PIN_BUILD)/order.lef --reference views/bahia_cfar.lef > $(SA_PIN_BUILD)/order.log
	cat $(SA_PIN_BUILD)/order.log
	test "$$(grep -c '^FAIL' $(SA_PIN_BUILD)/order.log)" = 1
	grep -q "^FAIL pin $(SA_PIN_MOVED): out of the order of views/bahia_cfar.lef on the west edge" \
	  $(SA_PIN_BUILD)/order.log

	awk -v pin='$(SA_PIN_SHIFTED)' '$$1 == "PIN" { moved = ($$2 == pin) } \
	  moved && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48) } { print }' \
	  views/bahia_cfar.lef > $(SA_PIN_BUILD)/aligned.lef
	! cmp -s views/bahia_cfar.lef $(SA_PIN_BUILD)/aligned.lef
	! $(SA_PIN_CHECK) --lef $(SA_PIN_BUILD)/aligned.lef --reference views/bahia_cfar.lef > $(SA_PIN_BUILD)/aligned.log
	cat $(SA_PIN_BUILD)/aligned.log
	test "$$(grep -c '^FAIL' $(SA_PIN_BUILD)/aligned.log)" = 1
	grep -qF "FAIL pin $(SA_PIN_SHIFTED): x " $(SA_PIN_BUILD)/aligned.log

	! $(SA_PIN_CHECK) --lef views/bahia_cfar.lef --liberty views/bahia_cfar_slow.lib > $(SA_PIN_BUILD)/capacitance.log
	cat $(SA_PIN_BUILD)/capacitance.log
	grep -q "^FAIL clock inputs: 2 of 2 over 20 fF" $(SA_PIN_BUILD)/capacitance.log
	grep -q "^FAIL data and reset inputs: [1-9][0-9]* of [0-9]* over 10 fF" $(SA_PIN_BUILD)/capacitance.log
	test "$$(grep -c '^FAIL' $(SA_PIN_BUILD)/capacitance.log)" = 2

	awk -v pin=$(SA_PIN_INSIDE) '$$1 == "PIN" { moved = ($$2 == pin) } \
	  moved && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 1); $$4 = sprintf("%.2f", $$4 + 1) } { print }' \
	  views/bahia_cfar.lef > $(SA_PIN_BUILD)/inside.lef
	! $(SA_PIN_CHECK) --lef $(SA_PIN_BUILD)/inside.lef --reference views/bahia_cfar.lef > $(SA_PIN_BUILD)/inside.log
	test "$$(grep -c '^FAIL' $(SA_PIN_BUILD)/inside.log)" = 1
	grep -q "^FAIL pin $(SA_PIN_INSIDE): on no edge of the die" $(SA_PIN_BUILD)/inside.log

	head -n 300 views/bahia_cfar.lef > $(SA_PIN_BUILD)/cut.lef
	! $(SA_PIN_CHECK) --lef $(SA_PIN_BUILD)/cut.lef --reference views/bahia_cfar.lef > $(SA_PIN_BUILD)/cut.log
	grep -q "^FAIL $(SA_PIN_BUILD)/cut.lef: ends inside a block" $(SA_PIN_BUILD)/cut.log
	! $(SA_PIN_CHECK) --lef $(SA_PIN_BUILD)/none.lef --reference views/bahia_cfar.lef > $(SA_PIN_BUILD)/none.log
	grep -q "^FAIL missing $(SA_PIN_BUILD)/none.lef" $(SA_PIN_BUILD)/none.log
	! $(SA_PIN_CHECK) --lef views/bahia_cfar.lef --reference views/bahia_cfar.lef --size $(SA_DIE_SIZE) \
	  > $(SA_PIN_BUILD)/size.log
	test "$$(grep -c '^FAIL' $(SA_PIN_BUILD)/size.log)" = 1
	grep -q "^FAIL size 3124.8 BY 1587.6 differs from 2792.16 BY 1394.82" $(SA_PIN_BUILD)/size.log
	@echo "sa-pin-check-bad: A's LEF passed and every bad view failed, as expected"
