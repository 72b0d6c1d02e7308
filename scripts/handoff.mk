# Hand-off views of the three revisions and both levels, for chip integration

# A folder takes the views of stages already built and never starts the
# flow: a missing stamp, an input changed since its stage ran or a missing
# view fails it. The top's flow writes no parasitics, so the base top's
# are extracted here.

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF

HANDOFF_SPEF_NOTE := "The three SPEF files are copies of one extraction, because the kit's \
extraction rules (rcx_patterns.rules) describe a single RC corner."
HANDOFF_SDC_NOTE := "The SDC files source the sign-off command's sdc.tcl, whose at_mean_arrival \
places the port delays on the mean clock arrival at the port registers."

# $(call handoff_views,LEVEL,LAYOUT FOLDER,SPEF,FUNC SDC[,SLICE VIEWS FOLDER])
handoff_views = \
	--file $(1).gds $(2)/$(1).gds layout - \
	--file $(1).v $(2)/$(1).v netlist - \
	$(foreach corner,$(HANDOFF_CORNERS),--file $(1)_$(corner).spef $(3) parasitics $(corner)) \
	--file $(1).func.sdc $(4) constraints func \
	--file $(1).shift.sdc constraints/$(1).shift.sdc constraints shift \
	$(if $(5),--file $(1).lef $(5)/$(1).lef abstract - \
		$(foreach corner,$(HANDOFF_CORNERS),--file $(1)_$(corner).lib $(5)/$(1)_$(corner).lib timing $(corner)))

# $(call handoff_folder,REVISION,LEVEL,ARGUMENTS)
handoff_folder = python3 scripts/handoff_folder.py --out $(HANDOFF)/$(1)/$(2) --design $(2) \
	--revision $(1) --note $(HANDOFF_SPEF_NOTE) --note $(HANDOFF_SDC_NOTE) $(3)

# base top parasitics
# The extraction is redone only when the database, the slice's abstract,
# the rules or the script change.
HANDOFF_TOP_DB = $(TOP_BUILD)/final/ldec_top.odb
HANDOFF_TOP_EXTRACT = $(BUILD)/handoff_extract/base/ldec_top
HANDOFF_TOP_EXTRACT_INPUTS = $(HANDOFF_TOP_DB) $(TOP_SLICE_LEF) $(PLATFORM_DIR)/rcx_patterns.rules \
	scripts/handoff_spef.tcl flow/ldec_top/setup.tcl flow/lib/common.tcl tools/tools.mk

.PHONY: handoff handoff-base-slice handoff-base-top handoff-base-top-spef handoff-eco800-slice \
	handoff-eco800-top handoff-eco850-slice handoff-eco850-top

handoff-base-top-spef: private THREADS := $(HANDOFF_THREADS)
handoff-base-top-spef:
	@for input in $(HANDOFF_TOP_EXTRACT_INPUTS); do \
		test -s $$input || { echo "handoff: $$input is missing (make top-final)"; exit 1; }; \
	done
	@key=$$(cat $(HANDOFF_TOP_EXTRACT_INPUTS) | sha256sum | cut -c1-16); \
	if [ -e $(HANDOFF_TOP_EXTRACT)/stamp.spef.$$key ]; then \
		echo "handoff: parasitics of the base top are current ($$key)"; \
	else \
		rm -rf $(HANDOFF_TOP_EXTRACT) && mkdir -p $(HANDOFF_TOP_EXTRACT) \
		&& $(call layout,scripts/handoff_spef.tcl,$(HANDOFF_TOP_EXTRACT)/extract.log,$(HANDOFF_TOP_EXTRACT),\
			HANDOFF_LEVEL=ldec_top HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_EXTRACT)/ldec_top.spef \
			SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)) \
		&& touch $(HANDOFF_TOP_EXTRACT)/stamp.spef.$$key; \
	fi

# 770 MHz
handoff-base-slice:
	$(call handoff_folder,base,ldec_slice,\
		--stage $(SLICE_FINAL) slice-final --stage $(SLICE_VIEWS) slice-views \
		$(call handoff_views,ldec_slice,$(SLICE_FINAL_DIR),$(SLICE_FINAL_DIR)/ldec_slice.spef,\
			constraints/ldec_slice.func.sdc,$(SLICE_BUILD)/views))

handoff-base-top: handoff-base-top-spef
	$(call handoff_folder,base,ldec_top,\
		--inputs $(TOP_BUILD)/final.inputs top-final \
		$(call handoff_views,ldec_top,$(TOP_FINAL),$(HANDOFF_TOP_EXTRACT)/ldec_top.spef,\
			constraints/ldec_top.func.sdc))

# 800 MHz, with the base's shift-mode constraints
handoff-eco800-slice:
	$(call handoff_folder,eco800,ldec_slice,\
		--stage $(ECO_SLICE_FINAL) eco-slice --stage $(ECO_SLICE_VIEWS) eco-slice-views \
		$(call handoff_views,ldec_slice,$(ECO_SLICE_FINAL_DIR),$(ECO_SLICE_FINAL_DIR)/ldec_slice.spef,\
			constraints/ldec_slice.func_800.sdc,$(ECO_SLICE_VIEWS_DIR)))

handoff-eco800-top:
	$(call handoff_folder,eco800,ldec_top,\
		--stage $(ECO_TOP_FINAL) eco-top \
		$(call handoff_views,ldec_top,$(ECO_TOP_FINAL_DIR),$(ECO_TOP_FINAL_DIR)/ldec_top.spef,\
			constraints/ldec_top.func_800.sdc))

# 850 MHz, with the base's shift-mode constraints
handoff-eco850-slice:
	$(call handoff_folder,eco850,ldec_slice,\
		--stage $(ECO850_SLICE_FINAL) eco850-slice --stage $(ECO850_SLICE_VIEWS) eco850-slice-views \
		$(call handoff_views,ldec_slice,$(ECO850_SLICE_FINAL_DIR),$(ECO850_SLICE_FINAL_DIR)/ldec_slice.spef,\
			constraints/ldec_slice.func_850.sdc,$(ECO850_SLICE_VIEWS_DIR)))

handoff-eco850-top:
	$(call handoff_folder,eco850,ldec_top,\
		--stage $(ECO850_TOP_FINAL) eco850-top \
		$(call handoff_views,ldec_top,$(ECO850_TOP_FINAL_DIR),$(ECO850_TOP_FINAL_DIR)/ldec_top.spef,\
			constraints/ldec_top.func_850.sdc))

# one folder at a time, and so at most one layout run
.NOTPARALLEL: handoff
handoff: handoff-base-slice handoff-base-top handoff-eco800-slice handoff-eco800-top \
		handoff-eco850-slice handoff-eco850-top
	@cat $(foreach revision,base eco800 eco850,$(foreach level,ldec_slice ldec_top,$(HANDOFF)/$(revision)/$(level)/MANIFEST))
