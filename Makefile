.PHONY: all
all: place

# ---------------------------------------------------------------------------
# PHYSICAL FLOW
# Synthesis runs in the stock flow, every later stage is a script of our own
# under flow/. Each stage writes its database to FLOW_BUILD.
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
include flow/stages.mk
export PLATFORM_DIR FLOW_BUILD FLOW_THREADS

PYTHON_EXE ?= /opt/eda/bin/python3

OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

ORFS_RUN = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
	RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD) \
	LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/orfs \
	NUM_CORES=$(FLOW_THREADS)

# A stage reruns when the content of its inputs changes, not their dates, so
# a checkout laid anew over an old build keeps the databases that still hold.
# Each stage depends on a stamp named after a hash of its own inputs.
stamp = $(FLOW_BUILD)/stamps/$(1).$(shell cat $(2) | md5sum | cut -c1-16)

$(FLOW_BUILD)/stamps/%:
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	touch $@

FLOW_COMMON = flow/config.mk flow/stages.mk flow/load.tcl constraints/func.sdc

# Runs flow/$(1).tcl, logs it as $(2).log and shows the log's end when the stage fails.
define stage
rm -f $(FLOW_BUILD)/$(2).odb
$(OPENROAD_RUN) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
test -f $(FLOW_BUILD)/$(2).odb
endef

# A constraint that matches nothing fails the stage that reads the
# constraints first. Unconstrained endpoints and unclocked registers are
# judged by signoff's early run on the placed database, in the sign-off view
# of the constraints, since the flow leaves scan_en free.
CONSTRAINT_FAULTS = STA-036[0-9]|STA-0471

define constraints_clean
! grep -E '$(CONSTRAINT_FAULTS)' $(FLOW_BUILD)/logs/$(1).log || { rm -f $(FLOW_BUILD)/$(1).odb; exit 1; }
endef

.PHONY: synth floorplan scan pdn global-place place check-floorplan check-floorplan-bad
synth: $(FLOW_BUILD)/1_2_yosys.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan: $(FLOW_BUILD)/2_2_scan.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
global-place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_2_detail_place.odb

$(FLOW_BUILD)/1_2_yosys.v: $(call stamp,synth,$(RTL_FILES) flow/config.mk flow/synth.sdc)
	mkdir -p $(FLOW_BUILD)/logs
	rm -f $@
	$(ORFS_RUN) $(CURDIR)/$(FLOW_BUILD)/1_2_yosys.v

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_2_yosys.v $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON))
	$(call stage,floorplan,2_1_floorplan)

# Scan replacement must come before the grid, because it crashes on a database with one.
$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call stamp,scan,flow/scan.tcl $(FLOW_COMMON))
	$(call stage,scan,2_2_scan)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb $(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON))
	$(call stage,pdn,2_3_pdn)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_pdn.odb $(call stamp,global_place,flow/global_place.tcl $(FLOW_COMMON))
	$(call stage,global_place,3_1_global_place)
	$(call constraints_clean,3_1_global_place)

$(FLOW_BUILD)/3_2_detail_place.odb: $(FLOW_BUILD)/3_1_global_place.odb $(call stamp,detail_place,flow/detail_place.tcl $(FLOW_COMMON))
	$(call stage,detail_place,3_2_detail_place)

# Chains are stitched by location on the placed database. CI stops at placement.
.PHONY: scan-chains spares cts
scan-chains: $(FLOW_BUILD)/3_3_scan_chains.odb
spares: $(FLOW_BUILD)/3_4_spares.odb
cts: $(FLOW_BUILD)/4_1_cts.odb

$(FLOW_BUILD)/3_3_scan_chains.odb: $(FLOW_BUILD)/3_2_detail_place.odb $(call stamp,scan_chains,flow/scan_chains.tcl $(FLOW_COMMON))
	$(call stage,scan_chains,3_3_scan_chains)

