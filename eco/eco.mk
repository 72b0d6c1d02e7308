# 800 MHz revision: timing ECO rounds on the routed databases of both
# levels, the slice's views for the top, GDS, cell counts and equivalence

include $(ROOT)/tools/eco_tools.mk

ECO_BUILD := $(BUILD)/eco
ECO_THREADS := 4
ECO_SLICE := $(ECO_BUILD)/ldec_slice
ECO_TOP := $(ECO_BUILD)/ldec_top

ECO_COMMON := eco/lib.tcl eco/report.tcl tools/tools.mk scripts/merge_gds.py \
	scripts/eco_disturbance.py scripts/slvt_share.py

# SLVT cells may come in by a swap, so their layouts and views go with the
# kit's others.
ECO_SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_SLVT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ECO_SLVT_LIBS := $(foreach group,SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz \
	OA_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz SEQ_SLVT_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

# $(call eco_previous,ROUND): the stage that a round starts from, 0 for
# the frozen database
eco_previous = $(word $(1),0 1 2)

# $(call eco_reports,SETUP,FOLDER,DESIGN,FUNC SDC,SHIFT SDC[,SLICE VIEWS]):
# setup and hold of a round's database in each mode at each corner, one
# session each, with the slice's abstract and view of that corner at the
# top
eco_reports = $(foreach mode,func shift,$(foreach corner,SS FF,\
	$(call layout,eco/report.tcl,$(2)/report_$(mode)_$(corner).log,$(2),\
		ECO_SETUP=$(ROOT)/$(1) ECO_MODE=$(mode) LDEC_CORNER=$(corner) \
		ECO_SDC=$(ROOT)/$(strip $(if $(filter func,$(mode)),$(4),$(5))) \
		ECO_DB=$(2)/$(3).odb ECO_SPEF=$(2)/$(3).spef \
		$(if $(6),SLICE_LEF=$(6)/ldec_slice.lef SLICE_LIB=$(6)/ldec_slice_$(corner).lib)) &&)) true

# $(call eco_summary,FOLDER): the round's figures on the console
eco_summary = cat $(foreach mode,func shift,$(foreach corner,SS FF,$(1)/$(mode)_$(corner).figures)) \
	&& grep -hE '^(FIGURE|PASS|FAIL)' $(1)/disturbance.rpt $(1)/slvt.rpt

# ldec_slice
# The frozen database is the base's routed one, and a round's stage hash
# takes the base's final stage hash, so a rebuilt base redoes every round.
ECO_SLICE_FROZEN_DB := $(SLICE_BUILD)/layout/route.odb
ECO_SLICE_FROZEN_DEF := $(SLICE_FINAL_DIR)/ldec_slice.def
ECO_SLICE_FROZEN_NETLIST := $(SLICE_FINAL_DIR)/ldec_slice.v
ECO_SLICE_FROZEN_SPEF := $(SLICE_FINAL_DIR)/ldec_slice.spef
ECO_SLICE_SDC := constraints/ldec_slice.func_800.sdc constraints/ldec_slice.shift.sdc
ECO_SLICE_ROUNDS := $(sort $(patsubst eco/ldec_slice/round%.tcl,%,$(wildcard eco/ldec_slice/round*.tcl)))
ECO_SLICE_LAST := $(lastword $(ECO_SLICE_ROUNDS))
ECO_SLICE_ROUND0_HASH := $(SLICE_FINAL_HASH)
ECO_SLICE_ROUND0 := $(SLICE_FINAL)

# The sign-off goals divide by the frozen instance count, so the count
# stops a round when the base no longer has it.
ECO_SLICE_GOAL_COUNT = $(shell sed -n 's/^value = .* \/ \([0-9]*\)"$$/\1/p' signoff/ldec_slice_eco.toml | head -1)

ECO_SLICE_GDS_LEFS := $(SLICE_GDS_LEFS) $(ECO_SLVT_LEF)
ECO_SLICE_CELL_GDS := $(SLICE_CELL_GDS) $(ECO_SLVT_GDS)

# $(call eco_slice_start,ROUND,SUFFIX): the database a round starts from
eco_slice_start = $(if $(filter 1,$(1)),$(if $(filter odb,$(2)),$(ECO_SLICE_FROZEN_DB),$(ECO_SLICE_FROZEN_SPEF)),$(ECO_SLICE)/round$(call eco_previous,$(1))/ldec_slice.$(2))

# Each round: the edits and its routing, the reports of both modes at both
# corners, the GDS, the counts against the frozen DEF from the first round
# on, and the SLVT share.
define eco_slice_round
ECO_SLICE_ROUND$(1)_INPUTS := eco/ldec_slice/round$(1).tcl $(ECO_SLICE_SDC) $(ECO_COMMON)
ECO_SLICE_ROUND$(1)_HASH := $$(call content_hash,$$(ECO_SLICE_ROUND$(1)_INPUTS),\
	$$(ECO_SLICE_ROUND$(call eco_previous,$(1))_HASH) $(ECO_THREADS) $(PLATFORM_DIR))
ECO_SLICE_ROUND$(1) := $(ECO_SLICE)/round$(1)/stamp.round.$$(ECO_SLICE_ROUND$(1)_HASH)

$$(ECO_SLICE_ROUND$(1)): private THREADS := $(ECO_THREADS)
$$(ECO_SLICE_ROUND$(1)): $$(ECO_SLICE_ROUND$(call eco_previous,$(1)))
	rm -rf $(ECO_SLICE)/round$(1) && mkdir -p $(ECO_SLICE)/round$(1)
	$$(call layout,eco/ldec_slice/round$(1).tcl,$(ECO_SLICE)/round$(1)/round.log,$(ECO_SLICE)/round$(1),\
		ECO_START_DB=$$(call eco_slice_start,$(1),odb) ECO_START_SPEF=$$(call eco_slice_start,$(1),spef))
	$$(call eco_reports,flow/ldec_slice/setup.tcl,$(ECO_SLICE)/round$(1),ldec_slice,\
		$(word 1,$(ECO_SLICE_SDC)),$(word 2,$(ECO_SLICE_SDC)))
	klayout -zz -r scripts/merge_gds.py \
		-rd def=$(ECO_SLICE)/round$(1)/ldec_slice.def -rd out=$(ECO_SLICE)/round$(1)/ldec_slice.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_SLICE_GDS_LEFS)" \
		-rd cells="$(ECO_SLICE_CELL_GDS)" -rd allow_empty='fakeram.*' \
		> $(ECO_SLICE)/round$(1)/gds.log 2>&1 || { tail -30 $(ECO_SLICE)/round$(1)/gds.log; exit 1; }
	python3 scripts/eco_disturbance.py --level ldec_slice --frozen $(ECO_SLICE_FROZEN_DEF) \
		$(foreach round,$(wordlist 1,$(1),$(ECO_SLICE_ROUNDS)),$(ECO_SLICE)/round$(round)/ldec_slice.def) \
		--expect-count $$(ECO_SLICE_GOAL_COUNT) > $(ECO_SLICE)/round$(1)/disturbance.rpt \
		|| { cat $(ECO_SLICE)/round$(1)/disturbance.rpt; exit 1; }
	python3 scripts/slvt_share.py --netlist $(ECO_SLICE)/round$(1)/ldec_slice.v --level ldec_slice \
		> $(ECO_SLICE)/round$(1)/slvt.rpt || { cat $(ECO_SLICE)/round$(1)/slvt.rpt; exit 1; }
	$$(call eco_summary,$(ECO_SLICE)/round$(1))
	$$(call finish_stage,$$@,$$(ECO_SLICE_ROUND$(1)_INPUTS),round)
