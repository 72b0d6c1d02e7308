# ldec_top: synthesis with the slice as a black box, floorplan, placement,
# clock tree, routing and the final layout

ROOT ?= $(CURDIR)
TOP_BUILD := $(ROOT)/build/ldec_top
TOP_THREADS := 4

# The slice's own abstract and timing view once the slice is placed, else
# an abstract derived from its outline and RTL ports.
TOP_SLICE_VIEWS := $(ROOT)/build/ldec_slice/views
TOP_SLICE_REAL_LEF := $(wildcard $(TOP_SLICE_VIEWS)/ldec_slice.lef)
TOP_SLICE_LEF := $(if $(TOP_SLICE_REAL_LEF),$(TOP_SLICE_REAL_LEF),$(TOP_BUILD)/slice_outline.lef)
TOP_SLICE_LIB := $(wildcard $(TOP_SLICE_VIEWS)/ldec_slice_SS.lib)
TOP_SLICE_FF_LIB := $(wildcard $(TOP_SLICE_VIEWS)/ldec_slice_FF.lib)
TOP_SLICE_GDS := $(ROOT)/build/ldec_slice/final/ldec_slice.gds
TOP_SLICE_OUTLINE_UM ?= 184.68 185.76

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
	$(ROOT)/flow/ldec_top/floorplan.tcl $(ROOT)/scripts/check_north_pins.py
TOP_place_INPUTS = $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	$(ROOT)/flow/ldec_top/place.tcl $(ROOT)/scripts/spine_tracks.py $(ROOT)/scripts/pin_density.py

# From the clock tree on, the slice's views are read through copies that
# give a view written before the slice's tree the load of its tree's root
# at the clock pin (see scripts/slice_clock_view.py).
TOP_CLOCK_VIEWS := $(TOP_BUILD)/slice_views
TOP_CLOCK_LIB_SS := $(TOP_CLOCK_VIEWS)/ldec_slice_SS.lib
TOP_CLOCK_LIB_FF := $(TOP_CLOCK_VIEWS)/ldec_slice_FF.lib
TOP_CLOCK_ROOT_FF := 2.176
TOP_CLOCK_VARIABLES = LDEC_THREADS=$(TOP_THREADS) SLICE_LEF=$(TOP_SLICE_LEF)

TOP_views_INPUTS = $(TOP_SLICE_LIB) $(TOP_SLICE_FF_LIB) $(ROOT)/scripts/slice_clock_view.py
TOP_cts_INPUTS = $(TOP_BUILD)/place.odb $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_CLOCK_LIB_SS) \
	$(TOP_CLOCK_LIB_FF) $(ROOT)/flow/ldec_top/clock.tcl
TOP_route_INPUTS = $(TOP_BUILD)/cts.odb $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_CLOCK_LIB_SS) \
	$(ROOT)/flow/ldec_top/route.tcl $(ROOT)/scripts/spine_tracks.py
TOP_repair_INPUTS = $(TOP_BUILD)/route.odb $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_CLOCK_LIB_SS) \
	$(TOP_CLOCK_LIB_FF) $(ROOT)/flow/ldec_top/repair.tcl
TOP_final_INPUTS = $(TOP_BUILD)/repair.odb $(TOP_SETUP) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_CLOCK_LIB_SS) \
	$(ROOT)/flow/ldec_top/final.tcl $(ROOT)/flow/ldec_top/picture.tcl $(ROOT)/scripts/merge_gds.py $(wildcard $(TOP_SLICE_GDS))

$(TOP_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "threads $(TOP_THREADS) slice $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) outline $(TOP_SLICE_OUTLINE_UM)"; \
	   sha256sum $(TOP_$*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# a stage's hash reads the outputs of the stages before it
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth/ldec_top.v $(TOP_SLICE_LEF)
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb $(TOP_CLOCK_VIEWS)/views.done
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/repair.inputs: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/repair.odb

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
# No north pin over an M7 strap, and the north pins six tracks apart; clk
# is placed by hand on the centre channel's axis, between the two straps
# that the grid cuts back from it.
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call layout,$(ROOT)/flow/ldec_top/floorplan.tcl,$(TOP_BUILD)/floorplan.log,$(TOP_BUILD),$(TOP_LAYOUT_VARIABLES))
	python3 $(ROOT)/scripts/check_north_pins.py --def $(TOP_BUILD)/floorplan.def --pitch 0.384 --except clk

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

# slice views for the clock tree
$(TOP_CLOCK_VIEWS)/views.done: $(TOP_BUILD)/views.inputs
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/slice_clock_view.py --lib $(TOP_SLICE_LIB) --capacitance $(TOP_CLOCK_ROOT_FF) \
		--out $(TOP_CLOCK_LIB_SS)
	python3 $(ROOT)/scripts/slice_clock_view.py --lib $(TOP_SLICE_FF_LIB) --capacitance $(TOP_CLOCK_ROOT_FF) \
		--out $(TOP_CLOCK_LIB_FF)
	touch $@

# clock tree and setup repair at SS, then hold repair at FF in a session
# of its own
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call layout,$(ROOT)/flow/ldec_top/clock.tcl,$(TOP_BUILD)/clock_SS.log,$(TOP_BUILD),\
		$(TOP_CLOCK_VARIABLES) SLICE_LIB=$(TOP_CLOCK_LIB_SS) LDEC_STEP=tree)
	$(call layout,$(ROOT)/flow/ldec_top/clock.tcl,$(TOP_BUILD)/clock_FF.log,$(TOP_BUILD),\
		$(TOP_CLOCK_VARIABLES) SLICE_LIB=$(TOP_CLOCK_LIB_FF) LDEC_STEP=hold LDEC_CORNER=FF)

