# Measurements of the targets that sign-off does not judge: flat timing
# across the hierarchy, insertion delay and skew, SLVT share, slice
# utilization and channels, and the pipeline latency of a slice

# The base is measured at 770 MHz from its own sign-off runs and layouts,
# and the 800 and 850 MHz revisions (make measure REVISION=eco800 or
# eco850, or make measure-eco800 and measure-eco850) from each revision's,
# in a folder of its own.
REVISION ?= base
MEASURE_THREADS := 4
ifeq ($(REVISION),eco800)
MEASURE := $(BUILD)/measure_eco800
MEASURE_FUNC := func_800
MEASURE_SLICE_RUN := $(BUILD)/signoff/ldec_slice_eco
MEASURE_TOP_RUN := $(BUILD)/signoff/ldec_top_eco
MEASURE_SLICE_DEF := $(BUILD)/eco/ldec_slice/final/ldec_slice.def
MEASURE_TOP_DEF := $(BUILD)/eco/ldec_top/final/ldec_top.def
MEASURE_SLICE_LEF := $(BUILD)/eco/ldec_slice/views/ldec_slice.lef
MEASURE_SLICE_LAYOUTS := final=$(BUILD)/eco/ldec_slice/final/ldec_slice.odb=$(BUILD)/eco/ldec_slice/final/ldec_slice.spef
MEASURE_TOP_LAYOUTS := final=$(BUILD)/eco/ldec_top/final/ldec_top.odb=$(BUILD)/eco/ldec_top/final/ldec_top.spef
else ifeq ($(REVISION),eco850)
MEASURE := $(BUILD)/measure_eco850
MEASURE_FUNC := func_850
MEASURE_SLICE_RUN := $(BUILD)/signoff/ldec_slice_eco850
MEASURE_TOP_RUN := $(BUILD)/signoff/ldec_top_eco850
MEASURE_SLICE_DEF := $(BUILD)/eco850/ldec_slice/final/ldec_slice.def
MEASURE_TOP_DEF := $(BUILD)/eco850/ldec_top/final/ldec_top.def
MEASURE_SLICE_LEF := $(BUILD)/eco850/ldec_slice/views/ldec_slice.lef
MEASURE_SLICE_LAYOUTS := final=$(BUILD)/eco850/ldec_slice/final/ldec_slice.odb=$(BUILD)/eco850/ldec_slice/final/ldec_slice.spef
MEASURE_TOP_LAYOUTS := final=$(BUILD)/eco850/ldec_top/final/ldec_top.odb=$(BUILD)/eco850/ldec_top/final/ldec_top.spef
else ifeq ($(REVISION),base)
MEASURE := $(BUILD)/measure
MEASURE_FUNC := func
MEASURE_SLICE_RUN := $(BUILD)/signoff/ldec_slice
MEASURE_TOP_RUN := $(BUILD)/signoff/ldec_top
MEASURE_SLICE_DEF := $(BUILD)/ldec_slice/final/ldec_slice.def \
	$(foreach stage,route cts place,$(BUILD)/ldec_slice/layout/$(stage).def)
MEASURE_TOP_DEF := $(BUILD)/ldec_top/final/ldec_top.def \
	$(foreach stage,route cts place,$(BUILD)/ldec_top/$(stage).def)
MEASURE_SLICE_LEF := $(BUILD)/ldec_slice/views/ldec_slice.lef
MEASURE_SLICE_LAYOUTS := route=$(BUILD)/ldec_slice/layout/route.odb=$(BUILD)/ldec_slice/final/ldec_slice.spef \
	cts=$(BUILD)/ldec_slice/layout/cts.odb \
	place=$(BUILD)/ldec_slice/layout/place.odb
MEASURE_TOP_LAYOUTS := final=$(BUILD)/ldec_top/final/ldec_top.odb \
	route=$(BUILD)/ldec_top/route.odb \
	cts=$(BUILD)/ldec_top/cts.odb \
	place=$(BUILD)/ldec_top/place.odb
else
$(error REVISION is base, eco800 or eco850, not $(REVISION))
endif
MEASURE_SLICE := $(MEASURE)/ldec_slice
MEASURE_TOP := $(MEASURE)/ldec_top

