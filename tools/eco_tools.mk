# Equivalence of an ECO's netlist with the frozen one

# The revision keeps every register, its name and its polarity, so the
# registers are paired one to one with the same polarity. The top's
# axil_clk comes from a divider register, which the checker does not take
# for a plain clock, so controls stay open (any) and control_rule is off,
# as with every design of several clocks. Scan outputs are taken off both
# sides as in prove_layout.

# $(call prove_revision,FOLDER,TOP,FROZEN,NETLIST,LIBERTY)
prove_revision = rm -rf $(1) && mkdir -p $(1)/in \
	&& python3 $(ROOT)/scripts/strip_ports.py $(3) $(SCAN_OUTPUTS) > $(1)/in/frozen.v \
	&& python3 $(ROOT)/scripts/strip_ports.py $(4) $(SCAN_OUTPUTS) > $(1)/in/net.v \
	&& printf '%s\n' \
		"input_paths:" \
		"  - in/frozen.v" \
		"  - in/net.v" \
		"verilog_design1_top: '$(2)'" \
		"verilog_design2_top: '$(2)'" \
		$(call lec_libraries,$(5)) \
		"registers: paired" \
		"controls: any" \
		"control_rule: off" \
		"clock: ['clk']" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" > $(1)/in/job.yaml \
	&& cd $(1) && $(LEC_TOOL) --config in/job.yaml > lec.log 2>&1 \
	|| { tail -5 $(1)/lec.log; exit 1; }
