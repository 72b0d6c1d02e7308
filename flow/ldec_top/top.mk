# ldec_top: synthesis with the slice as a black box, floorplan, placement

ROOT ?= $(CURDIR)
TOP_BUILD := $(ROOT)/build/ldec_top
TOP_THREADS := 4

# The slice's own abstract and timing view once the slice is placed, else
# an abstract derived from its outline and RTL ports.
TOP_SLICE_VIEWS := $(ROOT)/build/ldec_slice/views
TOP_SLICE_REAL_LEF := $(wildcard $(TOP_SLICE_VIEWS)/ldec_slice.lef)
TOP_SLICE_LEF := $(if $(TOP_SLICE_REAL_LEF),$(TOP_SLICE_REAL_LEF),$(TOP_BUILD)/slice_outline.lef)
TOP_SLICE_LIB := $(wildcard $(TOP_SLICE_VIEWS)/ldec_slice_SS.lib)
TOP_SLICE_OUTLINE_UM ?= 181.44 181.44

# the top's own units and the slice's ports, which synthesis keeps as a box
TOP_RTL := $(sort $(filter-out $(ROOT)/rtl/ldec_sram_%,$(wildcard $(ROOT)/rtl/ldec_*.sv)))
TOP_SETUP := $(ROOT)/flow/ldec_top/setup.tcl $(ROOT)/flow/lib/common.tcl $(ROOT)/tools/tools.mk
TOP_SDC := $(ROOT)/constraints/ldec_top.func.sdc $(ROOT)/constraints/ldec_top.shift.sdc
TOP_LAYOUT_VARIABLES = LDEC_THREADS=$(TOP_THREADS) TOP_NETLIST=$(TOP_BUILD)/synth/ldec_top.v SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)

# Each stage keeps a hash of its inputs' content and settings, and the hash
# file changes only when they do, so a touched but unchanged file redoes
# nothing.
TOP_synth_INPUTS = $(TOP_RTL) $(TOP_SETUP) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(TOP_SLICE_LIB)
TOP_outline_INPUTS = $(ROOT)/rtl/ldec_slice.sv $(ROOT)/scripts/slice_outline_lef.py
TOP_floorplan_INPUTS = $(TOP_BUILD)/synth/ldec_top.v $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	$(ROOT)/flow/ldec_top/floorplan.tcl
TOP_place_INPUTS = $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	$(ROOT)/flow/ldec_top/place.tcl $(ROOT)/scripts/spine_tracks.py $(ROOT)/scripts/pin_density.py

$(TOP_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "threads $(TOP_THREADS) slice $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) outline $(TOP_SLICE_OUTLINE_UM)"; \
	   sha256sum $(TOP_$*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# a stage's hash reads the outputs of the stages before it
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth/ldec_top.v $(TOP_SLICE_LEF)
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.odb

# synthesis
$(TOP_BUILD)/synth/ldec_top.v: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/synth/ldec_top.v: export SLICE_LIB := $(TOP_SLICE_LIB)
$(TOP_BUILD)/synth/ldec_top.v: $(TOP_BUILD)/synth.inputs
	$(call synthesize,$(ROOT)/flow/ldec_top/setup.tcl,$(TOP_BUILD)/synth,$(TOP_RTL),$(TOP_BUILD))

# provisional slice abstract
$(TOP_BUILD)/slice_outline.lef: $(TOP_BUILD)/outline.inputs
	python3 $(ROOT)/scripts/slice_outline_lef.py --rtl $(ROOT)/rtl/ldec_slice.sv \
		--width $(word 1,$(TOP_SLICE_OUTLINE_UM)) --height $(word 2,$(TOP_SLICE_OUTLINE_UM)) --out $@

# floorplan
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call layout,$(ROOT)/flow/ldec_top/floorplan.tcl,$(TOP_BUILD)/floorplan.log,$(TOP_BUILD),$(TOP_LAYOUT_VARIABLES))

# placement, first global route, the spine's track usage, pin density and
# spacing over windows of 45 M2 tracks, and a picture
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call layout,$(ROOT)/flow/ldec_top/place.tcl,$(TOP_BUILD)/place.log,$(TOP_BUILD),$(TOP_LAYOUT_VARIABLES))
	python3 $(ROOT)/scripts/spine_tracks.py --guides $(TOP_BUILD)/route_global.guides \
		--figures $(TOP_BUILD)/floorplan.figures --out $(TOP_BUILD)/spine_tracks.rpt
	python3 $(ROOT)/scripts/pin_density.py --pins $(TOP_BUILD)/place.pins \
		--figures $(TOP_BUILD)/floorplan.figures --out $(TOP_BUILD)/pin_density.rpt
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(TOP_SLICE_LEF) \
		LDEC_DEF=$(TOP_BUILD)/place.def LDEC_PNG=$(TOP_BUILD)/place.png \
		$(VIEW_TOOL) -no_init -exit $(ROOT)/flow/ldec_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# early sign-off on the placed DEF
$(TOP_BUILD)/early.def: $(TOP_BUILD)/place.odb
	cp $(TOP_BUILD)/place.def $@

top-synth: $(TOP_BUILD)/synth/ldec_top.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-early: $(TOP_BUILD)/early.def
	cd $(ROOT) && signoff run signoff/ldec_top.toml --early $<

.PHONY: top-synth top-floorplan top-place top-early FORCE