# Layout data of each level, newest database first: the level's own
# sign-off run with its extracted parasitics, the final or routed database
# with the parasitics that the flow extracted, or an earlier stage, whose
# parasitics the data step extracts or estimates.
# STAGE=DATABASE[=PARASITICS], with CORNER in a name standing for SS and FF.
MEASURE_SLICE_CANDIDATES = signoff=$(MEASURE_SLICE_RUN)/layout/final.def=$(MEASURE_SLICE_RUN)/parasitics/CORNER.spef \
	$(MEASURE_SLICE_LAYOUTS)
MEASURE_TOP_CANDIDATES = signoff=$(MEASURE_TOP_RUN)/layout/final.def=$(MEASURE_TOP_RUN)/parasitics/CORNER.spef \
	$(MEASURE_TOP_LAYOUTS)

# Wire estimates follow each level's flow: the slice prices its clock on
# M5, the top its signals on M4 and M5 and its clock on M5 and M6.
MEASURE_SLICE_WIRES := MEASURE_SIGNAL_LAYERS= MEASURE_CLOCK_LAYERS=M5
MEASURE_TOP_WIRES := MEASURE_SIGNAL_LAYERS="M4 M5" MEASURE_CLOCK_LAYERS="M5 M6"

# The layout tool's read_spef -path finds no instance whose name holds
# brackets, as the slices' generate names do, so the timer runs flat
# timing. Only FIGURE, PASS, FAIL and the lines that name the data are
# shown; the log keeps the rest.
MEASURE_SHOWN := ^(FIGURE|PASS|FAIL|Error|data:|clocks:|parasitics:|note:|worst|split|earliest|latest|divider|placement)

# $(call measure_timing,SCRIPT,LOG,VARIABLES)
measure_timing = mkdir -p $(dir $(2)) && { env LDEC_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	MEASURE_SLICE=$(MEASURE_SLICE) MEASURE_TOP=$(MEASURE_TOP) MEASURE_REPORTS=$(MEASURE)/reports $(3) \
	sta -threads $(MEASURE_THREADS) -no_init -no_splash -exit $(ROOT)/$(1) > $(2) 2>&1; status=$$?; \
	grep -E '$(MEASURE_SHOWN)' $(2); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then echo "FAIL $(1): stopped with status $$status, see $(2)"; fi; \
	exit $$status; }

# $(call verilate,FILELIST,TOP,FOLDER); the simulator of sign-off's bench
verilate = mkdir -p $(3) && verilator --binary --timing -Wno-fatal -j $(MEASURE_THREADS) \
	-f $(1) --top $(2) -Mdir $(3) > $(3)/build.log 2>&1 \
	|| { tail -20 $(3)/build.log; echo "FAIL $(2): does not build, see $(3)/build.log"; exit 1; }

.PHONY: measure-eco800 measure-eco850
measure-eco800:
	@$(MAKE) --no-print-directory measure REVISION=eco800

measure-eco850:
	@$(MAKE) --no-print-directory measure REVISION=eco850

.PHONY: measure measure-data measure-flat measure-placements measure-clock measure-slvt measure-floorplan \
	measure-pipeline

measure:
	@status=0; \
	for target in measure-data measure-slvt measure-floorplan measure-pipeline measure-flat measure-clock; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "measure: FAIL"; else echo "measure: PASS"; fi; \
	exit $$status

# each level's netlist and parasitics, from its newest database
measure-data:
	@$(call layout,scripts/level_data.tcl,$(MEASURE)/ldec_slice.data.log,$(MEASURE),\
		MEASURE_OUT=$(MEASURE_SLICE) MEASURE_DESIGN=ldec_slice MEASURE_CANDIDATES="$(strip $(MEASURE_SLICE_CANDIDATES))" \
		MEASURE_LEFS= $(MEASURE_SLICE_WIRES))
	@grep -E '^(note|.* database .*parasitics)' $(MEASURE)/ldec_slice.data.log
	@$(call layout,scripts/level_data.tcl,$(MEASURE)/ldec_top.data.log,$(MEASURE),\
		MEASURE_OUT=$(MEASURE_TOP) MEASURE_DESIGN=ldec_top MEASURE_CANDIDATES="$(strip $(MEASURE_TOP_CANDIDATES))" \
		MEASURE_LEFS="$(firstword $(wildcard $(MEASURE_SLICE_LEF)) $(BUILD)/ldec_top/slice_outline.lef)" \
		$(MEASURE_TOP_WIRES))
	@grep -E '^(note|.* database .*parasitics)' $(MEASURE)/ldec_top.data.log

