# 850 MHz revision: timing ECO rounds on the 800 MHz revision's routed
# databases of both levels, with the same views, GDS, counts and proofs

ECO850_BUILD := $(BUILD)/eco850
ECO850_SLICE := $(ECO850_BUILD)/ldec_slice
ECO850_TOP := $(ECO850_BUILD)/ldec_top
ECO850_COMMON := $(ECO_COMMON) eco850/lib.tcl eco850/read.tcl

# The rounds count from the frozen base, through the 800 MHz rounds.
ECO850_SLICE_SDC := constraints/ldec_slice.func_850.sdc constraints/ldec_slice.shift.sdc
ECO850_SLICE_ROUNDS := $(sort $(patsubst eco850/ldec_slice/round%.tcl,%,$(wildcard eco850/ldec_slice/round*.tcl)))
ECO850_SLICE_LAST := $(lastword $(ECO850_SLICE_ROUNDS))
ECO850_SLICE_ROUND0_HASH := $(ECO_SLICE_ROUND$(ECO_SLICE_LAST)_HASH)
ECO850_SLICE_ROUND0 := $(ECO_SLICE_FINAL)
ECO850_SLICE_EARLIER_DEFS := $(foreach round,$(ECO_SLICE_ROUNDS),$(ECO_SLICE)/round$(round)/ldec_slice.def)
ECO850_SLICE_GOAL_COUNT = $(shell sed -n 's/^value = .* \/ \([0-9]*\)"$$/\1/p' signoff/ldec_slice_eco850.toml | head -1)

eco850_slice_start = $(if $(filter 1,$(1)),$(ECO_SLICE_FINAL_DIR)/ldec_slice.$(2),$(ECO850_SLICE)/round$(call eco_previous,$(1))/ldec_slice.$(2))

# $(call eco850_read,SETUP,FOLDER,DESIGN,SDC[,SLICE VIEWS]): the setup
# paths under 30 ps at SS, with the cells that they share
eco850_read = $(call layout,eco850/read.tcl,$(2)/read_SS.log,$(2),\
	ECO_SETUP=$(ROOT)/$(1) LDEC_CORNER=SS ECO_STEM=$(2)/func_SS ECO_SLACK_LIMIT=30 \
	ECO_DB=$(2)/$(3).odb ECO_SPEF=$(2)/$(3).spef ECO_SDC=$(ROOT)/$(4) \
	$(if $(5),SLICE_LEF=$(5)/ldec_slice.lef SLICE_LIB=$(5)/ldec_slice_SS.lib))

# The paths of the 800 MHz slice at 1176 ps, which round 1 starts from
ECO850_SLICE_READ := $(ECO850_SLICE)/start/stamp.read.$(call content_hash,eco850/read.tcl $(ECO850_SLICE_SDC),$(ECO850_SLICE_ROUND0_HASH))
$(ECO850_SLICE_READ): private THREADS := $(ECO_THREADS)
$(ECO850_SLICE_READ): $(ECO850_SLICE_ROUND0)
	rm -rf $(ECO850_SLICE)/start && mkdir -p $(ECO850_SLICE)/start
	ln -s $(ECO_SLICE_FINAL_DIR)/ldec_slice.odb $(ECO850_SLICE)/start/ldec_slice.odb
	ln -s $(ECO_SLICE_FINAL_DIR)/ldec_slice.spef $(ECO850_SLICE)/start/ldec_slice.spef
	$(call eco850_read,flow/ldec_slice/setup.tcl,$(ECO850_SLICE)/start,ldec_slice,$(word 1,$(ECO850_SLICE_SDC)))
	grep '^read:' $(ECO850_SLICE)/start/read_SS.log
	touch $@

define eco850_slice_round
ECO850_SLICE_ROUND$(1)_INPUTS := eco850/ldec_slice/round$(1).tcl $(ECO850_SLICE_SDC) $(ECO850_COMMON)
ECO850_SLICE_ROUND$(1)_HASH := $$(call content_hash,$$(ECO850_SLICE_ROUND$(1)_INPUTS),\
	$$(ECO850_SLICE_ROUND$(call eco_previous,$(1))_HASH) $(ECO_THREADS) $(PLATFORM_DIR))
ECO850_SLICE_ROUND$(1) := $(ECO850_SLICE)/round$(1)/stamp.round.$$(ECO850_SLICE_ROUND$(1)_HASH)

