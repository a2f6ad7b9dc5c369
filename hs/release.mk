# ==============================================================
# release.mk  Release 1.2: bahia_cfar-hs beside a rebuilt bahia_cfar-lp
# ==============================================================

# Read by hs/hs.mk. One run builds the speed grade from synthesis to its
# GDS, views and pictures and, side by side with it, the derivative at
# its own thread counts, whose final database must equal release 1.1's
# (signoff/release-1.1-databases.sha256). A's and B's stage inputs are
# checked against their release 1.0 checksums and not rebuilt. Then the
# speed grade's sign-off with its own checks (make signoff-hs, which
# records its figures), and the run with the release bars in a folder of
# its own, one after the other, since two sign-off runs side by side do
# not fit in the machine's memory. Logs are in build/release_1.2, and
# the target fails if any part did. The two flows run with the stepping
# B source stamp held (-o), which the trees step has just written, since
# two makes that rewrite it side by side race on its temporary file.
RELEASE_12_LOGS := build/release_1.2
RELEASE_12_HOLD = -o $(STEPPING_B_BUILD)/sources.sha256

.PHONY: release-1.2

release-1.2:
	@mkdir -p $(RELEASE_12_LOGS)
	rm -f $(RELEASE_12_LOGS)/*.rc
	{ date -u; $(MAKE) --no-print-directory release-inputs release-lp-inputs; } > $(RELEASE_12_LOGS)/inputs.log 2>&1
	$(MAKE) --no-print-directory stepping-b hs-tree > $(RELEASE_12_LOGS)/trees.log 2>&1
	@status=0; \
	{ date -u; $(MAKE) --no-print-directory $(RELEASE_12_HOLD) lp-final; echo $$? > $(RELEASE_12_LOGS)/lp_flow.rc; date -u; } \
	  > $(RELEASE_12_LOGS)/lp_flow.log 2>&1 & \
	{ date -u; $(MAKE) --no-print-directory $(RELEASE_12_HOLD) hs-final hs-gds hs-views hs-picture; echo $$? > $(RELEASE_12_LOGS)/hs_flow.rc; date -u; } \
	  > $(RELEASE_12_LOGS)/hs_flow.log 2>&1 & \
	wait; \
	for part in lp_flow hs_flow; do \
	  test "$$(cat $(RELEASE_12_LOGS)/$$part.rc)" = 0 || { echo "release-1.2: $$part failed"; exit 1; }; \
	done; \
	{ date -u; $(MAKE) --no-print-directory release-lp-database; } > $(RELEASE_12_LOGS)/lp_database.log 2>&1; \
	echo $$? > $(RELEASE_12_LOGS)/lp_database.rc; \
	{ date -u; $(MAKE) --no-print-directory signoff-hs; } > $(RELEASE_12_LOGS)/hs_signoff.log 2>&1; \
	echo $$? > $(RELEASE_12_LOGS)/hs_signoff.rc; \
	{ date -u; $(HS_SIGNOFF) --release --out build/signoff/release_hs; } > $(RELEASE_12_LOGS)/hs_release.log 2>&1; \
	echo $$? > $(RELEASE_12_LOGS)/hs_release.rc; \
	date -u >> $(RELEASE_12_LOGS)/hs_release.log; \
	for part in lp_flow hs_flow lp_database hs_signoff hs_release; do \
	  echo "release-1.2: $$part exit $$(cat $(RELEASE_12_LOGS)/$$part.rc) $$(grep -h '^SIGNOFF ' $(RELEASE_12_LOGS)/$$part.log 2>/dev/null | tail -1)"; \
	  test "$$(cat $(RELEASE_12_LOGS)/$$part.rc)" = 0 || status=1; \
	done; \
	cat $(RELEASE_12_LOGS)/lp_database.log; \
	exit $$status
