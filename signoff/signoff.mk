# Sign-off runs of both levels, and the CI subset

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-top-function ci-slice-function ci-early signoff signoff-slice signoff-top

# The test command, meant for make -j3. Function checks of each level
# (testbench, coverage, mutants), the slice's flow through global placement
# with its equivalence proof and floorplan checks (ci-slice), and the early
# sign-off of both levels. The slice's flow goes on to its views, which the
# top's early run reads for the slice's arcs.
ci: tools-present ci-top-function ci-slice-function ci-slice ci-early

ci-top-function:
	signoff run signoff/ldec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci_top

ci-slice-function:
	signoff run signoff/ldec_slice.toml --only lock,design,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci_slice

# The top's stages find the slice's views when make reads its files, so
# once the slice's views are built the top is made by a make of its own.
ci-early: slice-views
	$(MAKE) top-synth
	signoff run signoff/ldec_slice.toml --early $(BUILD)/ldec_slice/layout/global.def --out $(SIGNOFF_OUT)/ci_slice_early
	signoff run signoff/ldec_top.toml --early $(BUILD)/ldec_top/synth/ldec_top.v --out $(SIGNOFF_OUT)/ci_top_early

# Every level from a clean checkout to GDS, the whole sign-off of each, one
# at a time and the slice first, because the top's levels check and its
# drop analysis read the slice's run, then the project's own scripts.
# The own scripts all run even when one fails (measure fails on the slice's
# utilization, a listed miss), and make signoff fails if any did.
signoff: signoff-top
	@status=0; \
	for target in measure scan-sim xcheck; do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

signoff-slice: slice-final slice-views
	signoff run signoff/ldec_slice.toml -j 8 --record

signoff-top: signoff-slice
	$(MAKE) top-final
	signoff run signoff/ldec_top.toml -j 8 --record