$$(ECO850_SLICE_ROUND$(1)): private THREADS := $(ECO_THREADS)
$$(ECO850_SLICE_ROUND$(1)): $$(ECO850_SLICE_ROUND$(call eco_previous,$(1))) $$(if $$(filter 1,$(1)),$$(ECO850_SLICE_READ))
	rm -rf $(ECO850_SLICE)/round$(1) && mkdir -p $(ECO850_SLICE)/round$(1)
	$$(call layout,eco850/ldec_slice/round$(1).tcl,$(ECO850_SLICE)/round$(1)/round.log,$(ECO850_SLICE)/round$(1),\
		ECO_START_DB=$$(call eco850_slice_start,$(1),odb) ECO_START_SPEF=$$(call eco850_slice_start,$(1),spef))
	$$(call eco_reports,flow/ldec_slice/setup.tcl,$(ECO850_SLICE)/round$(1),ldec_slice,\
		$(word 1,$(ECO850_SLICE_SDC)),$(word 2,$(ECO850_SLICE_SDC)))
	$$(call eco850_read,flow/ldec_slice/setup.tcl,$(ECO850_SLICE)/round$(1),ldec_slice,$(word 1,$(ECO850_SLICE_SDC)))
	klayout -zz -r scripts/merge_gds.py \
		-rd def=$(ECO850_SLICE)/round$(1)/ldec_slice.def -rd out=$(ECO850_SLICE)/round$(1)/ldec_slice.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_SLICE_GDS_LEFS)" \
		-rd cells="$(ECO_SLICE_CELL_GDS)" -rd allow_empty='fakeram.*' \
		> $(ECO850_SLICE)/round$(1)/gds.log 2>&1 || { tail -30 $(ECO850_SLICE)/round$(1)/gds.log; exit 1; }
	python3 scripts/eco_disturbance.py --level ldec_slice --frozen $(ECO_SLICE_FROZEN_DEF) \
		$(ECO850_SLICE_EARLIER_DEFS) \
		$(foreach round,$(wordlist 1,$(1),$(ECO850_SLICE_ROUNDS)),$(ECO850_SLICE)/round$(round)/ldec_slice.def) \
		--expect-count $$(ECO850_SLICE_GOAL_COUNT) > $(ECO850_SLICE)/round$(1)/disturbance.rpt \
		|| { cat $(ECO850_SLICE)/round$(1)/disturbance.rpt; exit 1; }
	python3 scripts/slvt_share.py --netlist $(ECO850_SLICE)/round$(1)/ldec_slice.v --level ldec_slice \
		> $(ECO850_SLICE)/round$(1)/slvt.rpt || { cat $(ECO850_SLICE)/round$(1)/slvt.rpt; exit 1; }
	$$(call eco_summary,$(ECO850_SLICE)/round$(1))
	$$(call finish_stage,$$@,$$(ECO850_SLICE_ROUND$(1)_INPUTS),round)
endef
$(foreach round,$(ECO850_SLICE_ROUNDS),$(eval $(call eco850_slice_round,$(round))))

ECO850_SLICE_FINAL_DIR := $(ECO850_SLICE)/final
ECO850_SLICE_FINAL := $(ECO850_SLICE_FINAL_DIR)/stamp.final.$(ECO850_SLICE_ROUND$(ECO850_SLICE_LAST)_HASH)
$(ECO850_SLICE_FINAL): $(ECO850_SLICE_ROUND$(ECO850_SLICE_LAST))
	rm -rf $(ECO850_SLICE_FINAL_DIR) && mkdir -p $(ECO850_SLICE_FINAL_DIR)
	cp $(foreach suffix,odb def v spef gds,$(ECO850_SLICE)/round$(ECO850_SLICE_LAST)/ldec_slice.$(suffix)) \
		$(ECO850_SLICE_FINAL_DIR)/
	touch $@

# One corner a session; the abstract keeps the frozen pins.
ECO850_SLICE_VIEWS_DIR := $(ECO850_SLICE)/views
ECO850_SLICE_VIEWS_INPUTS := eco850/ldec_slice/views.tcl eco/lib.tcl constraints/ldec_slice.func_850.sdc
ECO850_SLICE_VIEWS_HASH := $(call content_hash,$(ECO850_SLICE_VIEWS_INPUTS),$(ECO850_SLICE_ROUND$(ECO850_SLICE_LAST)_HASH))
ECO850_SLICE_VIEWS := $(ECO850_SLICE_VIEWS_DIR)/stamp.views.$(ECO850_SLICE_VIEWS_HASH)
eco850_slice_view = $(call layout,eco850/ldec_slice/views.tcl,$(ECO850_SLICE_VIEWS_DIR)/views_$(1).log,$(ECO850_SLICE_VIEWS_DIR),\
	LDEC_CORNER=$(1) ECO_DB=$(ECO850_SLICE_FINAL_DIR)/ldec_slice.odb)