$(MEASURE_SLICE)/data.tcl $(MEASURE_TOP)/data.tcl:
	@$(MAKE) --no-print-directory measure-data

MEASURE_DATA := $(MEASURE_SLICE)/data.tcl $(MEASURE_TOP)/data.tcl

# setup and hold, flat, in both modes at both corners
MEASURE_VIEWS := $(MEASURE_FUNC)_SS $(MEASURE_FUNC)_FF shift_SS shift_FF

# two sessions side by side, each with its own output kept together, and
# the slice instances' table from all four
measure-flat: $(MEASURE_DATA)
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target $(addprefix measure-flat-,$(MEASURE_VIEWS)) || status=1; \
	$(MAKE) --no-print-directory measure-placements || status=1; \
	exit $$status

# The corner follows the last underscore of a view, so that a mode name
# can hold one.
measure-flat-%: $(MEASURE_DATA)
	@$(call measure_timing,scripts/flat_timing.tcl,$(MEASURE)/flat_$*.log,\
		MEASURE_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) MEASURE_CORNER=$(lastword $(subst _, ,$*)))

# Worst slack of each slice instance, inside it and across its boundary,
# from the placement figures of the sessions' logs: a row for each mode and
# instance, a column for each kind and corner. An entry that no log holds
# fails, and so does a negative one. An instance without paths of a kind
# shows none.
MEASURE_PLACEMENTS := $(MEASURE)/placements.rpt

measure-placements:
	@mkdir -p $(MEASURE)
	@awk -v views="$(MEASURE_VIEWS)" -v folder=$(MEASURE) 'BEGIN { \
		view_count = split(views, view, " "); \
		for (v = 1; v <= view_count; v++) { \
			corner = view[v]; \
			sub(/.*_/, "", corner); \
			mode = substr(view[v], 1, length(view[v]) - length(corner) - 1); \
			if (!(mode in known_mode)) { known_mode[mode] = 1; modes[++mode_count] = mode; } \
			if (!(corner in known_corner)) { known_corner[corner] = 1; corners[++corner_count] = corner; } \
			measured[mode, corner] = 1; \
			file = folder "/flat_" view[v] ".log"; \
			figures = 0; \
			while ((getline line < file) > 0) { \
				if (split(line, field, " ") != 8 || field[1] != "FIGURE" || field[2] != "placement") continue; \
				if (field[4] != mode || field[5] != corner) continue; \
				if (!(field[3] in known_instance)) { known_instance[field[3]] = 1; instances[++instance_count] = field[3]; } \
				check[corner] = field[7]; \
				sub(/_ps$$/, "", check[corner]); \
				value[mode, field[3], field[6], corner] = field[8]; \
				figures++; \
			} \
			close(file); \
			if (!figures) failures[++failure_count] = "no placement figures in " file; \
		} \
		title = ""; \
		for (c = 1; c <= corner_count; c++) \
			title = title (c > 1 ? ", " : "") (corners[c] in check ? check[corners[c]] : "no figures") " at " corners[c]; \
		print "Worst slack of each slice instance (ps), " title; \
		print ""; \
		header = sprintf("%-8s %-32s", "mode", "instance"); \
		for (k = 1; k <= 2; k++) \
			for (c = 1; c <= corner_count; c++) \
				header = header sprintf(" %15s", (k == 1 ? "inside " : "boundary ") \
					(corners[c] in check ? check[corners[c]] : corners[c])); \
		print header; \
		for (m = 1; m <= mode_count; m++) { \
			for (i = 1; i <= instance_count; i++) { \
				row = sprintf("%-8s %-32s", modes[m], instances[i]); \
				for (k = 1; k <= 2; k++) { \
					kind = (k == 1 ? "inside" : "boundary"); \
					for (c = 1; c <= corner_count; c++) { \
						entry = "-"; \
						if ((modes[m], corners[c]) in measured) { \
							entries++; \
							entry = "missing"; \
							if ((modes[m], instances[i], kind, corners[c]) in value) \
								entry = value[modes[m], instances[i], kind, corners[c]]; \
							name = modes[m] " " instances[i] " " kind " at " corners[c]; \
							if (entry == "missing") failures[++failure_count] = name ": no figure"; \
							else if (entry == "none") empty++; \
							else if (entry !~ /^-?[0-9]+(\.[0-9]+)?$$/) failures[++failure_count] = name ": " entry " is no slack"; \
							else if (entry + 0 < 0) failures[++failure_count] = name ": " entry " ps, limit >= 0"; \
						} \
						row = row sprintf(" %15s", entry); \
					} \
				} \
				print row; \
			} \
		} \
		print ""; \
		for (f = 1; f <= failure_count; f++) print "FAIL placements, " failures[f]; \
		if (failure_count) { print "FAIL placements: " failure_count " faults, " entries + 0 " entries"; exit 1; } \
		print "PASS placements: " entries " entries, none negative" (empty ? ", " empty " without paths" : ""); \
	}' > $(MEASURE_PLACEMENTS); \
	status=$$?; cat $(MEASURE_PLACEMENTS); exit $$status

