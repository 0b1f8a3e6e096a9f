SIGNOFF_CORES ?= 4
SIGNOFF_OUT = build/signoff
HANDOFF = build/handoff

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-scripts handoff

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
	signoff run signoff/tlr_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tlr_slice

signoff-top:
	signoff run signoff/tlr_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tlr_top

signoff-scripts:
	@status=0; \
	for target in four-state scan-shift flat-timing clock-report shares; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# hand-off views of the block and of the slice
handoff: signoff-build
	mkdir -p $(HANDOFF)/tlr_top $(HANDOFF)/tlr_slice
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc \
	  $(HANDOFF)/tlr_top/
	cp constraints/tlr_top.sdc $(HANDOFF)/tlr_top/
	cp build/views/tlr_slice.lef build/views/tlr_slice.gds build/views/tlr_slice_*.lib $(HANDOFF)/tlr_slice/
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.sdc $(HANDOFF)/tlr_slice/
