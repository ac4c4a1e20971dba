# ---------------------------------------------------------------------------
# FOUR-STATE RESET CHECK
# Icarus cannot read the coefficient package of the RTL, so the check runs on
# the synthesized netlist with the kit's cell, pad and SRAM models.
# ---------------------------------------------------------------------------

NETLIST ?= $(FLOW_BUILD)/1_2_yosys.v
RESET_BUILD ?= build/reset_check
RESET_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_MODELS = $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RESET_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_BAD_CASE = tests/cases/reset_bist_phase_no_reset.sed

# A netlist after a metal fix also has the spare flops that the fix used checked,
# from the ECO's list in SPARES_USED.
SPARES_USED ?=

# Runs the check on netlist $(1) in $(RESET_BUILD)/$(2). The kit models make
# Icarus print one "sorry" line per conditional timing arc, so the build log
# is shown without them.
define reset_check_run
rm -rf $(RESET_BUILD)/$(2)
mkdir -p $(RESET_BUILD)/$(2)
$(PYTHON_EXE) scripts/reset_control_flops.py $(1) $(RESET_BUILD)/$(2)/control_checks.svh \
	$(RESET_BUILD)/$(2)/excluded.txt $(if $(SPARES_USED),--used-spares $(SPARES_USED)) > $(RESET_BUILD)/$(2)/select.log 2>&1 \
	|| { cat $(RESET_BUILD)/$(2)/select.log; exit 1; }
cat $(RESET_BUILD)/$(2)/select.log
timeout 300 iverilog -g2012 -DFUNCTIONAL -I $(RESET_BUILD)/$(2) -s reset_four_state_tb \
	-o $(RESET_BUILD)/$(2)/sim.vvp tb/reset_four_state_tb.sv $(1) $(RESET_MODELS) \
	> $(RESET_BUILD)/$(2)/build.log 2>&1 \
	|| { grep -v 'sorry: ifnone' $(RESET_BUILD)/$(2)/build.log | tail -20; exit 1; }
timeout 120 vvp -n $(RESET_BUILD)/$(2)/sim.vvp > $(RESET_BUILD)/$(2)/sim.log 2>&1 || true
echo "$$(grep -c '^unknown ' $(RESET_BUILD)/$(2)/sim.log) unknown bits, listed in $(RESET_BUILD)/$(2)/sim.log"
grep -v '^unknown ' $(RESET_BUILD)/$(2)/sim.log | tail -4
endef

.PHONY: reset-four-state reset-four-state-bad

reset-four-state: $(NETLIST)
	$(call reset_check_run,$(NETLIST),good)
	grep -q '^RESET CHECK PASS$$' $(RESET_BUILD)/good/sim.log

# The check must fail on a copy of the netlist whose BIST state flop has lost
# its reset, and must name that flop.
reset-four-state-bad: $(NETLIST)
	mkdir -p $(RESET_BUILD)
	sed -f $(RESET_BAD_CASE) $(NETLIST) > $(RESET_BUILD)/bad_netlist.v
	test "$$(diff $(NETLIST) $(RESET_BUILD)/bad_netlist.v | grep -c '^>')" -eq 1
	$(call reset_check_run,$(RESET_BUILD)/bad_netlist.v,bad)
	grep -q '^RESET CHECK FAIL$$' $(RESET_BUILD)/bad/sim.log
	grep -q '^unknown u_core.u_bist.phase\[0\] ' $(RESET_BUILD)/bad/sim.log
