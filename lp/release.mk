# ==============================================================
# release.mk  Release 1.1: bahia_cfar-lp beside A and B of 1.0
# ==============================================================

# Read by lp/lp.mk. One run builds the derivative from synthesis to its
# GDS, views and pictures and, side by side with it, A's final database
# and B's ECO on it. A's and B's databases must equal release 1.0's,
# whose SHA-256 stand in signoff/release-1.0-databases.sha256 (from the
# record of release 1.0). Then the derivative's sign-off with its own
# checks (make signoff-lp, which records its figures), and the run with
# the release bars in a folder of its own, one after the other, since
# two sign-off runs side by side do not fit in the machine's memory.
# Logs are in build/release_1.1, and the target fails if any part did.
RELEASE_11_LOGS := build/release_1.1
RELEASE_10_DATABASES := signoff/release-1.0-databases.sha256

.PHONY: release-1.1 release-databases release-databases-bad

release-1.1:
	@mkdir -p $(RELEASE_11_LOGS)
	rm -f $(RELEASE_11_LOGS)/*.rc
	$(MAKE) --no-print-directory stepping-b > $(RELEASE_11_LOGS)/b_tree.log 2>&1
	@status=0; \
	{ $(MAKE) --no-print-directory final > $(RELEASE_11_LOGS)/a_final.log 2>&1 && \
	  $(MAKE) --no-print-directory stepping-b-synth eco-b > $(RELEASE_11_LOGS)/b_eco.log 2>&1; \
	  echo $$? > $(RELEASE_11_LOGS)/a_b.rc; } & \
	{ $(MAKE) --no-print-directory lp-final lp-gds lp-views lp-picture > $(RELEASE_11_LOGS)/lp_flow.log 2>&1; \
	  echo $$? > $(RELEASE_11_LOGS)/lp_flow.rc; } & \
	wait; \
	for part in a_b lp_flow; do \
	  test "$$(cat $(RELEASE_11_LOGS)/$$part.rc)" = 0 || { echo "release-1.1: $$part failed"; exit 1; }; \
	done; \
	$(MAKE) --no-print-directory release-databases > $(RELEASE_11_LOGS)/databases.log 2>&1; \
	echo $$? > $(RELEASE_11_LOGS)/databases.rc; \
	$(MAKE) --no-print-directory signoff-lp > $(RELEASE_11_LOGS)/lp_signoff.log 2>&1; \
	echo $$? > $(RELEASE_11_LOGS)/lp_signoff.rc; \
	$(LP_SIGNOFF) --release --out build/signoff/release_lp > $(RELEASE_11_LOGS)/lp_release.log 2>&1; \
	echo $$? > $(RELEASE_11_LOGS)/lp_release.rc; \
	for part in a_b lp_flow databases lp_signoff lp_release; do \
	  echo "release-1.1: $$part exit $$(cat $(RELEASE_11_LOGS)/$$part.rc) $$(grep -h '^SIGNOFF ' $(RELEASE_11_LOGS)/$$part.log 2>/dev/null | tail -1)"; \
	  test "$$(cat $(RELEASE_11_LOGS)/$$part.rc)" = 0 || status=1; \
	done; \
	cat $(RELEASE_11_LOGS)/databases.log; \
	exit $$status

# A's and B's final databases against release 1.0's
release-databases:
	sha256sum --check --strict $(RELEASE_10_DATABASES)

# The check fails on a database that differs: a copy of A's list that
# names a file of other content
release-databases-bad:
	rm -rf build/release_databases_bad
	mkdir -p build/release_databases_bad/build/flow build/release_databases_bad/build/stepping_b/flow
	echo "not a database" > build/release_databases_bad/build/flow/6_final.odb
	echo "not a database" > build/release_databases_bad/build/stepping_b/flow/6_final.odb
	cp $(RELEASE_10_DATABASES) build/release_databases_bad/
	cd build/release_databases_bad && if sha256sum --check --strict $(notdir $(RELEASE_10_DATABASES)) \
	  > check.log 2>&1; then echo "release-databases-bad: other databases passed"; exit 1; fi
	grep -q "^build/flow/6_final.odb: FAILED$$" build/release_databases_bad/check.log
	grep -q "^build/stepping_b/flow/6_final.odb: FAILED$$" build/release_databases_bad/check.log
	@echo "release-databases-bad: both databases of other content failed, as they must"
