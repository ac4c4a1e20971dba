# ---------------------------------------------------------------------------
# REVISION B OWN CHECKS
# Every check of scripts/own_checks.sh, held to revision B's final layout.
# No target here has a database as prerequisite, so a check never rebuilds
# revision A's stages in build/flow or revision B's in build/revb/flow.
# ---------------------------------------------------------------------------

REVB_BUILD ?= build/revb
REVB_SRC ?= $(REVB_BUILD)/src
REVB_FLOW ?= $(REVB_BUILD)/flow
REVB_SIGNOFF = build/signoff/revb
REVB_NETLIST = $(REVB_FLOW)/7_final.v
REVB_SPARES_USED = $(REVB_FLOW)/spares_used.tsv

# Fails at once on an input that is not there.
define revb_require
for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done
endef

# RUNNER
# Scan chains are stitched before the spares go in and the fix leaves them alone, so the scan
# shift reads revision A's chain report.
REVB_CHECK_SETTINGS = \
	OWN_CHECKS_OUT=build/signoff/revb_own \
	FINAL_ODB=$(REVB_FLOW)/7_final.odb \
	FINAL_DEF=$(REVB_FLOW)/7_final.def \
	FINAL_GDS=$(REVB_FLOW)/7_final.gds \
	GATE_NETLIST=$(REVB_NETLIST) \
	SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.rpt \
	SIGNOFF_OUT=$(REVB_SIGNOFF) \
	SPARES_USED=$(REVB_SPARES_USED) \
	PHYSICAL_BUILD=$(REVB_BUILD)/physical_checks \
	GATE_BUILD=$(REVB_BUILD)/gate_sims \
	IR_EM_BUILD=$(REVB_BUILD)/ir_em \
	IR_EM_RUN="revision B final layout" \
	VIEWS_DIR=$(REVB_BUILD)/views

REVB_VARIANTS = \
	datapath=datapath-revb \
	datapath-bad=datapath-revb-bad \
	bist-gate=bist-gate-revb \
	bist-gate-bad=bist-gate-revb-bad \
	reset-four-state=reset-four-state-revb \
	reset-four-state-bad=reset-four-state-revb-bad \
	check-floorplan=check-floorplan-revb \
	check-floorplan-bad=check-floorplan-revb-bad \
	gds-check=gds-check-revb \
	gds-check-bad=gds-check-revb-bad

.PHONY: own-checks-revb datapath-revb datapath-revb-bad bist-gate-revb bist-gate-revb-bad \
	reset-four-state-revb reset-four-state-revb-bad check-floorplan-revb check-floorplan-revb-bad \
	gds-check-revb gds-check-revb-bad

own-checks-revb:
	$(REVB_CHECK_SETTINGS) OWN_CHECKS_TARGETS="$(strip $(REVB_VARIANTS))" sh scripts/own_checks.sh

# LATENCY
REVB_CORE_FILES = $(addprefix $(REVB_SRC)/,$(CORE_FILES))

datapath-revb:
	mkdir -p build/revb
	$(call datapath_run,$(REVB_CORE_FILES),revb/datapath)
	grep -q '^BENCH PASS$$' build/revb/datapath.log
	! grep -q 'BENCH FAIL' build/revb/datapath.log

datapath-revb-bad:
	rm -rf build/revb/datapath_bad_rtl
	mkdir -p build/revb/datapath_bad_rtl
	cp -r $(REVB_SRC)/rtl build/revb/datapath_bad_rtl/rtl
	patch -s -d build/revb/datapath_bad_rtl -p1 < tests/cases/datapath_bad_sample_load.patch
	$(call datapath_run,$(addprefix build/revb/datapath_bad_rtl/,$(CORE_FILES)),revb/datapath_bad)
	grep -q 'BENCH FAIL' build/revb/datapath_bad.log

# BIST ON THE NETLIST
# The bench and its model come from revision B's patched copy, since they know the new register.
REVB_GATE_SETTINGS = GATE_NETLIST=$(REVB_NETLIST) GATE_BUILD=$(REVB_BUILD)/gate_sims \
	BIST_BENCH="$(REVB_SRC)/rtl/interp_coef_pkg.sv $(REVB_SRC)/tb/dds_model.sv $(REVB_SRC)/tb/shannon_dds_tb.sv"

bist-gate-revb:
	$(MAKE) -s bist-gate $(REVB_GATE_SETTINGS)

bist-gate-revb-bad:
	$(MAKE) -s bist-gate-bad $(REVB_GATE_SETTINGS)

# FOUR-STATE RESET
# The check runs on the netlist that ships. The new register sits in a used spare flop whose name
# tells nothing of its function, so the ECO's list adds it to the flops selected by register name.
reset-four-state-revb reset-four-state-revb-bad: RESET_BUILD = $(REVB_BUILD)/reset_check
reset-four-state-revb reset-four-state-revb-bad: SPARES_USED = $(REVB_SPARES_USED)

REVB_USED_FLOPS = awk -F '\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	$$column["cell"] ~ /^sg13g2_s?df/ { print $$column["spare"] }' $(REVB_SPARES_USED)

reset-four-state-revb:
	$(call revb_require,$(REVB_NETLIST) $(REVB_SPARES_USED))
	$(call reset_check_run,$(REVB_NETLIST),good)
	grep -q '^RESET CHECK PASS$$' $(RESET_BUILD)/good/sim.log
	grep -q '^used spare .* checked as a control flop$$' $(RESET_BUILD)/good/select.log