endef
$(foreach round,$(ECO_SLICE_ROUNDS),$(eval $(call eco_slice_round,$(round))))

# The last round's layout is the revision's.
ECO_SLICE_FINAL_DIR := $(ECO_SLICE)/final
ECO_SLICE_FINAL := $(ECO_SLICE_FINAL_DIR)/stamp.final.$(ECO_SLICE_ROUND$(ECO_SLICE_LAST)_HASH)
$(ECO_SLICE_FINAL): $(ECO_SLICE_ROUND$(ECO_SLICE_LAST))
	rm -rf $(ECO_SLICE_FINAL_DIR) && mkdir -p $(ECO_SLICE_FINAL_DIR)
	cp $(foreach suffix,odb def v spef gds,$(ECO_SLICE)/round$(ECO_SLICE_LAST)/ldec_slice.$(suffix)) \
		$(ECO_SLICE_FINAL_DIR)/
	touch $@

# One corner a session, so that each view keeps its own clock-to-output.
# The revision's abstract must have the frozen pins, as the top's database
# holds the slice master as the base wrote it.
ECO_SLICE_VIEWS_DIR := $(ECO_SLICE)/views
ECO_SLICE_VIEWS_INPUTS := eco/ldec_slice/views.tcl eco/lib.tcl constraints/ldec_slice.func_800.sdc
ECO_SLICE_VIEWS_HASH := $(call content_hash,$(ECO_SLICE_VIEWS_INPUTS),$(ECO_SLICE_ROUND$(ECO_SLICE_LAST)_HASH))
ECO_SLICE_VIEWS := $(ECO_SLICE_VIEWS_DIR)/stamp.views.$(ECO_SLICE_VIEWS_HASH)
eco_slice_view = $(call layout,eco/ldec_slice/views.tcl,$(ECO_SLICE_VIEWS_DIR)/views_$(1).log,$(ECO_SLICE_VIEWS_DIR),\
	LDEC_CORNER=$(1) ECO_DB=$(ECO_SLICE_FINAL_DIR)/ldec_slice.odb)
