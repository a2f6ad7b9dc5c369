# ==============================================================
# xcheck.mk  Four-state reset check of the control outputs
# ==============================================================

XCHECK_BUILD := build/xcheck
XCHECK_BAD   := tests/cases/xcheck/egress_output_no_reset.patch

.PHONY: reset-xcheck reset-xcheck-bad

reset-xcheck:
	scripts/reset_xcheck.sh --out $(XCHECK_BUILD)/design

# The check must fail on an egress output slice without reset, in both
# idle payload runs, on m_axis_tvalid and the m_axis_tlast it qualifies
# and on nothing else
reset-xcheck-bad:
	@if scripts/reset_xcheck.sh --patch $(XCHECK_BAD) --out $(XCHECK_BUILD)/bad; then \
	  echo "reset-xcheck-bad: the check passed on $(XCHECK_BAD)"; exit 1; \
	fi
	test "$$(grep -cE '^FAIL m_axis_tvalid +X or Z' $(XCHECK_BUILD)/bad/summary.log)" -eq 2
	test "$$(grep -cE '^FAIL m_axis_tlast +X or Z' $(XCHECK_BUILD)/bad/summary.log)" -eq 2
	! grep '^FAIL' $(XCHECK_BUILD)/bad/summary.log | grep -vE '^FAIL m_axis_(tvalid|tlast) '
	grep -q '^RESET XCHECK FAILED' $(XCHECK_BUILD)/bad/summary.log
	@echo "reset-xcheck-bad: the bad input failed as expected, on m_axis_tvalid and m_axis_tlast"
