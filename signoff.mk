SIGNOFF_CORES ?= 4
SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-scripts

# Every level is built to GDS, the slice first because the top reads its views. Each sign-off run and
# each of the project's scripts runs even when one before it fails, and any failure fails the target.
signoff: signoff-build
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

signoff-build:
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-final

signoff-slice:
	signoff run signoff/tlr_slice.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/tlr_slice

signoff-top:
	signoff run signoff/tlr_top.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/tlr_top

signoff-scripts:
	@status=0; \
	for target in four-state scan-shift flat-timing clock-report shares; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	for corner in TT SS FF; do \
	  $(MAKE) --no-print-directory regport-gls REGPORT_CORNER=$$corner || { echo "signoff: regport-gls $$corner failed"; status=1; }; \
	done; \
	exit $$status