$(ECO_SLICE_VIEWS): private THREADS := $(ECO_THREADS)
$(ECO_SLICE_VIEWS): $(ECO_SLICE_FINAL) $(SLICE_VIEWS)
	rm -rf $(ECO_SLICE_VIEWS_DIR) && mkdir -p $(ECO_SLICE_VIEWS_DIR)
	$(foreach corner,SS TT FF,$(call eco_slice_view,$(corner)) &&) true
	awk '/^  PIN /,/^  END /' $(SLICE_BUILD)/views/ldec_slice.lef > $(ECO_SLICE_VIEWS_DIR)/pins.frozen
	awk '/^  PIN /,/^  END /' $(ECO_SLICE_VIEWS_DIR)/ldec_slice.lef > $(ECO_SLICE_VIEWS_DIR)/pins.eco
	test -s $(ECO_SLICE_VIEWS_DIR)/pins.eco && cmp $(ECO_SLICE_VIEWS_DIR)/pins.frozen $(ECO_SLICE_VIEWS_DIR)/pins.eco \
		|| { echo "eco: the revision's slice abstract has other pins than the frozen one"; exit 1; }
	$(call finish_stage,$@,$(ECO_SLICE_VIEWS_INPUTS),views)

# The revision's netlist against the frozen one, register by register.
ECO_SLICE_LEC := $(ECO_SLICE)/lec/stamp.lec.$(call content_hash,tools/eco_tools.mk,$(ECO_SLICE_ROUND$(ECO_SLICE_LAST)_HASH))
$(ECO_SLICE_LEC): private THREADS := $(ECO_THREADS)
$(ECO_SLICE_LEC): $(ECO_SLICE_FINAL)
	$(call prove_revision,$(ECO_SLICE)/lec,ldec_slice,$(ECO_SLICE_FROZEN_NETLIST),\
		$(ECO_SLICE_FINAL_DIR)/ldec_slice.v,$(SLICE_LIBS) $(ECO_SLVT_LIBS))
	touch $@

.PHONY: eco eco-slice eco-top eco-slice-views eco-check-counting
eco-slice: $(ECO_SLICE_FINAL) $(ECO_SLICE_VIEWS) $(ECO_SLICE_LEC)
eco-slice-views: $(ECO_SLICE_VIEWS)

# ldec_top
# The frozen top is the base's final database, unless ECO_TOP_FROZEN names
# another folder with the same files. Its stage hash takes the base's
# record of its final stage's inputs.
ECO_TOP_FROZEN ?= $(TOP_BUILD)
ECO_TOP_FROZEN_DB := $(ECO_TOP_FROZEN)/final/ldec_top.odb
ECO_TOP_FROZEN_DEF := $(ECO_TOP_FROZEN)/final/ldec_top.def
ECO_TOP_FROZEN_NETLIST := $(ECO_TOP_FROZEN)/final/ldec_top.v
ECO_TOP_FROZEN_STAGE := $(if $(filter $(TOP_BUILD),$(ECO_TOP_FROZEN)),$(TOP_FINAL)/ldec_top.def)
ECO_TOP_SDC := constraints/ldec_top.func_800.sdc constraints/ldec_top.shift.sdc
ECO_TOP_ROUNDS := $(sort $(patsubst eco/ldec_top/round%.tcl,%,$(wildcard eco/ldec_top/round*.tcl)))
ECO_TOP_LAST := $(lastword $(ECO_TOP_ROUNDS))
ECO_TOP_ROUND0_HASH := $(call content_hash,$(wildcard $(ECO_TOP_FROZEN)/final.inputs),$(ECO_TOP_FROZEN) $(ECO_SLICE_VIEWS_HASH))
ECO_TOP_GOAL_COUNT = $(shell sed -n 's/^value = .* \/ \([0-9]*\)"$$/\1/p' signoff/ldec_top_eco.toml | head -1)