# The check must fail on revision A's bad case, and on a copy whose used spare flops lost their
# reset, naming each of them.
reset-four-state-revb-bad:
	$(call revb_require,$(REVB_NETLIST) $(REVB_SPARES_USED))
	mkdir -p $(RESET_BUILD)
	sed -f $(RESET_BAD_CASE) $(REVB_NETLIST) > $(RESET_BUILD)/bad_netlist.v
	test "$$(diff $(REVB_NETLIST) $(RESET_BUILD)/bad_netlist.v | grep -c '^>')" -eq 1
	$(call reset_check_run,$(RESET_BUILD)/bad_netlist.v,bad)
	grep -q '^RESET CHECK FAIL$$' $(RESET_BUILD)/bad/sim.log
	grep -q '^unknown u_core.u_bist.phase\[0\] ' $(RESET_BUILD)/bad/sim.log

	$(REVB_USED_FLOPS) > $(RESET_BUILD)/used_flops.txt
	test -s $(RESET_BUILD)/used_flops.txt
	awk -v flops="$$(cat $(RESET_BUILD)/used_flops.txt)" \
		'BEGIN { split(flops, names); for (i in names) damaged[names[i]] = 1 } \
		$$2 in damaged { inside = 1 } \
		inside { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)") } \
		/\);/ { inside = 0 } \
		{ print }' $(REVB_NETLIST) > $(RESET_BUILD)/used_bad_netlist.v
	test "$$(diff $(REVB_NETLIST) $(RESET_BUILD)/used_bad_netlist.v | grep -c '^>')" -eq "$$(wc -l < $(RESET_BUILD)/used_flops.txt)"
	$(call reset_check_run,$(RESET_BUILD)/used_bad_netlist.v,used_bad)
	grep -q '^RESET CHECK FAIL$$' $(RESET_BUILD)/used_bad/sim.log
	for flop in $$(cat $(RESET_BUILD)/used_flops.txt); do \
		grep -q "^unknown $$flop " $(RESET_BUILD)/used_bad/sim.log || { echo "$$flop not reported"; exit 1; }; \
	done

# FLOORPLAN
# A metal-only fix moves no cell, macro or pin, so the floorplan is judged on revision A's placed
# database.
REVB_PLACED = $(FLOW_BUILD)/3_2_detail_place.odb

check-floorplan-revb:
	$(call revb_require,$(REVB_PLACED))
	FLOORPLAN_ODB=$(REVB_PLACED) $(PHYSICAL_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-revb-bad:
	$(call revb_require,$(REVB_PLACED))
	mkdir -p $(REVB_BUILD)/floorplan_check
	FLOORPLAN_ODB=$(REVB_PLACED) FLOORPLAN_BAD=$(REVB_BUILD)/floorplan_check/floorplan_bad.odb \
		$(PHYSICAL_OPENROAD) tests/cases/floorplan_bad.tcl
	! FLOORPLAN_ODB=$(REVB_BUILD)/floorplan_check/floorplan_bad.odb $(PHYSICAL_OPENROAD) scripts/check_floorplan.tcl

# GDS
REVB_GDS_CHECK ?= $(PYTHON_EXE) flow/gds_check.py --def $(REVB_FLOW)/7_final.def $(GDS_LAYERS) --top $(DESIGN_NAME)
REVB_GDS_BUILD = $(REVB_BUILD)/gds_check

gds-check-revb gds-check-revb-bad: private export TMPDIR = $(abspath $(REVB_GDS_BUILD))/tmp/$@

gds-check-revb:
	$(call revb_require,$(REVB_FLOW)/7_final.gds $(REVB_FLOW)/7_final.def)
	rm -rf $$TMPDIR && mkdir -p $$TMPDIR
	$(REVB_GDS_CHECK) --gds $(REVB_FLOW)/7_final.gds
	rm -rf $$TMPDIR

gds-check-revb-bad:
	$(call revb_require,$(REVB_FLOW)/7_final.gds $(REVB_FLOW)/7_final.def)
	rm -rf $$TMPDIR && mkdir -p $$TMPDIR
	for damage in vias sealring; do \
		$(PYTHON_EXE) tests/cases/gds_damaged.py --input $(REVB_FLOW)/7_final.gds --damage $$damage \
			--output $(REVB_GDS_BUILD)/gds_bad_$$damage.gds || exit 1; \
		! $(REVB_GDS_CHECK) --gds $(REVB_GDS_BUILD)/gds_bad_$$damage.gds > $(REVB_GDS_BUILD)/gds_bad_$$damage.log 2>&1 || exit 1; \
	done
	grep -q '^FAIL Via1: 0 in the GDS' $(REVB_GDS_BUILD)/gds_bad_vias.log
	grep -q '^FAIL no seal ring' $(REVB_GDS_BUILD)/gds_bad_sealring.log
	rm -f $(REVB_GDS_BUILD)/gds_bad_*.gds
	rm -rf $$TMPDIR

# HAND-OFF VIEWS
# Revision B's views are written from its final database and sign-off's extraction of it, in
# build/revb/views, by the same recipes as revision A's.
REVB_VIEW_SETTINGS = \
	FINAL_ODB=$(REVB_FLOW)/7_final.odb \
	FINAL_DEF=$(REVB_FLOW)/7_final.def \
	FINAL_GDS=$(REVB_FLOW)/7_final.gds \
	SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.rpt \
	SIGNOFF_OUT=$(REVB_SIGNOFF) \
	VIEWS_DIR=$(REVB_BUILD)/views

.PHONY: views-revb check-views-revb
views-revb:
	$(call revb_require,$(REVB_FLOW)/7_final.odb $(REVB_FLOW)/7_final.gds $(REVB_SIGNOFF)/parasitics/slow_1p08V_125C.spef)
	$(MAKE) views $(REVB_VIEW_SETTINGS)

check-views-revb:
	$(call revb_require,$(REVB_FLOW)/7_final.odb $(REVB_FLOW)/7_final.gds)
	$(MAKE) check-views $(REVB_VIEW_SETTINGS)
