# ==============================================================
# release.mk  Release 1.3: bahia_cfar-sa beside a rebuilt bahia_cfar-hs
# ==============================================================

# Read by sa/sa.mk. One run builds the compact derivative from synthesis
# to its GDS, views and pictures and, side by side with it, the speed
# grade at its own thread counts, whose final database must equal
# release 1.2's (signoff/release-1.2-databases.sha256). A's, B's and the
# low-power derivative's stage inputs are checked against their
# checksums and not rebuilt. Then the compact derivative's sign-off with
# its own checks (make signoff-sa, which records its figures), and the
# run with the release bars in a folder of its own, one after the other.
# Logs are in build/release_1.3, and the target fails if any part did.
# Both flows hold the stepping B source stamp (-o), as in release 1.2.
RELEASE_13_LOGS := build/release_1.3
RELEASE_13_HOLD = -o $(STEPPING_B_BUILD)/sources.sha256

.PHONY: release-1.3

release-1.3:
	@mkdir -p $(RELEASE_13_LOGS)
	rm -f $(RELEASE_13_LOGS)/*.rc
	{ date -u; $(MAKE) --no-print-directory release-inputs release-lp-inputs release-hs-inputs; } \
	  > $(RELEASE_13_LOGS)/inputs.log 2>&1
	$(MAKE) --no-print-directory stepping-b hs-tree > $(RELEASE_13_LOGS)/trees.log 2>&1
	@status=0; \
	{ date -u; $(MAKE) --no-print-directory $(RELEASE_13_HOLD) hs-final; echo $$? > $(RELEASE_13_LOGS)/hs_flow.rc; date -u; } \
	  > $(RELEASE_13_LOGS)/hs_flow.log 2>&1 & \
	{ date -u; $(MAKE) --no-print-directory $(RELEASE_13_HOLD) sa-final sa-gds sa-views sa-picture; \
	  echo $$? > $(RELEASE_13_LOGS)/sa_flow.rc; date -u; } > $(RELEASE_13_LOGS)/sa_flow.log 2>&1 & \
	wait; \
	for part in hs_flow sa_flow; do \
	  test "$$(cat $(RELEASE_13_LOGS)/$$part.rc)" = 0 || { echo "release-1.3: $$part failed"; exit 1; }; \
	done; \
	{ date -u; $(MAKE) --no-print-directory release-hs-database; } > $(RELEASE_13_LOGS)/hs_database.log 2>&1; \
	echo $$? > $(RELEASE_13_LOGS)/hs_database.rc; \
	{ date -u; $(MAKE) --no-print-directory signoff-sa; } > $(RELEASE_13_LOGS)/sa_signoff.log 2>&1; \
	echo $$? > $(RELEASE_13_LOGS)/sa_signoff.rc; \
	{ date -u; $(SA_SIGNOFF) --release --out build/signoff/release_sa; } > $(RELEASE_13_LOGS)/sa_release.log 2>&1; \
	echo $$? > $(RELEASE_13_LOGS)/sa_release.rc; \
	date -u >> $(RELEASE_13_LOGS)/sa_release.log; \
	for part in hs_flow sa_flow hs_database sa_signoff sa_release; do \
	  echo "release-1.3: $$part exit $$(cat $(RELEASE_13_LOGS)/$$part.rc) $$(grep -h '^SIGNOFF ' $(RELEASE_13_LOGS)/$$part.log 2>/dev/null | tail -1)"; \
	  test "$$(cat $(RELEASE_13_LOGS)/$$part.rc)" = 0 || status=1; \
	done; \
	cat $(RELEASE_13_LOGS)/hs_database.log; \
	exit $$status