# Spare groups and the SRAM antenna diodes go in ahead of the tree, which then clocks the spare flops.
$(FLOW_BUILD)/3_4_spares.odb: $(FLOW_BUILD)/3_3_scan_chains.odb $(call stamp,spares,flow/spares.tcl $(FLOW_COMMON))
	$(call stage,spares,3_4_spares)

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_spares.odb $(call stamp,clock_tree,flow/clock_tree.tcl flow/tree.tcl $(FLOW_COMMON))
	$(call stage,clock_tree,4_1_cts)

# ROUTING
.PHONY: global-route route
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_3_route.odb

# Hold in the test modes, which the functional constraints leave out, is repaired in a session of its own.
$(FLOW_BUILD)/4_2_test_hold.odb: $(FLOW_BUILD)/4_1_cts.odb $(call stamp,test_hold,flow/test_hold.tcl constraints/capture.sdc $(FLOW_COMMON))
	$(call stage,test_hold,4_2_test_hold)

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_2_test_hold.odb $(call stamp,global_route,flow/global_route.tcl flow/tree.tcl $(FLOW_COMMON))
	$(call stage,global_route,5_1_global_route)

$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/5_1_global_route.odb $(call stamp,detail_route,flow/detail_route.tcl flow/tree.tcl $(FLOW_COMMON))
	$(call stage,detail_route,5_3_route)

# One corner a session, as sign-off times it: make report-corner STAGE=4_1_cts CORNER=fast
STAGE ?= 5_3_route
CORNER ?= slow
.PHONY: report-corner
report-corner:
	STAGE=$(STAGE) CORNER=$(CORNER) $(OPENROAD_RUN) flow/report_corner.tcl > $(FLOW_BUILD)/logs/report_$(STAGE)_$(CORNER).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/report_$(STAGE)_$(CORNER).log; exit 1; }
	cat $(FLOW_BUILD)/reports/$(STAGE)_$(CORNER).rpt

# The routed layout is extracted in a session of its own, and the ECO repairs on those parasitics.
.PHONY: eco eco-close
eco: $(FLOW_BUILD)/5_4_eco.odb
eco-close: $(FLOW_BUILD)/5_5_close.odb

$(FLOW_BUILD)/%_slow.spef: $(FLOW_BUILD)/%.odb $(call stamp,extract,flow/extract.tcl flow/names.tcl)
	EXTRACT_STAGE=$* $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_BUILD)/logs/$*_extract.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$*_extract.log; exit 1; }
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $(FLOW_BUILD)/$*.spef > $@
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $(FLOW_BUILD)/$*.spef > $(FLOW_BUILD)/$*_fast.spef
	grep -q '^\*C_UNIT 1.12 PF' $@

# Detailed routing depends on the thread count, and the ECO of run R10 ran at 6. The setting is
# private, because a target's variables are otherwise passed on to every stage that it rebuilds.
ECO_THREADS ?= 6
ECO_COMMON = flow/eco_procs.tcl flow/tree.tcl flow/names.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/5_4_eco.odb: private FLOW_THREADS = $(ECO_THREADS)
$(FLOW_BUILD)/5_4_eco.odb: export ECO_INPUT = 5_3_route
$(FLOW_BUILD)/5_4_eco.odb: export ECO_OUTPUT = 5_4_eco
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_route_slow.spef $(call stamp,eco,flow/eco.tcl $(ECO_COMMON))
	$(call stage,eco,5_4_eco)

# The closing stage judges every limit again on the extraction of the ECO's own routing.
$(FLOW_BUILD)/5_5_close.odb: private FLOW_THREADS = $(ECO_THREADS)
$(FLOW_BUILD)/5_5_close.odb: export ECO_INPUT = 5_4_eco
$(FLOW_BUILD)/5_5_close.odb: export ECO_OUTPUT = 5_5_close
$(FLOW_BUILD)/5_5_close.odb: $(FLOW_BUILD)/5_4_eco_slow.spef $(call stamp,eco_close,flow/eco_close.tcl $(ECO_COMMON))
	$(call stage,eco_close,5_5_close)

