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

# Every level and revision from a clean checkout to GDS, the whole
# sign-off of each, one at a time: the base slice, the revision's slice,
# the base top and the revision's top, since a top's levels check and drop
# analysis read its slice's run. A failed sign-off does not stop the later
# ones, which are still worth reading. The project's own scripts run all
# of them even when one fails: those that read no revision top's run go
# beside the revision top's sign-off, once the base runs and the
# revision's layouts are built, and measure-eco800 follows that run.
# make signoff fails if any sign-off or script did. The runs write their
# figures into runs/signoff.csv. make release runs the same sign-offs with
# the release bars, which compare the figures with that record and let
# nothing stand open.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIGS := ldec_slice ldec_slice_eco ldec_top ldec_top_eco
SIGNOFF_OWN_BESIDE := measure scan-sim scan-sim-eco800 xcheck
SIGNOFF_OWN_AFTER := measure-eco800
SIGNOFF_OWN_STATUS := $(SIGNOFF_OUT)/own.status

# $(call own_scripts,TARGETS): each target in turn, its output in a log of
# its own and a line 'TARGET STATUS' in the status file
own_scripts = mkdir -p $(SIGNOFF_OUT) && for target in $(1); do \
		$(MAKE) --no-print-directory $$target > $(SIGNOFF_OUT)/own_$$target.log 2>&1; \
		echo "$$target $$?" >> $(SIGNOFF_OWN_STATUS); \
		tail -3 $(SIGNOFF_OUT)/own_$$target.log; \
	done

# $(call signoff_run,CONFIG): the run's exit status goes beside its folder
signoff_run = mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(1).status \
	&& { signoff run signoff/$(1).toml -j 8 $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_OUT)/$(1).status; }

.PHONY: signoff-slice-eco signoff-top-eco release
signoff: signoff-top-eco
	@$(call own_scripts,$(SIGNOFF_OWN_AFTER))
	@status=0; \
	for target in $(SIGNOFF_OWN_BESIDE) $(SIGNOFF_OWN_AFTER); do \
		result=$$(awk -v target=$$target '$$1 == target { print $$2 }' $(SIGNOFF_OWN_STATUS) 2>/dev/null); \
		echo "signoff: $$target exit status $${result:-missing} ($(SIGNOFF_OUT)/own_$$target.log)"; \
		test "$$result" = 0 || status=1; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			$(SIGNOFF_OUT)/$$config/report.json 2>/dev/null || echo missing); \
		echo "signoff: $$config $$verdict, exit status $$(cat $(SIGNOFF_OUT)/$$config.status 2>/dev/null || echo missing)"; \
		test "$$(cat $(SIGNOFF_OUT)/$$config.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-slice: slice-final slice-views
	$(call signoff_run,ldec_slice)

# The revision's stages find the base's final stages when make reads its
# files, so each is made by a make of its own.
signoff-slice-eco: signoff-slice
	$(MAKE) eco-slice
	$(call signoff_run,ldec_slice_eco)

signoff-top: signoff-slice-eco
	$(MAKE) top-final
	$(call signoff_run,ldec_top)

signoff-top-eco: signoff-top
	$(MAKE) eco-top
	rm -f $(SIGNOFF_OWN_STATUS)
	{ $(call own_scripts,$(SIGNOFF_OWN_BESIDE)); } & \
	$(call signoff_run,ldec_top_eco); wait

# The scripts that go beside the revision top's sign-off, alone
.PHONY: signoff-own
signoff-own:
	rm -f $(SIGNOFF_OWN_STATUS)
	@$(call own_scripts,$(SIGNOFF_OWN_BESIDE) $(SIGNOFF_OWN_AFTER))
	@cat $(SIGNOFF_OWN_STATUS)
