# Sign-off runs of both levels, and the CI subset

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-early signoff signoff-slice signoff-top measure-all

# The test command. The slice's flow runs through global placement with its
# equivalence proof and floorplan checks (ci-slice), and on to its views,
# which the top's early run reads for the slice's arcs.
ci: ci-function ci-slice ci-early tools-present

ci-function:
	signoff run signoff/ldec_top.toml --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_OUT)/ci_top
	signoff run signoff/ldec_slice.toml --only lock,design,mutants -j 4 --out $(SIGNOFF_OUT)/ci_slice

ci-early: slice-views top-synth
	signoff run signoff/ldec_slice.toml --early $(BUILD)/ldec_slice/layout/global.def --out $(SIGNOFF_OUT)/ci_slice_early
	signoff run signoff/ldec_top.toml --early $(BUILD)/ldec_top/synth/ldec_top.v --out $(SIGNOFF_OUT)/ci_top_early

# Every level from a clean checkout to GDS, then the whole sign-off of each,
# one at a time, the slice first because the top's levels check reads its
# run, then the project's own scripts.
signoff: signoff-top measure scan-sim xcheck

signoff-slice: slice-final slice-views
	signoff run signoff/ldec_slice.toml -j 8

signoff-top: signoff-slice top-final
	signoff run signoff/ldec_top.toml -j 8
