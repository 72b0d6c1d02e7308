# Tool commands of the flow: synthesis, layout, simulation, equivalence

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
LEC_TOOL := eqcheck
VIEW_TOOL := openroad

# steps that take the layout tool's own commands
LAYOUT_HOOKS := $(ROOT)/tools/layout_hooks.tcl

# $(call synthesize,SETUP,OUT,SOURCES,BUILD)
synthesize = mkdir -p $(2) && env LDEC_ROOT=$(ROOT) LDEC_BUILD=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	LDEC_THREADS=$(THREADS) SYNTH_SETUP=$(abspath $(1)) SYNTH_OUT=$(abspath $(2)) \
	SYNTH_SOURCES="$(abspath $(3))" \
	$(SYNTH_TOOL) $(ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG,BUILD,VARIABLES)
layout = mkdir -p $(3) && env LDEC_ROOT=$(ROOT) LDEC_BUILD=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	LDEC_THREADS=$(THREADS) $(4) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# $(call picture,DEF,PNG,LOG); the layout tool draws no picture
picture = env QT_QPA_PLATFORM=offscreen LDEC_DEF=$(abspath $(1)) LDEC_PNG=$(abspath $(2)) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_TOOL) -no_init -exit $(ROOT)/flow/lib/picture.tcl > $(3) 2>&1 \
	|| { tail -30 $(3); exit 1; }

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# Equivalence in two steps. prove takes the synthesized netlist against the
# RTL, guided by the stages that synthesis wrote. prove_layout takes a
# layout netlist against the synthesized one, register by register, with
# scan enable and test mode held low. The checker refuses inputs in its
# working folder, so the inputs and the job lie in FOLDER/in and it runs in
# FOLDER. The scan outputs, which the RTL ties low, are taken off both
# sides, and control_rule is off in the second step because the chains
# give flops new readers.
SCAN_OUTPUTS := scan_out
comma := ,
space := $(subst ,, )
lec_libraries = "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(1),'$(lib)')))]"

# $(call prove,FOLDER,TOP,SOURCES,NETLIST,LIBERTY,STAGES)
prove = rm -rf $(1) && mkdir -p $(1)/in \
	&& $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(5)) --remove-port $(SCAN_OUTPUTS) \
		-o $(1)/in/ref.v $(abspath $(3)) > $(1)/ref.log 2>&1 \
	&& python3 $(ROOT)/scripts/strip_ports.py $(4) $(SCAN_OUTPUTS) > $(1)/in/net.v \
	&& printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(2)'" \
		"verilog_design2_top: '$(2)'" \
		$(call lec_libraries,$(5)) \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['$(abspath $(6))']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" > $(1)/in/job.yaml \
	&& cd $(1) && $(LEC_TOOL) --config in/job.yaml > lec.log 2>&1 \
	|| { tail -5 $(1)/lec.log; exit 1; }

# $(call prove_layout,FOLDER,TOP,SYNTHESIZED,NETLIST,LIBERTY)
prove_layout = rm -rf $(1) && mkdir -p $(1)/in \
	&& python3 $(ROOT)/scripts/strip_ports.py $(3) $(SCAN_OUTPUTS) > $(1)/in/golden.v \
	&& python3 $(ROOT)/scripts/strip_ports.py $(4) $(SCAN_OUTPUTS) > $(1)/in/net.v \
	&& printf '%s\n' \
		"input_paths:" \
		"  - in/golden.v" \
		"  - in/net.v" \
		"verilog_design1_top: '$(2)'" \
		"verilog_design2_top: '$(2)'" \
		$(call lec_libraries,$(5)) \
		"registers: paired" \
		"polarity: either" \
		"controls: plain" \
		"control_rule: off" \
		"clock: ['clk']" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" > $(1)/in/job.yaml \
	&& cd $(1) && $(LEC_TOOL) --config in/job.yaml > lec.log 2>&1 \
	|| { tail -5 $(1)/lec.log; exit 1; }
