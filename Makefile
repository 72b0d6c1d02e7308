# Sangeang-LDEC build

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Six threads a run, and at most two runs side by side (make -j2).
THREADS := 6

include tools/tools.mk
-include tools/sim.mk
-include scripts/checks.mk

# A stage is redone when the content of its inputs changes, not their
# dates: its stamp is named by a hash of the inputs, of the settings and of
# the stage before, and inputs.sha256 beside it lists each file's hash.
content_hash = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-16)

define finish_stage
	sha256sum $(2) > $(dir $(1))inputs.$(3).sha256
	rm -f $(dir $(1))stamp.$(3).*
	touch $(1)
endef

# ldec_slice
SLICE_BUILD := $(BUILD)/ldec_slice
SLICE_SETUP := flow/ldec_slice/setup.tcl
SLICE_RTL := $(sort $(wildcard rtl/slice_*.sv)) rtl/ldec_slice.sv \
	$(sort $(wildcard rtl/ldec_sram_*.sv)) rtl/ldec_clock_gate.sv
SLICE_SDC := constraints/ldec_slice.func.sdc constraints/ldec_slice.shift.sdc
SLICE_FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl

SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(SLICE_SDC) $(SLICE_SETUP) $(SLICE_FLOW_LIB) \
	tools/synth.tcl tools/tools.mk
SLICE_SYNTH_HASH := $(call content_hash,$(SLICE_SYNTH_INPUTS),$(PLATFORM_DIR))
SLICE_SYNTH := $(SLICE_BUILD)/synth/stamp.synth.$(SLICE_SYNTH_HASH)

SLICE_FLOORPLAN_INPUTS := flow/ldec_slice/floorplan.tcl
SLICE_FLOORPLAN_HASH := $(call content_hash,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_SYNTH_HASH))
SLICE_FLOORPLAN := $(SLICE_BUILD)/layout/stamp.floorplan.$(SLICE_FLOORPLAN_HASH)

SLICE_SESSION := flow/ldec_slice/session.tcl
SLICE_PLACE_INPUTS := flow/ldec_slice/place.tcl $(SLICE_SESSION)
SLICE_GLOBAL_HASH := $(call content_hash,$(SLICE_PLACE_INPUTS),$(SLICE_FLOORPLAN_HASH) global)
SLICE_GLOBAL := $(SLICE_BUILD)/layout/stamp.global.$(SLICE_GLOBAL_HASH)
SLICE_PLACE_HASH := $(call content_hash,$(SLICE_PLACE_INPUTS),$(SLICE_GLOBAL_HASH) place)
SLICE_PLACE := $(SLICE_BUILD)/layout/stamp.place.$(SLICE_PLACE_HASH)

SLICE_CTS_INPUTS := flow/ldec_slice/clock.tcl $(SLICE_SESSION) $(LAYOUT_HOOKS)
SLICE_CTS_HASH := $(call content_hash,$(SLICE_CTS_INPUTS),$(SLICE_PLACE_HASH))
SLICE_CTS := $(SLICE_BUILD)/layout/stamp.cts.$(SLICE_CTS_HASH)

SLICE_ROUTE_INPUTS := flow/ldec_slice/route.tcl $(SLICE_SESSION) $(LAYOUT_HOOKS)
SLICE_ROUTE_HASH := $(call content_hash,$(SLICE_ROUTE_INPUTS),$(SLICE_CTS_HASH))
SLICE_ROUTE := $(SLICE_BUILD)/layout/stamp.route.$(SLICE_ROUTE_HASH)

SLICE_FINAL_DIR := $(SLICE_BUILD)/final
SLICE_FINAL_INPUTS := scripts/merge_gds.py
SLICE_FINAL_HASH := $(call content_hash,$(SLICE_FINAL_INPUTS),$(SLICE_ROUTE_HASH))
SLICE_FINAL := $(SLICE_FINAL_DIR)/stamp.final.$(SLICE_FINAL_HASH)

SLICE_VIEWS_INPUTS := flow/ldec_slice/views.tcl
SLICE_VIEWS_HASH := $(call content_hash,$(SLICE_VIEWS_INPUTS),$(SLICE_ROUTE_HASH))
SLICE_VIEWS := $(SLICE_BUILD)/views/stamp.views.$(SLICE_VIEWS_HASH)

.PHONY: slice-synth slice-floorplan slice-global slice-place slice-cts slice-route \
	slice-final slice-views slice-check ci-slice

slice-synth: $(SLICE_SYNTH)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-global: $(SLICE_GLOBAL)
slice-place: $(SLICE_PLACE)
slice-cts: $(SLICE_CTS)
slice-route: $(SLICE_ROUTE)
slice-final: $(SLICE_FINAL)
slice-views: $(SLICE_VIEWS)

$(SLICE_SYNTH):
	$(call synthesize,$(SLICE_SETUP),$(SLICE_BUILD)/synth,$(SLICE_RTL),$(SLICE_BUILD)/synth)
	$(call finish_stage,$@,$(SLICE_SYNTH_INPUTS),synth)