# insertion delay and skew at SS
measure-clock: $(MEASURE_DATA)
	@$(call measure_timing,scripts/clock_latency.tcl,$(MEASURE)/clock_latency.log,\
		MEASURE_MODE=$(MEASURE_FUNC) MEASURE_CORNER=SS)

# SLVT share of each level's newest netlist
measure-slvt: $(MEASURE_DATA)
	@status=0; \
	for level in ldec_slice ldec_top; do \
		python3 scripts/slvt_share.py --netlist $(MEASURE)/$$level/netlist.v --level $$level || status=1; \
	done; \
	exit $$status

# slice utilization and the channels between slices, from the newest DEFs
measure-floorplan:
	@env PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/floorplan_figures.py \
		--slice-def $(MEASURE_SLICE_DEF) \
		--top-def $(MEASURE_TOP_DEF) \
		--setup flow/ldec_slice/setup.tcl \
		--slice-lef $(MEASURE_SLICE_LEF) $(BUILD)/ldec_top/slice_outline.lef

# motion vector to lane register, in cycles, on the slice's RTL
measure-pipeline:
	@$(call verilate,tests/latency/latency.f,latency_tb,$(MEASURE)/latency)
	@$(MEASURE)/latency/Vlatency_tb > $(MEASURE)/latency/run.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|PASS|FAIL|note:)|%Error|%Fatal' $(MEASURE)/latency/run.log; \
		if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(MEASURE)/latency/run.log; then \
			echo "FAIL latency_tb: stopped with status $$status, see $(MEASURE)/latency/run.log"; fi; \
		exit $$status

# The small layout pictures that the README and doc/ show, made from each
# level's final picture, and the 850 MHz slice's swapped cells over its
# macros (make doc-pictures, then commit them).
.PHONY: doc-pictures
doc-pictures:
	convert $(BUILD)/ldec_top/final.png -resize 800x -colors 64 -strip $(ROOT)/doc/layout.png
	convert $(BUILD)/ldec_slice/final/ldec_slice.png -resize 600x -colors 64 -strip $(ROOT)/doc/slice_layout.png
	python3 scripts/eco_swaps_picture.py --def $(BUILD)/eco850/ldec_slice/final/ldec_slice.def \
		--edits $(BUILD)/eco850/ldec_slice/round1/eco850_1.edits \
		--lef $(foreach master,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(master).lef) \
		--out $(BUILD)/eco850/ldec_slice/swaps.ppm
	convert $(BUILD)/eco850/ldec_slice/swaps.ppm -strip $(ROOT)/doc/slice_eco850_swaps.png
