# ---------------------------------------------------------------------------
# POWER BREAKDOWN
# Power of the final layout at the typical corner, on sign-off's parasitics,
# by class, unit and register, in sign-off's peak workload window and in a
# continuous-wave window of our own bench on the same netlist.
# ---------------------------------------------------------------------------

POWER_BUILD ?= build/power_breakdown
POWER_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff/full
POWER_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
POWER_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
POWER_SYNTH_NETLIST ?= $(FLOW_BUILD)/1_2_yosys.v
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
POWER_PEAK_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_PORTS ?= $(SIGNOFF_OUT)/power/ports.sdc
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
POWER_DESIGN ?= design.json
CW_CYCLES ?= 4000
CW_SEED ?= 1

POWER_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS = $(POWER_LIBERTY) $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach index,0 1 2 3,$(SIGNOFF_OUT)/power/macro$(index).lib)
POWER_RTL_LIBS = $(POWER_LIBERTY) $(ADDITIONAL_TYP_LIBS)
POWER_INPUTS = $(POWER_ODB) $(POWER_NETLIST) $(POWER_SYNTH_NETLIST) $(POWER_SPEF) $(POWER_PEAK_ACTIVITY) \
	$(POWER_PORTS) $(POWER_REPORT) $(POWER_DESIGN) $(POWER_LIBS) $(POWER_RTL_LIBS)
POWER_MODELS = $(POWER_BUILD)/models/cells.v $(POWER_BUILD)/models/pads.v
POWER_OPENROAD = openroad -no_init -no_splash -threads $(POWER_THREADS) -exit
CW_BENCH = rtl/interp_coef_pkg.sv tb/dds_model.sv tb/cw_workload_tb.sv
CW_SAIF_SCOPE = cw_workload_tb/dut

.PHONY: power-breakdown power-breakdown-bad

$(POWER_BUILD)/models/cells.v: scripts/gate_cell_models.sh $(POWER_LIBERTY)
	bash scripts/gate_cell_models.sh $(POWER_LIBERTY) $@

$(POWER_BUILD)/models/pads.v: scripts/gate_pad_models.sh $(GATE_PAD_MODEL)
	bash scripts/gate_pad_models.sh $(GATE_PAD_MODEL) $@

define power_require
for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done
endef

# Runs the timer on one window into $(POWER_BUILD)/$(1), with the further environment $(2).
define power_window
rm -rf $(POWER_BUILD)/$(1)
mkdir -p $(POWER_BUILD)/$(1)
env POWER_WINDOW_DIR=$(POWER_BUILD)/$(1) POWER_LIBS="$(POWER_LIBS)" POWER_ODB=$(POWER_ODB) \
	POWER_SPEF=$(POWER_SPEF) POWER_PORTS=$(POWER_PORTS) $(2) \
	$(POWER_OPENROAD) scripts/power_breakdown.tcl > $(POWER_BUILD)/$(1)/power.log 2>&1 \
	|| { grep -v '^\[INFO ODB' $(POWER_BUILD)/$(1)/power.log | tail -20; exit 1; }
endef

# The bench runs on the final netlist from a random start and writes the
# window's SAIF, which is turned into one activity per net of the layout.
# Most nets and cells of the netlist are named from an underscore, which
# Verilator leaves out of the trace unless told.
define power_cw_bench
rm -rf $(POWER_BUILD)/cw_bench
verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --trace-saif --trace-underscore \
	--timescale 1ns/1ps --x-initial unique --x-assign unique --output-groups 6 --output-split-cfuncs 1000 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(POWER_BUILD)/cw_bench --top-module cw_workload_tb -o sim \
	$(POWER_MODELS) $(GATE_SRAMS) $(GATE_SRAM_CORE) $(POWER_NETLIST) $(CW_BENCH) \
	> $(POWER_BUILD)/cw_bench.build.log 2>&1 || { tail -20 $(POWER_BUILD)/cw_bench.build.log; exit 1; }
timeout 600 $(POWER_BUILD)/cw_bench/sim +cycles=$(CW_CYCLES) +saif=$(POWER_BUILD)/cw_bench/window.saif \
	+verilator+rand+reset+2 +verilator+seed+$(CW_SEED) > $(POWER_BUILD)/cw_bench.log 2>&1 || true
