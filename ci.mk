CI_CORES ?= 4
CI_OUT = build/signoff/ci

.PHONY: ci ci-function ci-flow ci-slice ci-slice-early ci-top-early

# the bench run goes alongside the slice flow; both must pass
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

# the four-state run goes on when sign-off fails
ci-function:
	@status=0; \
	signoff run signoff/tlr_top.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
	  --out $(CI_OUT)/top_function || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=build/four_state/ci || status=1; \
	exit $$status

ci-flow: ci-slice
	$(MAKE) --no-print-directory ci-slice-early ci-top-early

ci-slice:
	$(MAKE) --no-print-directory slice-gp NUM_CORES=8

ci-slice-early: ci-slice
	signoff run signoff/tlr_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(CI_OUT)/slice_early

ci-top-early:
	$(MAKE) --no-print-directory top-synth NUM_CORES=4
	signoff run signoff/tlr_top.toml --early $(TOP_RESULTS)/1_synth.v -j $(CI_CORES) --out $(CI_OUT)/top_early