# Layout picture of the placed design, for the README and the run records.
LEF_VIEWS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: picture
picture: $(FLOW_BUILD)/3_2_detail_place.odb
	echo 'source flow/load.tcl; load_stage 3_2_detail_place; write_def $(FLOW_BUILD)/3_2_detail_place.def' > $(FLOW_BUILD)/write_def.tcl
	$(OPENROAD_RUN) $(FLOW_BUILD)/write_def.tcl > $(FLOW_BUILD)/logs/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/3_2_detail_place.def $(FLOW_BUILD)/placed.png 400 $(LEF_VIEWS)

# Layout picture of the routed database, before metal fill hides the wires.
.PHONY: route-picture
route-picture: $(FLOW_BUILD)/5_5_close.odb
	echo 'source flow/load.tcl; load_stage 5_5_close; write_def $(FLOW_BUILD)/5_5_close.def' > $(FLOW_BUILD)/write_route_def.tcl
	$(OPENROAD_RUN) $(FLOW_BUILD)/write_route_def.tcl > $(FLOW_BUILD)/logs/write_route_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/5_5_close.def $(FLOW_BUILD)/routed.png 500 $(LEF_VIEWS)

check-floorplan: $(FLOW_BUILD)/3_2_detail_place.odb
	FLOORPLAN_ODB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must reject a placed design with an SRAM moved into the east channel and turned.
check-floorplan-bad: $(FLOW_BUILD)/3_2_detail_place.odb
	FLOORPLAN_ODB=$< FLOORPLAN_BAD=$(FLOW_BUILD)/floorplan_bad.odb $(OPENROAD_RUN) tests/cases/floorplan_bad.tcl
	! FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan_bad.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# VERIFICATION
# The bench, coverage and mutants are judged by signoff. The datapath bench
# measures the latency from the FIFO read register to the DAC pad registers.
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/shannon_dds.toml
SIGNOFF_CORES ?= 8
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE_FILES = rtl/interp_coef_pkg.sv $(filter-out rtl/interp_coef_pkg.sv rtl/shannon_dds.sv,$(RTL_FILES))

.PHONY: bench datapath datapath-bad interp-unit interp-unit-bad early coefficients ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# Runs the datapath bench on the sources that $(1) names, in build/$(2).
define datapath_run
rm -rf build/$(2)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	--Mdir build/$(2) --top-module datapath_tb tb/kit_cell_models.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(1) tb/datapath_tb.sv \
	> build/$(2).build.log 2>&1 || { tail -20 build/$(2).build.log; exit 1; }
build/$(2)/Vdatapath_tb > build/$(2).log 2>&1 || true
tail -6 build/$(2).log
endef

datapath:
	$(call datapath_run,$(CORE_FILES),datapath)
	grep -q '^BENCH PASS$$' build/datapath.log
	! grep -q 'BENCH FAIL' build/datapath.log

# The datapath bench must fail on a copy of the RTL whose FIFO read register skips samples.
datapath-bad:
	rm -rf build/datapath_bad_rtl
	mkdir -p build/datapath_bad_rtl
	cp -r rtl build/datapath_bad_rtl/rtl
	patch -s -d build/datapath_bad_rtl -p1 < tests/cases/datapath_bad_sample_load.patch
	$(call datapath_run,$(patsubst rtl/%,build/datapath_bad_rtl/rtl/%,$(CORE_FILES)),datapath_bad)
	grep -q 'BENCH FAIL' build/datapath_bad.log

INTERP_UNIT_FILES = rtl/interp_coef_pkg.sv rtl/fifo_reader.sv rtl/polyphase_interp.sv

# Runs the FIFO reader and interpolator unit bench on the sources that $(1) names, in build/$(2).
define interp_unit_run
rm -rf build/$(2)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--Mdir build/$(2) --top-module interp_unit_tb $(1) tb/interp_unit_tb.sv \
	> build/$(2).build.log 2>&1 || { tail -20 build/$(2).build.log; exit 1; }