$(ECO850_SLICE_VIEWS): private THREADS := $(ECO_THREADS)
$(ECO850_SLICE_VIEWS): $(ECO850_SLICE_FINAL) $(SLICE_VIEWS)
	rm -rf $(ECO850_SLICE_VIEWS_DIR) && mkdir -p $(ECO850_SLICE_VIEWS_DIR)
	$(foreach corner,SS TT FF,$(call eco850_slice_view,$(corner)) &&) true
	awk '/^  PIN /,/^  END /' $(SLICE_BUILD)/views/ldec_slice.lef > $(ECO850_SLICE_VIEWS_DIR)/pins.frozen
	awk '/^  PIN /,/^  END /' $(ECO850_SLICE_VIEWS_DIR)/ldec_slice.lef > $(ECO850_SLICE_VIEWS_DIR)/pins.eco
	test -s $(ECO850_SLICE_VIEWS_DIR)/pins.eco && cmp $(ECO850_SLICE_VIEWS_DIR)/pins.frozen $(ECO850_SLICE_VIEWS_DIR)/pins.eco \
		|| { echo "eco850: the revision's slice abstract has other pins than the frozen one"; exit 1; }
	$(call finish_stage,$@,$(ECO850_SLICE_VIEWS_INPUTS),views)

ECO850_SLICE_LEC := $(ECO850_SLICE)/lec/stamp.lec.$(call content_hash,tools/eco_tools.mk,$(ECO850_SLICE_ROUND$(ECO850_SLICE_LAST)_HASH))
$(ECO850_SLICE_LEC): private THREADS := $(ECO_THREADS)
$(ECO850_SLICE_LEC): $(ECO850_SLICE_FINAL)
	$(call prove_revision,$(ECO850_SLICE)/lec,ldec_slice,$(ECO_SLICE_FROZEN_NETLIST),\
		$(ECO850_SLICE_FINAL_DIR)/ldec_slice.v,$(SLICE_LIBS) $(ECO_SLVT_LIBS))
	touch $@

.PHONY: eco850 eco850-slice eco850-top eco850-slice-views
eco850-slice: $(ECO850_SLICE_FINAL) $(ECO850_SLICE_VIEWS) $(ECO850_SLICE_LEC)
eco850-slice-views: $(ECO850_SLICE_VIEWS)

# ldec_top, from the 800 MHz revision's final database
ECO850_TOP_SDC := constraints/ldec_top.func_850.sdc constraints/ldec_top.shift.sdc
ECO850_TOP_ROUNDS := $(sort $(patsubst eco850/ldec_top/round%.tcl,%,$(wildcard eco850/ldec_top/round*.tcl)))
ECO850_TOP_LAST := $(lastword $(ECO850_TOP_ROUNDS))
ECO850_TOP_ROUND0_HASH := $(ECO_TOP_ROUND$(ECO_TOP_LAST)_HASH)-$(ECO850_SLICE_VIEWS_HASH)
ECO850_TOP_EARLIER_DEFS := $(foreach round,$(ECO_TOP_ROUNDS),$(ECO_TOP)/round$(round)/ldec_top.def)
ECO850_TOP_GOAL_COUNT = $(shell sed -n 's/^value = .* \/ \([0-9]*\)"$$/\1/p' signoff/ldec_top_eco850.toml | head -1)

ECO850_TOP_SLICE_LEF := $(ECO850_SLICE_VIEWS_DIR)/ldec_slice.lef
ECO850_TOP_SLICE_LIB = $(ECO850_SLICE_VIEWS_DIR)/ldec_slice_$(1).lib
ECO850_TOP_GDS_LEFS := $(filter-out $(TOP_SLICE_LEF),$(TOP_GDS_LEFS)) $(ECO_SLVT_LEF) $(ECO850_TOP_SLICE_LEF)
ECO850_TOP_CELL_GDS := $(TOP_KIT_GDS) $(ECO_SLVT_GDS) $(ECO850_SLICE_FINAL_DIR)/ldec_slice.gds

eco850_top_start = $(if $(filter 1,$(1)),$(ECO_TOP_FINAL_DIR)/ldec_top.odb,$(ECO850_TOP)/round$(call eco_previous,$(1))/ldec_top.odb)
ECO850_TOP_CORNER_1 := SS
ECO850_TOP_CORNER_2 := FF
eco850_top_corner = $(or $(ECO850_TOP_CORNER_$(1)),SS)

define eco850_top_round
ECO850_TOP_ROUND$(1)_INPUTS := eco850/ldec_top/round$(1).tcl $(ECO850_TOP_SDC) $(ECO850_COMMON)
ECO850_TOP_ROUND$(1)_HASH := $$(call content_hash,$$(ECO850_TOP_ROUND$(1)_INPUTS),\
	$$(ECO850_TOP_ROUND$(call eco_previous,$(1))_HASH) $(ECO_THREADS) $(PLATFORM_DIR))
ECO850_TOP_ROUND$(1) := $(ECO850_TOP)/round$(1)/stamp.round.$$(ECO850_TOP_ROUND$(1)_HASH)

