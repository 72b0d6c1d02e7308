# Sign-off runs of both levels, and the CI subset

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-top-function ci-slice-function ci-early signoff-slice signoff-slice-eco signoff-slice-eco850 \
	signoff-top signoff-top-eco signoff-top-eco850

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

# Every level and revision from a clean checkout to GDS, and the whole
# sign-off of each. A top's levels check and drop analysis read its slice's
# run, so a top's sign-off waits for its slice's. A top's run held up to
# 27 GB in its first half hour and 16 GB after, a slice's up to 21 GB, and
# a flat measurement 14 GB, so the runs go in two lanes, each one run at a
# time, at six checks:
#   lane 1: base slice, 850 MHz slice, 850 MHz top
#   lane 2: 800 MHz slice, base top, 800 MHz top
# and the measurements follow one at a time, each after its top's run:
# measure-eco850, measure, measure-eco800.
# The scan and reset simulations run one after another once the 800 MHz
# slice's run is over. A failed sign-off does not stop the others, which are still
# worth reading, and the project's own scripts run even when a sign-off
# fails. make signoff fails if any sign-off or script did. The runs write
# their figures into runs/signoff.csv, each its own rows as it ends; two
# runs that end in the same second could lose one's rows, which git diff
# shows. make release runs the same sign-offs with the release bars, which
# compare the figures with that record and let nothing stand open.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS := 6
SIGNOFF_CONFIGS := ldec_slice ldec_slice_eco ldec_slice_eco850 ldec_top ldec_top_eco ldec_top_eco850
SIGNOFF_OWN := scan-sim scan-sim-eco800 scan-sim-eco850 xcheck measure measure-eco800 measure-eco850
SIGNOFF_OWN_STATUS := $(SIGNOFF_OUT)/own.status

# $(call own_script,TARGET): its output in a log of its own and a line
# 'TARGET STATUS' in the status file
own_script = mkdir -p $(SIGNOFF_OUT) && { $(MAKE) --no-print-directory $(1) > $(SIGNOFF_OUT)/own_$(1).log 2>&1; \
	echo "$(1) $$?" >> $(SIGNOFF_OWN_STATUS); tail -3 $(SIGNOFF_OUT)/own_$(1).log; }

# $(call signoff_run,CONFIG): the run's exit status goes beside its folder
signoff_run = mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(1).status \
	&& { signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_OUT)/$(1).status; }

# A top's run holds most memory in its first half hour, so two tops start
# at least TOP_START_GAP seconds apart: a top takes the start lock, and
# keeps it for that long or until its run ends.
TOP_START_GAP := 2400
TOP_START_LOCK := $(SIGNOFF_OUT)/top-start.lock
signoff_top_run = mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(1).status \
	&& { flock 9; signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) & run=$$!; \
		timeout $(TOP_START_GAP) tail --pid=$$run -f /dev/null; flock -u 9; \
		wait $$run; echo $$? > $(SIGNOFF_OUT)/$(1).status; } 9> $(TOP_START_LOCK)

# The revision's stages find the base's final stages when make reads its
# files, so each build is a make of its own.
.PHONY: signoff release signoff-all signoff-build-slice signoff-build-eco-slice signoff-build-eco850-slice \
	signoff-build-top signoff-build-eco-top signoff-build-eco850-top \
	$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-own-,$(SIGNOFF_OWN))

signoff-build-slice:
	$(MAKE) slice-final slice-views
signoff-build-eco-slice: signoff-build-slice
	$(MAKE) eco-slice
signoff-build-eco850-slice: signoff-build-eco-slice
	$(MAKE) eco850-slice
signoff-build-top: signoff-build-slice
	$(MAKE) top-final
signoff-build-eco-top: signoff-build-top signoff-build-eco-slice
	$(MAKE) eco-top
signoff-build-eco850-top: signoff-build-eco-top signoff-build-eco850-slice
	$(MAKE) eco850-top

signoff-run-ldec_slice: signoff-build-slice
	$(call signoff_run,ldec_slice)
signoff-run-ldec_slice_eco: signoff-build-eco-slice
	$(call signoff_run,ldec_slice_eco)
signoff-run-ldec_slice_eco850: signoff-build-eco850-slice signoff-run-ldec_slice
	$(call signoff_run,ldec_slice_eco850)
signoff-run-ldec_top: signoff-build-top signoff-run-ldec_slice signoff-run-ldec_slice_eco
	$(call signoff_top_run,ldec_top)
signoff-run-ldec_top_eco: signoff-build-eco-top signoff-run-ldec_top
	$(call signoff_top_run,ldec_top_eco)
signoff-run-ldec_top_eco850: signoff-build-eco850-top signoff-run-ldec_slice_eco850
	$(call signoff_top_run,ldec_top_eco850)

signoff-own-scan-sim: signoff-build-top signoff-run-ldec_slice_eco
	@$(call own_script,scan-sim)
signoff-own-scan-sim-eco800: signoff-build-eco-top signoff-own-scan-sim
	@$(call own_script,scan-sim-eco800)
signoff-own-scan-sim-eco850: signoff-build-eco850-top signoff-own-scan-sim-eco800
	@$(call own_script,scan-sim-eco850)
signoff-own-xcheck: signoff-own-scan-sim-eco850
	@$(call own_script,xcheck)
signoff-own-measure-eco850: signoff-run-ldec_top_eco850
	@$(call own_script,measure-eco850)
signoff-own-measure: signoff-run-ldec_top signoff-own-measure-eco850
	@$(call own_script,measure)
signoff-own-measure-eco800: signoff-run-ldec_top_eco signoff-own-measure
	@$(call own_script,measure-eco800)

signoff-all: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-own-,$(SIGNOFF_OWN))

# make -k, so that a failed build stops only what needs it
signoff:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OWN_STATUS) $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_OUT)/$(config).status)
	-$(MAKE) -k -j 6 --no-print-directory signoff-all SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	@status=0; \
	for target in $(SIGNOFF_OWN); do \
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

# One configuration alone, after its layout is built
signoff-slice: signoff-build-slice
	$(call signoff_run,ldec_slice)
signoff-slice-eco: signoff-build-eco-slice
	$(call signoff_run,ldec_slice_eco)
signoff-slice-eco850: signoff-build-eco850-slice
	$(call signoff_run,ldec_slice_eco850)
signoff-top: signoff-build-top
	$(call signoff_top_run,ldec_top)
signoff-top-eco: signoff-build-eco-top
	$(call signoff_top_run,ldec_top_eco)
signoff-top-eco850: signoff-build-eco850-top
	$(call signoff_top_run,ldec_top_eco850)

# The project's own scripts alone
.PHONY: signoff-own
signoff-own:
	rm -f $(SIGNOFF_OWN_STATUS)
	@$(foreach target,$(SIGNOFF_OWN),$(call own_script,$(target));)
	@cat $(SIGNOFF_OWN_STATUS)