grep -E '^(FIGURE|ERROR|BENCH|cw:)' $(POWER_BUILD)/cw_bench.log
grep -q '^BENCH PASS$$' $(POWER_BUILD)/cw_bench.log
endef

power-breakdown: $(POWER_MODELS)
	$(call power_require,$(POWER_INPUTS))
	mkdir -p $(POWER_BUILD)
	$(PYTHON_EXE) scripts/power_breakdown.py resize --final $(POWER_NETLIST) --synthesized $(POWER_SYNTH_NETLIST) \
		--liberty $(POWER_LIBERTY) --output $(POWER_BUILD)/resize.tsv
	$(PYTHON_EXE) scripts/power_breakdown.py rtl --design $(POWER_DESIGN) --top $(DESIGN_NAME) \
		--liberty $(POWER_RTL_LIBS) --output $(POWER_BUILD)/rtl_registers_read.tsv
	$(call power_window,peak,POWER_ACTIVITY=$(POWER_PEAK_ACTIVITY) POWER_RESIZE=$(POWER_BUILD)/resize.tsv \
		POWER_NETS=$(POWER_BUILD)/nets.tsv)
	$(power_cw_bench)
	$(PYTHON_EXE) scripts/power_breakdown.py saif --saif $(POWER_BUILD)/cw_bench/window.saif \
		--log $(POWER_BUILD)/cw_bench.log --nets $(POWER_BUILD)/nets.tsv --scope $(CW_SAIF_SCOPE) \
		--output $(POWER_BUILD)/cw_activity.tsv
	$(call power_window,cw,POWER_NET_ACTIVITY=$(POWER_BUILD)/cw_activity.tsv POWER_RESIZE=$(POWER_BUILD)/resize.tsv)
	$(PYTHON_EXE) scripts/power_breakdown.py report --window peak=$(POWER_BUILD)/peak --window cw=$(POWER_BUILD)/cw \
		--reference peak --nets $(POWER_BUILD)/nets.tsv --resize $(POWER_BUILD)/resize.tsv \
		--rtl-registers $(POWER_BUILD)/rtl_registers_read.tsv --signoff-report $(POWER_REPORT) \
		--output $(POWER_BUILD) > $(POWER_BUILD)/report.log 2>&1 \
		|| { tail -5 $(POWER_BUILD)/report.log; exit 1; }
	grep -A10 '^Power by class' $(POWER_BUILD)/power_breakdown.txt
	grep '^Sign-off' $(POWER_BUILD)/power_breakdown.txt
	grep -q '^POWER BREAKDOWN PASS$$' $(POWER_BUILD)/report.log
	tail -1 $(POWER_BUILD)/report.log

# Two inputs must be refused: the bench's window moved 1 us past the end of
# its SAIF, and a peak window in which sign-off's activity reaches only the
# first 20,000 pins.
power-breakdown-bad:
	$(call power_require,$(POWER_BUILD)/nets.tsv $(POWER_BUILD)/resize.tsv $(POWER_BUILD)/rtl_registers_read.tsv \
		$(POWER_BUILD)/cw_bench.log \
		$(POWER_BUILD)/cw_bench/window.saif $(POWER_PEAK_ACTIVITY))
	rm -rf $(POWER_BUILD)/bad
	mkdir -p $(POWER_BUILD)/bad
	awk '/^FIGURE window_end_ns/ { $$3 += 1000 } { print }' $(POWER_BUILD)/cw_bench.log > $(POWER_BUILD)/bad/cw_bench.log
	! $(PYTHON_EXE) scripts/power_breakdown.py saif --saif $(POWER_BUILD)/cw_bench/window.saif \
		--log $(POWER_BUILD)/bad/cw_bench.log --nets $(POWER_BUILD)/nets.tsv --scope $(CW_SAIF_SCOPE) \
		--output $(POWER_BUILD)/bad/cw_activity.tsv > $(POWER_BUILD)/bad/saif.log 2>&1
	cat $(POWER_BUILD)/bad/saif.log
	grep -q '^POWER BREAKDOWN FAIL: the SAIF ends at .* ns, the window at .* ns$$' $(POWER_BUILD)/bad/saif.log
	test ! -e $(POWER_BUILD)/bad/cw_activity.tsv
	awk '/^foreach / { tail = 1 } tail || NR <= 20000' $(POWER_PEAK_ACTIVITY) > $(POWER_BUILD)/bad/activity.tcl
	$(call power_window,bad/peak,POWER_ACTIVITY=$(POWER_BUILD)/bad/activity.tcl)
	! $(PYTHON_EXE) scripts/power_breakdown.py report --window peak=$(POWER_BUILD)/bad/peak \
		--reference peak --nets $(POWER_BUILD)/nets.tsv --resize $(POWER_BUILD)/resize.tsv \
		--rtl-registers $(POWER_BUILD)/rtl_registers_read.tsv --signoff-report $(POWER_REPORT) \
		--output $(POWER_BUILD)/bad > $(POWER_BUILD)/bad/report.log 2>&1
	cat $(POWER_BUILD)/bad/report.log
	grep -q '^POWER BREAKDOWN FAIL: window peak: [0-9]* of [0-9]* pins have no activity from the window$$' \
		$(POWER_BUILD)/bad/report.log