$$(ECO850_TOP_ROUND$(1)): private THREADS := $(ECO_THREADS)
$$(ECO850_TOP_ROUND$(1)): $$(if $$(filter 1,$(1)),$$(ECO850_SLICE_VIEWS) $$(ECO850_SLICE_FINAL) $$(ECO_TOP_FINAL),\
		$$(ECO850_TOP_ROUND$(call eco_previous,$(1))))
	rm -rf $(ECO850_TOP)/round$(1) && mkdir -p $(ECO850_TOP)/round$(1)
	$$(call layout,eco850/ldec_top/round$(1).tcl,$(ECO850_TOP)/round$(1)/round.log,$(ECO850_TOP)/round$(1),\
		ECO_START_DB=$$(call eco850_top_start,$(1)) SLICE_LEF=$(ECO850_TOP_SLICE_LEF) \
		LDEC_CORNER=$$(call eco850_top_corner,$(1)) SLICE_LIB=$$(call ECO850_TOP_SLICE_LIB,$$(call eco850_top_corner,$(1))))
	$$(call eco_reports,flow/ldec_top/setup.tcl,$(ECO850_TOP)/round$(1),ldec_top,\
		$(word 1,$(ECO850_TOP_SDC)),$(word 2,$(ECO850_TOP_SDC)),$(ECO850_SLICE_VIEWS_DIR))
	klayout -zz -r scripts/merge_gds.py \
		-rd def=$(ECO850_TOP)/round$(1)/ldec_top.def -rd out=$(ECO850_TOP)/round$(1)/ldec_top.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO850_TOP_GDS_LEFS)" \
		-rd cells="$(ECO850_TOP_CELL_GDS)" -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
		> $(ECO850_TOP)/round$(1)/gds.log 2>&1 || { tail -30 $(ECO850_TOP)/round$(1)/gds.log; exit 1; }
	python3 scripts/eco_disturbance.py --level ldec_top --frozen $(ECO_TOP_FROZEN_DEF) \
		$(ECO850_TOP_EARLIER_DEFS) \
		$(foreach round,$(wordlist 1,$(1),$(ECO850_TOP_ROUNDS)),$(ECO850_TOP)/round$(round)/ldec_top.def) \
		--expect-count $$(ECO850_TOP_GOAL_COUNT) > $(ECO850_TOP)/round$(1)/disturbance.rpt \
		|| { cat $(ECO850_TOP)/round$(1)/disturbance.rpt; exit 1; }
	python3 scripts/slvt_share.py --netlist $(ECO850_TOP)/round$(1)/ldec_top.v --level ldec_top \
		> $(ECO850_TOP)/round$(1)/slvt.rpt || { cat $(ECO850_TOP)/round$(1)/slvt.rpt; exit 1; }
	$$(call eco_summary,$(ECO850_TOP)/round$(1))
	$$(call finish_stage,$$@,$$(ECO850_TOP_ROUND$(1)_INPUTS),round)
endef
$(foreach round,$(ECO850_TOP_ROUNDS),$(eval $(call eco850_top_round,$(round))))

ECO850_TOP_FINAL_DIR := $(ECO850_TOP)/final
ECO850_TOP_FINAL := $(ECO850_TOP_FINAL_DIR)/stamp.final.$(ECO850_TOP_ROUND$(ECO850_TOP_LAST)_HASH)
$(ECO850_TOP_FINAL): $(ECO850_TOP_ROUND$(ECO850_TOP_LAST))
	rm -rf $(ECO850_TOP_FINAL_DIR) && mkdir -p $(ECO850_TOP_FINAL_DIR)
	cp $(foreach suffix,odb def v spef gds,$(ECO850_TOP)/round$(ECO850_TOP_LAST)/ldec_top.$(suffix)) \
		$(ECO850_TOP_FINAL_DIR)/
	touch $@

ECO850_TOP_LEC := $(ECO850_TOP)/lec/stamp.lec.$(call content_hash,tools/eco_tools.mk,$(ECO850_TOP_ROUND$(ECO850_TOP_LAST)_HASH))
$(ECO850_TOP_LEC): private THREADS := $(ECO_THREADS)
$(ECO850_TOP_LEC): $(ECO850_TOP_FINAL)
	$(call prove_revision,$(ECO850_TOP)/lec,ldec_top,$(ECO_TOP_FROZEN_NETLIST),\
		$(ECO850_TOP_FINAL_DIR)/ldec_top.v,$(SLICE_LIBS) $(ECO_SLVT_LIBS) $(call ECO850_TOP_SLICE_LIB,SS))
	touch $@

eco850-top: $(ECO850_TOP_FINAL) $(ECO850_TOP_LEC)
eco850: eco850-slice eco850-top
