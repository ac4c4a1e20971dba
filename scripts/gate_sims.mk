# ---------------------------------------------------------------------------
# GATE-LEVEL SIMULATIONS
# Standard cells are zero-delay models written from the Liberty. Pads and
# SRAMs use the kit's functional Verilog.
# ---------------------------------------------------------------------------

GATE_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
GATE_BUILD ?= build/gate_sims
GATE_THREADS ?= 3
GATE_SEED ?= 1
# BIST over SPI runs from three random starts of every register and SRAM bit that has no reset.
GATE_BIST_SEEDS ?= 1 2 3
GATE_TIMEOUT = 280

GATE_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_PAD_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
GATE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_SRAM_CORE = $(GATE_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_SRAMS = $(foreach macro,$(SRAM_MACROS),$(GATE_SRAM_DIR)/$(macro).v)
GATE_MODELS = $(GATE_BUILD)/cells.v $(GATE_BUILD)/pads.v

.PHONY: scan-shift scan-shift-bad bist-gate bist-gate-bad

# CELL AND PAD MODELS
$(GATE_BUILD)/cells.v: scripts/gate_cell_models.sh $(GATE_LIBERTY)
	bash scripts/gate_cell_models.sh $(GATE_LIBERTY) $@

$(GATE_BUILD)/pads.v: scripts/gate_pad_models.sh $(GATE_PAD_MODEL)
	bash scripts/gate_pad_models.sh $(GATE_PAD_MODEL) $@

# Fails at once on a netlist or report that is not there, so that no
# earlier build is run in its place.
define gate_require
for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done
endef

# Builds top $(2) from the netlist $(1), the bench files $(3) and the SRAM core $(4) in $(GATE_BUILD)/$(5),
# with the further Verilator options $(6).
define gate_build
rm -rf $(GATE_BUILD)/$(5)
verilator --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $(6) \
	--timescale 1ns/1ps --x-initial unique --x-assign unique --output-groups 6 --output-split-cfuncs 1000 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(GATE_BUILD)/$(5) --top-module $(2) -o sim \
	$(GATE_MODELS) $(GATE_SRAMS) $(4) $(1) $(3) \
	> $(GATE_BUILD)/$(5).build.log 2>&1 || { tail -20 $(GATE_BUILD)/$(5).build.log; exit 1; }
endef

# Runs $(GATE_BUILD)/$(1)/sim with the plusargs $(2), from a random start.
define gate_run
timeout $(GATE_TIMEOUT) $(GATE_BUILD)/$(1)/sim $(2) +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED) \
	> $(GATE_BUILD)/$(1).log 2>&1 || true
endef

# SCAN SHIFT
SCAN_BENCH = tb/scan_shift_tb.sv

scan-shift: $(GATE_MODELS)
	$(call gate_require,$(GATE_NETLIST) $(SCAN_REPORT))
	$(call gate_build,$(GATE_NETLIST),scan_shift_tb,$(SCAN_BENCH),$(GATE_SRAM_CORE),scan_shift)
	$(call gate_run,scan_shift,+scan_report=$(SCAN_REPORT))
	grep -E '^(shift|chain|ERROR|SCAN)' $(GATE_BUILD)/scan_shift.log | head -40
	grep -q '^SCAN SHIFT PASS$$' $(GATE_BUILD)/scan_shift.log

# The check must fail on a copy of the netlist with one flop of chain 2
# bypassed and the scan enable of chain 3 moved to test_mode, on those two
# chains alone.
scan-shift-bad: $(GATE_MODELS)
	$(call gate_require,$(GATE_NETLIST) $(SCAN_REPORT))
	$(PYTHON_EXE) tests/cases/scan_bad_netlist.py $(GATE_NETLIST) $(SCAN_REPORT) $(GATE_BUILD)/scan_bad_netlist.v
	$(call gate_build,$(GATE_BUILD)/scan_bad_netlist.v,scan_shift_tb,$(SCAN_BENCH),$(GATE_SRAM_CORE),scan_shift_bad)
	$(call gate_run,scan_shift_bad,+scan_report=$(SCAN_REPORT))
	grep -E '^(shift|chain|SCAN)' $(GATE_BUILD)/scan_shift_bad.log
	grep -q '^SCAN SHIFT FAIL$$' $(GATE_BUILD)/scan_shift_bad.log
	grep -Eq '^chain 2: .*, [1-9][0-9]* mismatches,' $(GATE_BUILD)/scan_shift_bad.log
	! grep -Eq '^chain [013]: .*, [1-9][0-9]* mismatches,' $(GATE_BUILD)/scan_shift_bad.log
	grep -q '^ERROR chain 3: the capture cycle changed no bit$$' $(GATE_BUILD)/scan_shift_bad.log
	! grep -Eq '^ERROR chain [012]: the capture' $(GATE_BUILD)/scan_shift_bad.log

# BIST
# The probe prints the BIST's length and each macro's BIST accesses from the
# netlist's own nets. The bench's checks and stimulus are the same without it.
BIST_BENCH = rtl/interp_coef_pkg.sv tb/dds_model.sv tb/shannon_dds_tb.sv
BIST_PROBE = +define+GATE_BIST_PROBE

# One build, then one run for each seed of GATE_BIST_SEEDS, each with a log of its own.
bist-gate: $(GATE_MODELS)
	$(call gate_require,$(GATE_NETLIST))
	$(call gate_build,$(GATE_NETLIST),shannon_dds_tb,$(BIST_BENCH),$(GATE_SRAM_CORE),bist,$(BIST_PROBE))
	test -n "$(strip $(GATE_BIST_SEEDS))"
	for seed in $(GATE_BIST_SEEDS); do \
		log=$(GATE_BUILD)/bist_seed$$seed.log; \
		timeout $(GATE_TIMEOUT) $(GATE_BUILD)/bist/sim +test=bist +period_ns=10 +verilator+rand+reset+2 \
			+verilator+seed+$$seed > $$log 2>&1; \
		echo "seed $$seed"; \
		grep '^FIGURE bist' $$log; \
		tail -4 $$log; \
		grep -q '^BENCH PASS$$' $$log || exit 1; \
		! grep -q 'BENCH FAIL' $$log || exit 1; \
	done

# The bench must fail on the shape table's fail bit (bit 3 of the BIST
# register) when one cell of that SRAM is stuck at 1.
bist-gate-bad: $(GATE_MODELS)
	$(call gate_require,$(GATE_NETLIST))
	rm -f $(GATE_BUILD)/sram_core_stuck_bit.v
	cp $(GATE_SRAM_CORE) $(GATE_BUILD)/sram_core_stuck_bit.v
	chmod u+w $(GATE_BUILD)/sram_core_stuck_bit.v
	patch -s $(GATE_BUILD)/sram_core_stuck_bit.v tests/cases/bist_sram_stuck_bit.patch
	$(call gate_build,$(GATE_NETLIST),shannon_dds_tb,$(BIST_BENCH),$(GATE_BUILD)/sram_core_stuck_bit.v,bist_bad,$(BIST_PROBE))
	$(call gate_run,bist_bad,+test=bist +period_ns=10)
	grep -E '^(ERROR|BENCH|FIGURE bist)' $(GATE_BUILD)/bist_bad.log | head -12
	grep -q '^BENCH FAIL$$' $(GATE_BUILD)/bist_bad.log
	grep -q 'BIST at the end: expected 0100, seen 0108' $(GATE_BUILD)/bist_bad.log
