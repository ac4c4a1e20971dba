# ---------------------------------------------------------------------------
# FILL, SEAL RING AND GDS
# Metal fill goes into the database, so the DEF and the GDS carry it. The seal
# ring and the Activ and GatPoly fill are added to the GDS alone.
# ---------------------------------------------------------------------------

# Fill starts from the database of the post-route ECO's closing stage.
ROUTED_STAGE ?= 5_5_close
export ROUTED_STAGE

GDS_THREADS ?= 2
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_VIEWS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
GDS_LAYERS = --map $(PLATFORM_DIR)/sg13g2.map --lef $(abspath $(LEF_VIEWS))
GDS_CHECK = $(PYTHON_EXE) flow/gds_check.py --def $(FLOW_BUILD)/6_final.def $(GDS_LAYERS) --top $(DESIGN_NAME)

.PHONY: gds gds-check gds-check-bad gds-density gds-drc
gds: $(FLOW_BUILD)/6_final.gds

# TEMPORARY FOLDERS
# The kit's cell library writes its preprocessed modules into the temporary folder under fixed
# names whenever KLayout loads it, so two builds at once can read each other's half-written
# files. Every step below runs with a temporary folder of its own in the build, made afresh and
# removed when the step passes.
GDS_STEPS = $(addprefix $(FLOW_BUILD)/,fill_rules.json 6_final.odb sealring.gds 6_1_stream.gds 6_final.gds) \
	gds-check gds-check-bad gds-density gds-drc
$(GDS_STEPS): private export TMPDIR = $(abspath $(FLOW_BUILD))/tmp/$(notdir $@)
NEW_TMPDIR = rm -rf $$TMPDIR && mkdir -p $$TMPDIR

$(FLOW_BUILD)/fill_rules.json: $(call stamp,fill_rules,flow/gds_fill_rules.py $(PLATFORM_DIR)/fill.json)
	$(NEW_TMPDIR)
	$(PYTHON_EXE) flow/gds_fill_rules.py $(PLATFORM_DIR)/fill.json $@
	rm -rf $$TMPDIR

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(ROUTED_STAGE).odb $(FLOW_BUILD)/fill_rules.json \
		$(call stamp,fill,flow/fill.tcl flow/names.tcl $(FLOW_COMMON))
	rm -f $(FLOW_BUILD)/6_final.def
	$(NEW_TMPDIR)
	$(call stage,fill,6_final)
	test -f $(FLOW_BUILD)/6_final.def
	rm -rf $$TMPDIR

# The ring is sized from the DEF's die area. The kit's script takes its width along y and its
# height along x.
$(FLOW_BUILD)/sealring.gds: $(FLOW_BUILD)/6_final.odb
	rm -f $@
	$(NEW_TMPDIR)
	set -- $$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		/^DIEAREA/ { print $$3 / units, $$4 / units, ($$7 - $$3) / units, ($$8 - $$4) / units }' \
		$(FLOW_BUILD)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd offset_x=$$1 -rd offset_y=$$2 -rd width=$$4 -rd height=$$3 -rd output=$(abspath $@) \
		> $(FLOW_BUILD)/logs/sealring.log 2>&1
	test -f $@
	rm -rf $$TMPDIR

$(FLOW_BUILD)/6_1_stream.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/sealring.gds $(call stamp,stream,flow/gds_stream.py)
	$(NEW_TMPDIR)
	$(PYTHON_EXE) flow/gds_stream.py --def $(FLOW_BUILD)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
		$(GDS_LAYERS) --gds $(GDS_VIEWS) --seal $(FLOW_BUILD)/sealring.gds --top $(DESIGN_NAME) --output $@ \
		> $(FLOW_BUILD)/logs/6_1_stream.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_1_stream.log; rm -f $@; exit 1; }
	rm -rf $$TMPDIR