# The top reads the revision's slice: its abstract, its view at the
# session's corner and its layout.
ECO_TOP_SLICE_LEF := $(ECO_SLICE_VIEWS_DIR)/ldec_slice.lef
ECO_TOP_SLICE_LIB = $(ECO_SLICE_VIEWS_DIR)/ldec_slice_$(1).lib
ECO_TOP_GDS_LEFS := $(filter-out $(TOP_SLICE_LEF),$(TOP_GDS_LEFS)) $(ECO_SLVT_LEF) $(ECO_TOP_SLICE_LEF)
ECO_TOP_CELL_GDS := $(TOP_KIT_GDS) $(ECO_SLVT_GDS) $(ECO_SLICE_FINAL_DIR)/ldec_slice.gds

eco_top_start = $(if $(filter 1,$(1)),$(ECO_TOP_FROZEN_DB),$(ECO_TOP)/round$(call eco_previous,$(1))/ldec_top.odb)

# The corner that a round's session loads: round 1 reads setup at SS,
# round 2 hold at FF.
ECO_TOP_CORNER_1 := SS
ECO_TOP_CORNER_2 := FF
eco_top_corner = $(or $(ECO_TOP_CORNER_$(1)),SS)

# The top times one corner a session, since with both loaded the divided
# clock takes the slow latency up to the divider at the fast corner too.
define eco_top_round
ECO_TOP_ROUND$(1)_INPUTS := eco/ldec_top/round$(1).tcl $(ECO_TOP_SDC) $(ECO_COMMON)
ECO_TOP_ROUND$(1)_HASH := $$(call content_hash,$$(ECO_TOP_ROUND$(1)_INPUTS),\
	$$(ECO_TOP_ROUND$(call eco_previous,$(1))_HASH) $(ECO_THREADS) $(PLATFORM_DIR))
ECO_TOP_ROUND$(1) := $(ECO_TOP)/round$(1)/stamp.round.$$(ECO_TOP_ROUND$(1)_HASH)

$$(ECO_TOP_ROUND$(1)): private THREADS := $(ECO_THREADS)
$$(ECO_TOP_ROUND$(1)): $$(if $$(filter 1,$(1)),$$(ECO_SLICE_VIEWS) $$(ECO_SLICE_FINAL) $$(ECO_TOP_FROZEN_STAGE),\
		$$(ECO_TOP_ROUND$(call eco_previous,$(1))))
	rm -rf $(ECO_TOP)/round$(1) && mkdir -p $(ECO_TOP)/round$(1)
	$$(call layout,eco/ldec_top/round$(1).tcl,$(ECO_TOP)/round$(1)/round.log,$(ECO_TOP)/round$(1),\
		ECO_START_DB=$$(call eco_top_start,$(1)) SLICE_LEF=$(ECO_TOP_SLICE_LEF) \
		LDEC_CORNER=$$(call eco_top_corner,$(1)) SLICE_LIB=$$(call ECO_TOP_SLICE_LIB,$$(call eco_top_corner,$(1))))
	$$(call eco_reports,flow/ldec_top/setup.tcl,$(ECO_TOP)/round$(1),ldec_top,\
		$(word 1,$(ECO_TOP_SDC)),$(word 2,$(ECO_TOP_SDC)),$(ECO_SLICE_VIEWS_DIR))
	klayout -zz -r scripts/merge_gds.py \
		-rd def=$(ECO_TOP)/round$(1)/ldec_top.def -rd out=$(ECO_TOP)/round$(1)/ldec_top.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_TOP_GDS_LEFS)" \
		-rd cells="$(ECO_TOP_CELL_GDS)" -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
		> $(ECO_TOP)/round$(1)/gds.log 2>&1 || { tail -30 $(ECO_TOP)/round$(1)/gds.log; exit 1; }
	python3 scripts/eco_disturbance.py --level ldec_top --frozen $(ECO_TOP_FROZEN_DEF) \
		$(foreach round,$(wordlist 1,$(1),$(ECO_TOP_ROUNDS)),$(ECO_TOP)/round$(round)/ldec_top.def) \
		--expect-count $$(ECO_TOP_GOAL_COUNT) > $(ECO_TOP)/round$(1)/disturbance.rpt \
		|| { cat $(ECO_TOP)/round$(1)/disturbance.rpt; exit 1; }
	python3 scripts/slvt_share.py --netlist $(ECO_TOP)/round$(1)/ldec_top.v --level ldec_top \
		> $(ECO_TOP)/round$(1)/slvt.rpt || { cat $(ECO_TOP)/round$(1)/slvt.rpt; exit 1; }
	$$(call eco_summary,$(ECO_TOP)/round$(1))
	$$(call finish_stage,$$@,$$(ECO_TOP_ROUND$(1)_INPUTS),round)
