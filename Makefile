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

SLICE_PLACE_INPUTS := flow/ldec_slice/place.tcl
SLICE_GLOBAL_HASH := $(call content_hash,$(SLICE_PLACE_INPUTS),$(SLICE_FLOORPLAN_HASH) global)
SLICE_GLOBAL := $(SLICE_BUILD)/layout/stamp.global.$(SLICE_GLOBAL_HASH)
SLICE_PLACE_HASH := $(call content_hash,$(SLICE_PLACE_INPUTS),$(SLICE_GLOBAL_HASH) place)
SLICE_PLACE := $(SLICE_BUILD)/layout/stamp.place.$(SLICE_PLACE_HASH)

SLICE_VIEWS_INPUTS := flow/ldec_slice/views.tcl
SLICE_VIEWS_HASH := $(call content_hash,$(SLICE_VIEWS_INPUTS),$(SLICE_PLACE_HASH))
SLICE_VIEWS := $(SLICE_BUILD)/views/stamp.views.$(SLICE_VIEWS_HASH)

.PHONY: slice-synth slice-floorplan slice-global slice-place slice-views \
	slice-check ci-slice

slice-synth: $(SLICE_SYNTH)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-global: $(SLICE_GLOBAL)
slice-place: $(SLICE_PLACE)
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

# one corner a session, so that the fast view keeps its own clock-to-output
$(SLICE_VIEWS): $(SLICE_PLACE)
	mkdir -p $(SLICE_BUILD)/views
	$(call layout,flow/ldec_slice/views.tcl,$(SLICE_BUILD)/views/views_SS.log,$(SLICE_BUILD)/layout,\
		LDEC_CORNER=SS LDEC_VIEWS=$(SLICE_BUILD)/views)
	$(call layout,flow/ldec_slice/views.tcl,$(SLICE_BUILD)/views/views_FF.log,$(SLICE_BUILD)/layout,\
		LDEC_CORNER=FF LDEC_VIEWS=$(SLICE_BUILD)/views)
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