$(SLICE_FLOORPLAN): $(SLICE_SYNTH)
	$(call layout,flow/ldec_slice/floorplan.tcl,$(SLICE_BUILD)/layout/floorplan.log,$(SLICE_BUILD)/layout,\
		LDEC_NETLIST=$(SLICE_BUILD)/synth/ldec_slice.v)
	$(call finish_stage,$@,$(SLICE_FLOORPLAN_INPUTS),floorplan)

$(SLICE_GLOBAL): $(SLICE_FLOORPLAN)
	$(call layout,flow/ldec_slice/place.tcl,$(SLICE_BUILD)/layout/global.log,$(SLICE_BUILD)/layout,\
		LDEC_STEP=global)
	$(call finish_stage,$@,$(SLICE_PLACE_INPUTS),global)

$(SLICE_PLACE): $(SLICE_GLOBAL)
	$(call layout,flow/ldec_slice/place.tcl,$(SLICE_BUILD)/layout/place.log,$(SLICE_BUILD)/layout,\
		LDEC_STEP=place)
	$(call picture,$(SLICE_BUILD)/layout/place.def,$(SLICE_BUILD)/layout/place.png,$(SLICE_BUILD)/layout/picture.log)
	$(call finish_stage,$@,$(SLICE_PLACE_INPUTS),place)

$(SLICE_CTS): $(SLICE_PLACE)
	$(call layout,flow/ldec_slice/clock.tcl,$(SLICE_BUILD)/layout/cts.log,$(SLICE_BUILD)/layout,\
		LDEC_LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	$(call finish_stage,$@,$(SLICE_CTS_INPUTS),cts)

$(SLICE_ROUTE): $(SLICE_CTS)
	$(call layout,flow/ldec_slice/route.tcl,$(SLICE_BUILD)/layout/route.log,$(SLICE_BUILD)/layout,\
		LDEC_FINAL=$(SLICE_FINAL_DIR) LDEC_LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	$(call finish_stage,$@,$(SLICE_ROUTE_INPUTS),route)

# GDS by merging the cells' own layouts into the routed DEF
SLICE_CELL_GDS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(master).lef)

$(SLICE_FINAL): $(SLICE_ROUTE)
	klayout -zz -r scripts/merge_gds.py \
		-rd def=$(SLICE_FINAL_DIR)/ldec_slice.def -rd out=$(SLICE_FINAL_DIR)/ldec_slice.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" \
		-rd cells="$(SLICE_CELL_GDS)" -rd allow_empty='fakeram.*' \
		> $(SLICE_FINAL_DIR)/gds.log 2>&1 || { tail -30 $(SLICE_FINAL_DIR)/gds.log; exit 1; }
	$(call picture,$(SLICE_FINAL_DIR)/ldec_slice.def,$(SLICE_FINAL_DIR)/ldec_slice.png,$(SLICE_FINAL_DIR)/picture.log)
	$(call finish_stage,$@,$(SLICE_FINAL_INPUTS),final)

# One corner a session, so that each view keeps its own clock-to-output.
slice_view = $(call layout,flow/ldec_slice/views.tcl,$(SLICE_BUILD)/views/views_$(1).log,$(SLICE_BUILD)/layout,LDEC_CORNER=$(1) LDEC_VIEWS=$(SLICE_BUILD)/views)
$(SLICE_VIEWS): $(SLICE_ROUTE)
	mkdir -p $(SLICE_BUILD)/views
	$(foreach corner,SS TT FF,$(call slice_view,$(corner)) &&) true
	$(call finish_stage,$@,$(SLICE_VIEWS_INPUTS),views)

# Floorplan and scan targets on the placed design, then the logs of the
# layout runs: no constraint that matches nothing, no unconstrained
# endpoint, no error (an illegal placement or a supply that the grid misses
# stops the run) and no unconnected supply. CI runs these on the global
# placement, and proves its netlist equal to the RTL.
slice-check: $(SLICE_PLACE)
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/layout/place.def \
		--setup $(SLICE_SETUP) --limits signoff/ldec_slice.limits.toml
	python3 scripts/check_flow_log.py $(SLICE_BUILD)/layout/global.log $(SLICE_BUILD)/layout/place.log

ci-slice: $(SLICE_GLOBAL) slice-lec
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/layout/global.def \
		--setup $(SLICE_SETUP) --limits signoff/ldec_slice.limits.toml --unplaced-ok
	python3 scripts/check_flow_log.py $(SLICE_BUILD)/layout/floorplan.log $(SLICE_BUILD)/layout/global.log

# equivalence of the netlist of global placement with the RTL, in two steps
SLICE_LIBS := $(foreach vt,RVT LVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach master,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

.PHONY: slice-lec
slice-lec: $(SLICE_GLOBAL)
	$(call prove,$(SLICE_BUILD)/lec/rtl,ldec_slice,$(SLICE_RTL),$(SLICE_BUILD)/synth/ldec_slice.v,\
		$(SLICE_LIBS),$(SLICE_BUILD)/synth/stages)
	$(call prove_layout,$(SLICE_BUILD)/lec/global,ldec_slice,$(SLICE_BUILD)/synth/ldec_slice.v,\
		$(SLICE_BUILD)/layout/global.v,$(SLICE_LIBS))

# the top level, which reads the slice's views
-include flow/ldec_top/top.mk
-include signoff/signoff.mk
-include eco/eco.mk
-include eco850/eco850.mk
include scripts/handoff.mk
