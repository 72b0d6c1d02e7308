# Simulation targets: the testbench runs, scan shift on the stitched
# netlists and the four-state reset check

SIM_BUILD ?= $(BUILD)/sim
SIM_SEED ?= 1

# $(call simulate_netlist,FILELIST,TOP,SEED,PLUSARGS); cells without delays
simulate_netlist = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# $(call simulate_log,COMMAND,LOG); the verdict is read from the log afterwards
simulate_log = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1 || tail -20 $(2); }

# Testbench in Verilator, every run of the top's design file
BENCH_BUILD := $(SIM_BUILD)/bench
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("designs/ldec_top.json"))["bench"]["plusargs"]))')

.PHONY: bench
bench:
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(THREADS) -f tb/ldec_tb.f --top ldec_tb \
		-Mdir $(BENCH_BUILD)/obj > $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }
	failed=0; for run in $(BENCH_RUNS); do \
		$(BENCH_BUILD)/obj/Vldec_tb +test=$$run > $(BENCH_BUILD)/$$run.log 2>&1; \
		if grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log || ! grep -q '^BENCH PASS' $(BENCH_BUILD)/$$run.log; then \
			echo "bench: $$run FAIL"; grep 'ERROR' $(BENCH_BUILD)/$$run.log | head -5; failed=$$((failed + 1)); \
		else echo "bench: $$run PASS"; fi; \
	done; \
	echo "bench: $$failed runs failed"; test $$failed -eq 0

# Scan shift through every chain. The newest stitched netlist of each level
# is taken, or the one given on the command line.
SCAN_CELLS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := tb/macros/ICGx2_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv \
	tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_64x256.sv
SLICE_SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/ldec_slice/final/ldec_slice.v \
	$(BUILD)/ldec_slice/layout/route.v $(BUILD)/ldec_slice/layout/cts.v $(BUILD)/ldec_slice/layout/place.v))
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/ldec_top/final/ldec_top.v \
	$(BUILD)/ldec_top/route.v $(BUILD)/ldec_top/cts.v $(BUILD)/ldec_top/place.v))

# $(call scan_shift,FOLDER,TOP,NETLISTS)
scan_shift = python3 scripts/scan_shift.py prepare --top $(2) $(addprefix --netlist ,$(3)) \
		--cells $(SCAN_CELLS) $(addprefix --model ,$(SCAN_MODELS)) --out $(1) \
	&& $(call simulate_log,$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(SIM_SEED)),$(1)/sim.log) \
	&& python3 scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-cut
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	test -n "$(SLICE_SCAN_NETLIST)" || { echo "scan: no stitched netlist of ldec_slice"; exit 1; }
	$(call scan_shift,$(SIM_BUILD)/scan_slice,ldec_slice,$(SLICE_SCAN_NETLIST))

scan-sim-top:
	test -n "$(TOP_SCAN_NETLIST)" -a -n "$(SLICE_SCAN_NETLIST)" || { echo "scan: no stitched netlist of ldec_top"; exit 1; }
	$(call scan_shift,$(SIM_BUILD)/scan_top,ldec_top,$(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST))

# the 800 MHz revision's netlists, whose delay cells sit on scan links
ECO_SCAN_SLICE := $(BUILD)/eco/ldec_slice/final/ldec_slice.v
ECO_SCAN_TOP := $(BUILD)/eco/ldec_top/final/ldec_top.v

.PHONY: scan-sim-eco800
scan-sim-eco800:
	test -s $(ECO_SCAN_SLICE) -a -s $(ECO_SCAN_TOP) || { echo "scan: the revision has no netlists"; exit 1; }
	$(call scan_shift,$(SIM_BUILD)/scan_eco800_slice,ldec_slice,$(ECO_SCAN_SLICE))
	$(call scan_shift,$(SIM_BUILD)/scan_eco800_top,ldec_top,$(ECO_SCAN_TOP) $(ECO_SCAN_SLICE))

# the 850 MHz revision's netlists
ECO850_SCAN_SLICE := $(BUILD)/eco850/ldec_slice/final/ldec_slice.v
ECO850_SCAN_TOP := $(BUILD)/eco850/ldec_top/final/ldec_top.v

.PHONY: scan-sim-eco850
scan-sim-eco850:
	test -s $(ECO850_SCAN_SLICE) -a -s $(ECO850_SCAN_TOP) || { echo "scan: the revision has no netlists"; exit 1; }
	$(call scan_shift,$(SIM_BUILD)/scan_eco850_slice,ldec_slice,$(ECO850_SCAN_SLICE))
	$(call scan_shift,$(SIM_BUILD)/scan_eco850_top,ldec_top,$(ECO850_SCAN_TOP) $(ECO850_SCAN_SLICE))

# The check on a copy of the slice with one link of chain 2 opened must fail
scan-sim-cut:
	mkdir -p $(SIM_BUILD)/scan_cut
	python3 scripts/scan_shift.py cut --netlist $(SLICE_SCAN_NETLIST) --top ldec_slice --chain 2 \
		--position 1000 --out $(SIM_BUILD)/scan_cut/ldec_slice_cut.v
	! { $(call scan_shift,$(SIM_BUILD)/scan_cut,ldec_slice,$(SIM_BUILD)/scan_cut/ldec_slice_cut.v); }

# Four-state reset check of the RTL, of the synthesized netlists, and of a
# copy of the RTL with one reset taken out, which must fail
XCHECK_SYNTH := $(BUILD)/ldec_top/synth/ldec_top.v $(BUILD)/ldec_slice/synth/ldec_slice.v
XCHECK_DROP := rtl/ldec_credit.sv:used <= '0;

.PHONY: xcheck xcheck-netlist xcheck-bad
xcheck:
	python3 scripts/xcheck.py files --out $(SIM_BUILD)/xcheck
	$(call simulate_log,$(call simulate,$(SIM_BUILD)/xcheck/files.f,ldec_xcheck_tb,$(SIM_SEED)),$(SIM_BUILD)/xcheck/sim.log)
	python3 scripts/xcheck.py judge --log $(SIM_BUILD)/xcheck/sim.log

# In the netlist the divider is unknown until axil_rst_n is released, so the
# core is released later than the AXI4-Lite logic here.
xcheck-netlist:
	python3 scripts/xcheck.py files --out $(SIM_BUILD)/xcheck_netlist --cells $(SCAN_CELLS) \
		$(addprefix --netlist ,$(XCHECK_SYNTH))
	$(call simulate_log,$(call simulate_netlist,$(SIM_BUILD)/xcheck_netlist/files.f,ldec_xcheck_tb,$(SIM_SEED),+core_later),$(SIM_BUILD)/xcheck_netlist/sim.log)
	python3 scripts/xcheck.py judge --log $(SIM_BUILD)/xcheck_netlist/sim.log

xcheck-bad:
	python3 scripts/xcheck.py files --out $(SIM_BUILD)/xcheck_bad --drop "$(XCHECK_DROP)"
	$(call simulate_log,$(call simulate,$(SIM_BUILD)/xcheck_bad/files.f,ldec_xcheck_tb,$(SIM_SEED)),$(SIM_BUILD)/xcheck_bad/sim.log)
	! python3 scripts/xcheck.py judge --log $(SIM_BUILD)/xcheck_bad/sim.log

# the tools that the flows call; CI fails at once on a missing one
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(LEC_TOOL) $(VIEW_TOOL) klayout verilator; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