# PEAK WINDOW FROM OUR OWN SIMULATION
# The top-level bench's workload runs again on the final netlist with the
# plusargs of sign-off's activity run, and its window goes through the same
# SAIF path as the CW window, to compare with sign-off's own activity.
WORKLOAD_BENCH ?= rtl/interp_coef_pkg.sv tb/dds_model.sv tb/shannon_dds_tb.sv
WORKLOAD_SAIF_SCOPE = workload_window_tb/bench/dut
WORKLOAD_WINDOW = import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	print(figures["bench_workload_start_ns"], figures["bench_workload_end_ns"])

.PHONY: power-workload-check

power-workload-check: $(POWER_MODELS)
	$(call power_require,$(POWER_INPUTS) $(POWER_BUILD)/nets.tsv $(POWER_BUILD)/peak/instances.tsv $(WORKLOAD_BENCH))
	rm -rf $(POWER_BUILD)/workload_bench
	verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --trace-saif \
		--trace-underscore --timescale 1ns/1ps --x-initial unique --x-assign unique --output-groups 6 \
		--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(POWER_BUILD)/workload_bench \
		--top-module workload_window_tb -o sim $(POWER_MODELS) $(GATE_SRAMS) $(GATE_SRAM_CORE) $(POWER_NETLIST) \
		$(WORKLOAD_BENCH) tb/workload_window_tb.sv \
		> $(POWER_BUILD)/workload_bench.build.log 2>&1 || { tail -20 $(POWER_BUILD)/workload_bench.build.log; exit 1; }
	set -- $$($(PYTHON_EXE) -c '$(WORKLOAD_WINDOW)' $(POWER_REPORT)) && test $$# -eq 2 && \
	timeout 900 $(POWER_BUILD)/workload_bench/sim +test=workload +period_ns=10 +verilator+seed+1 \
		+from_ns=$$1 +to_ns=$$2 +saif=$(POWER_BUILD)/workload_bench/window.saif \
		> $(POWER_BUILD)/workload_bench.log 2>&1 || true
	grep -E '^(FIGURE|ERROR)' $(POWER_BUILD)/workload_bench.log
	$(PYTHON_EXE) scripts/power_breakdown.py saif --partial --saif $(POWER_BUILD)/workload_bench/window.saif \
		--log $(POWER_BUILD)/workload_bench.log --nets $(POWER_BUILD)/nets.tsv --scope $(WORKLOAD_SAIF_SCOPE) \
		--output $(POWER_BUILD)/workload_activity.tsv
	$(call power_window,workload,POWER_NET_ACTIVITY=$(POWER_BUILD)/workload_activity.tsv)
	$(PYTHON_EXE) scripts/power_breakdown.py compare --reference $(POWER_BUILD)/peak --window $(POWER_BUILD)/workload \
		--activity $(POWER_PEAK_ACTIVITY) --net-activity $(POWER_BUILD)/workload_activity.tsv \
		--log $(POWER_BUILD)/workload_bench.log --nets $(POWER_BUILD)/nets.tsv --output $(POWER_BUILD)/workload_check