# routing to M7, fill, and the spine's track usage on the final guides
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call layout,$(ROOT)/flow/ldec_top/route.tcl,$(TOP_BUILD)/route.log,$(TOP_BUILD),\
		$(TOP_CLOCK_VARIABLES) SLICE_LIB=$(TOP_CLOCK_LIB_SS))
	python3 $(ROOT)/scripts/spine_tracks.py --guides $(TOP_BUILD)/route.guides \
		--figures $(TOP_BUILD)/floorplan.figures --out $(TOP_BUILD)/route_spine_tracks.rpt

# hold, slew and capacitance repaired on the routed layout at FF, then at
# SS in a session of its own, each followed by a route of the changed nets
$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/repair.inputs
	$(call layout,$(ROOT)/flow/ldec_top/repair.tcl,$(TOP_BUILD)/repair_FF.log,$(TOP_BUILD),\
		$(TOP_CLOCK_VARIABLES) SLICE_LIB=$(TOP_CLOCK_LIB_FF) LDEC_CORNER=FF LDEC_INPUT_STAGE=route \
		LDEC_OUTPUT_STAGE=repair_FF)
	$(call layout,$(ROOT)/flow/ldec_top/repair.tcl,$(TOP_BUILD)/repair_SS.log,$(TOP_BUILD),\
		$(TOP_CLOCK_VARIABLES) SLICE_LIB=$(TOP_CLOCK_LIB_SS) LDEC_INPUT_STAGE=repair_FF LDEC_OUTPUT_STAGE=repair)

# final database and DEF, IR drop, the GDS merged with the kit's cells and
# the slice's layout, and a picture. The kit's SRAMs have no layout, so
# their cells stay empty. The merge fails while the slice has no GDS,
# unless TOP_GDS_ALLOW_EMPTY names it too.
TOP_FINAL := $(TOP_BUILD)/final
TOP_GDS_ALLOW_EMPTY ?= fakeram.*
TOP_KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
# The stock DEF-to-GDS script left the top's fill and decap cells off their
# places (sign-off's lvs found 235,816 of them), so the top streams with the
# same merge as the slice, which passes.
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(master).lef) \
	$(TOP_SLICE_LEF)
$(TOP_FINAL)/ldec_top.def: $(TOP_BUILD)/final.inputs
	$(call layout,$(ROOT)/flow/ldec_top/final.tcl,$(TOP_BUILD)/final.log,$(TOP_BUILD),\
		$(TOP_CLOCK_VARIABLES) SLICE_LIB=$(TOP_CLOCK_LIB_SS))
	klayout -zz -r $(ROOT)/scripts/merge_gds.py \
		-rd def=$(TOP_FINAL)/ldec_top.def -rd out=$(TOP_FINAL)/ldec_top.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
		-rd cells="$(TOP_KIT_GDS) $(wildcard $(TOP_SLICE_GDS))" -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
		> $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(TOP_SLICE_LEF) \
		LDEC_DEF=$(TOP_FINAL)/ldec_top.def LDEC_PNG=$(TOP_BUILD)/final.png \
		$(VIEW_TOOL) -no_init -exit $(ROOT)/flow/ldec_top/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1

# early sign-off on the placed DEF
$(TOP_BUILD)/early.def: $(TOP_BUILD)/place.odb
	cp $(TOP_BUILD)/place.def $@

top-synth: $(TOP_BUILD)/synth/ldec_top.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-repair: $(TOP_BUILD)/repair.odb
top-final: $(TOP_FINAL)/ldec_top.def
top-early: $(TOP_BUILD)/early.def
	cd $(ROOT) && signoff run signoff/ldec_top.toml --early $<

.PHONY: top-synth top-floorplan top-place top-cts top-route top-repair top-final top-early FORCE