# The GDS is written under its final name only after the check has held it to the database.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_1_stream.gds $(call stamp,gds,flow/gds_fill.py flow/gds_check.py)
	rm -f $@
	mkdir -p $(FLOW_BUILD)/reports
	$(NEW_TMPDIR)
	$(PYTHON_EXE) flow/gds_fill.py --input $< --def $(FLOW_BUILD)/6_final.def --lef $(abspath $(LEF_VIEWS)) \
		--top $(DESIGN_NAME) --output $(FLOW_BUILD)/6_2_fill.gds \
		> $(FLOW_BUILD)/logs/6_2_fill.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_2_fill.log; exit 1; }
	$(GDS_CHECK) --gds $(FLOW_BUILD)/6_2_fill.gds > $(FLOW_BUILD)/reports/gds_check.rpt 2>&1 \
		|| { cat $(FLOW_BUILD)/reports/gds_check.rpt; exit 1; }
	mv $(FLOW_BUILD)/6_2_fill.gds $@
	rm -rf $$TMPDIR

gds-check: $(FLOW_BUILD)/6_final.gds
	$(NEW_TMPDIR)
	$(GDS_CHECK) --gds $<
	rm -rf $$TMPDIR

# The check must reject a copy whose via cells lost their cuts, as a DEF read without its
# technology LEF gives, and a copy without the seal ring.
gds-check-bad: $(FLOW_BUILD)/6_final.gds
	$(NEW_TMPDIR)
	for damage in vias sealring; do \
		$(PYTHON_EXE) tests/cases/gds_damaged.py --input $< --damage $$damage \
			--output $(FLOW_BUILD)/gds_bad_$$damage.gds || exit 1; \
		! $(GDS_CHECK) --gds $(FLOW_BUILD)/gds_bad_$$damage.gds > $(FLOW_BUILD)/logs/gds_bad_$$damage.log 2>&1 || exit 1; \
	done
	grep -q '^FAIL Via1: 0 in the GDS' $(FLOW_BUILD)/logs/gds_bad_vias.log
	grep -q '^FAIL no seal ring' $(FLOW_BUILD)/logs/gds_bad_sealring.log
	rm -f $(FLOW_BUILD)/gds_bad_*.gds
	rm -rf $$TMPDIR

# The kit's density deck and main DRC deck. The run script starts one process per core
# unless told otherwise, and its thread count also sets the main deck's threads.
KIT_DRC = $(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --topcell=$(DESIGN_NAME) --mp=1 --density_thr=$(GDS_THREADS)

gds-density: $(FLOW_BUILD)/6_final.gds
	rm -rf $(FLOW_BUILD)/density
	$(NEW_TMPDIR)
	$(KIT_DRC) --path=$< --run_dir=$(FLOW_BUILD)/density --density_only > $(FLOW_BUILD)/logs/gds_density.log 2>&1; \
		status=$$?; \
		grep -h 'Density % =' $(FLOW_BUILD)/density/*_density.log | sed 's/^.* : //' > $(FLOW_BUILD)/reports/gds_density.rpt; \
		cat $(FLOW_BUILD)/reports/gds_density.rpt; \
		grep 'Violated rules' $(FLOW_BUILD)/logs/gds_density.log; \
		test -s $(FLOW_BUILD)/reports/gds_density.rpt && test $$status -eq 0
	rm -rf $$TMPDIR

gds-drc: $(FLOW_BUILD)/6_final.gds
	rm -rf $(FLOW_BUILD)/drc
	$(NEW_TMPDIR)
	$(KIT_DRC) --path=$< --run_dir=$(FLOW_BUILD)/drc --no_density --disable_extra_rules \
		> $(FLOW_BUILD)/logs/gds_drc.log 2>&1; \
		status=$$?; \
		grep -E 'Violated rules|Total DRC Run time' $(FLOW_BUILD)/logs/gds_drc.log; \
		ls $(FLOW_BUILD)/drc/*.lyrdb > /dev/null && test $$status -eq 0
	rm -rf $$TMPDIR