endef
$(foreach round,$(ECO_TOP_ROUNDS),$(eval $(call eco_top_round,$(round))))

ECO_TOP_FINAL_DIR := $(ECO_TOP)/final
ECO_TOP_FINAL := $(ECO_TOP_FINAL_DIR)/stamp.final.$(ECO_TOP_ROUND$(ECO_TOP_LAST)_HASH)
$(ECO_TOP_FINAL): $(ECO_TOP_ROUND$(ECO_TOP_LAST))
	rm -rf $(ECO_TOP_FINAL_DIR) && mkdir -p $(ECO_TOP_FINAL_DIR)
	cp $(foreach suffix,odb def v spef gds,$(ECO_TOP)/round$(ECO_TOP_LAST)/ldec_top.$(suffix)) \
		$(ECO_TOP_FINAL_DIR)/
	$(call eco_same_def,$(ECO_TOP_FROZEN_DEF),$(ECO_TOP_FINAL_DIR)/ldec_top.def) > $(ECO_TOP_FINAL_DIR)/frozen.rpt
	cat $(ECO_TOP_FINAL_DIR)/frozen.rpt
	touch $@

# Sign-off's frozen check stops on a revision whose DEF equals the frozen
# one, as a level without edits has (signoff/pending). For such a level
# this comparison stands in: equal DEFs leave logic, ports, pins, outline
# and clock tree as they were. A DEF that differs is judged by sign-off.
# $(call eco_same_def,FROZEN,REVISION)
eco_same_def = test -s $(1) -a -s $(2) || { echo "FAIL frozen: $(1) or $(2) is missing"; exit 1; }; \
	if cmp -s $(1) $(2); then echo "PASS frozen: $(2) equals $(1), sha256 $$(sha256sum < $(2) | cut -c1-16)"; \
	else echo "note: $(2) differs from $(1), so sign-off's frozen check judges it"; fi

ECO_TOP_LEC := $(ECO_TOP)/lec/stamp.lec.$(call content_hash,tools/eco_tools.mk,$(ECO_TOP_ROUND$(ECO_TOP_LAST)_HASH))
$(ECO_TOP_LEC): private THREADS := $(ECO_THREADS)
$(ECO_TOP_LEC): $(ECO_TOP_FINAL)
	$(call prove_revision,$(ECO_TOP)/lec,ldec_top,$(ECO_TOP_FROZEN_NETLIST),\
		$(ECO_TOP_FINAL_DIR)/ldec_top.v,$(SLICE_LIBS) $(ECO_SLVT_LIBS) $(call ECO_TOP_SLICE_LIB,SS))
	touch $@

eco-top: $(ECO_TOP_FINAL) $(ECO_TOP_LEC)
eco: eco-slice eco-top

# The counting script is seen to fail on a missing DEF, a DEF cut short
# and one whose placement is unreadable; this target fails if it passes
# any of them.
ECO_CHECK := $(ECO_BUILD)/check
eco-check-counting: $(ECO_SLICE_FINAL)
	rm -rf $(ECO_CHECK) && mkdir -p $(ECO_CHECK)
	head -c 1000000 $(ECO_SLICE_FINAL_DIR)/ldec_slice.def > $(ECO_CHECK)/cut.def
	sed '/^COMPONENTS/,/^END COMPONENTS/s/PLACED ( \([0-9]*\) /PLACED ( x\1 /' \
		$(ECO_SLICE_FINAL_DIR)/ldec_slice.def > $(ECO_CHECK)/unreadable.def
	@for bad in $(ECO_CHECK)/missing.def $(ECO_CHECK)/cut.def $(ECO_CHECK)/unreadable.def; do \
		if python3 scripts/eco_disturbance.py --level ldec_slice --frozen $(ECO_SLICE_FROZEN_DEF) $$bad; then \
			echo "eco-check-counting: $$bad was counted"; exit 1; \
		fi; \
	done
	@echo "eco-check-counting: every bad DEF failed"