build/$(2)/Vinterp_unit_tb > build/$(2).log 2>&1 || true
tail -6 build/$(2).log
endef

interp-unit:
	$(call interp_unit_run,$(INTERP_UNIT_FILES),interp_unit)
	grep -q '^BENCH PASS$$' build/interp_unit.log
	! grep -q 'BENCH FAIL' build/interp_unit.log

# The unit bench must fail on a copy of the RTL in which the start edge leaves the warm-up flag set.
interp-unit-bad:
	rm -rf build/interp_unit_bad_rtl
	mkdir -p build/interp_unit_bad_rtl
	cp -r rtl build/interp_unit_bad_rtl/rtl
	patch -s -d build/interp_unit_bad_rtl -p1 < tests/cases/mutant_fifo_reader_start.patch
	$(call interp_unit_run,$(patsubst rtl/%,build/interp_unit_bad_rtl/rtl/%,$(INTERP_UNIT_FILES)),interp_unit_bad)
	grep -q 'BENCH FAIL' build/interp_unit_bad.log

early: $(FLOW_BUILD)/3_2_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff/early

coefficients:
	/usr/bin/python3 scripts/gen_interp_coef.py --taps $(TAPS) --output rtl/interp_coef_pkg.sv

ci: bench datapath datapath-bad interp-unit interp-unit-bad place check-floorplan check-floorplan-bad early reset-four-state reset-four-state-bad

# Runs a script of one's own in the flow's environment, e.g. make flow-script SCRIPT=query.tcl
.PHONY: flow-script
flow-script:
	$(OPENROAD_RUN) $(SCRIPT)

# SIGN-OFF
# Rebuilds the layout to GDS, runs every check of the signoff command in all modes and corners,
# then the project's own checks. A miss listed in signoff/pending leaves the run open, not failed.
.PHONY: signoff own-checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full $(SIGNOFF_ARGS); status=$$?; \
		sh scripts/own_checks.sh || status=1; exit $$status

own-checks:
	sh scripts/own_checks.sh

$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	echo 'source flow/load.tcl; load_stage 6_final; write_verilog $@' > $(FLOW_BUILD)/write_netlist.tcl
	$(OPENROAD_RUN) $(FLOW_BUILD)/write_netlist.tcl > $(FLOW_BUILD)/logs/write_netlist.log 2>&1

# PAD LIST TABLE
# The table of the integration notes is written from the pad list of the hand-off views.
VIEWS_DIR ?= build/views
PAD_LIST_CSV ?= $(VIEWS_DIR)/$(DESIGN_NAME)_pads.csv
PAD_TABLE_BUILD ?= build/pad_table
.PHONY: pad-table pad-table-bad

pad-table:
	$(PYTHON_EXE) scripts/pad_table.py $(PAD_LIST_CSV) --output doc/pad_list.rst

# The generator must refuse a copy of the pad list whose third line has lost its last field.
pad-table-bad:
	mkdir -p $(PAD_TABLE_BUILD)
	rm -f $(PAD_TABLE_BUILD)/pad_list_bad.rst
	$(PYTHON_EXE) scripts/pad_table.py $(PAD_LIST_CSV) --output $(PAD_TABLE_BUILD)/pad_list.rst
	sed '3s/,[^,]*$$//' $(PAD_LIST_CSV) > $(PAD_TABLE_BUILD)/pad_list_bad.csv
	! $(PYTHON_EXE) scripts/pad_table.py $(PAD_TABLE_BUILD)/pad_list_bad.csv --output $(PAD_TABLE_BUILD)/pad_list_bad.rst
	test ! -e $(PAD_TABLE_BUILD)/pad_list_bad.rst

# Own checks and the GDS stages, each in a fragment of its own.
-include flow/gds.mk scripts/gate_sims.mk scripts/reset_check.mk scripts/physical_checks.mk scripts/ir_em.mk \
	flow/views.mk scripts/power.mk
