# ---------------------------------------------------------------------------
# REVISION B
# A metal-only change on revision A's final database. The RTL and bench change
# are patches applied to a copy of rtl/ and tb/, so revision A builds exactly as
# before. The ECO stages start from revision A's 6_final.odb and write
# build/revb/flow/7_*.
# ---------------------------------------------------------------------------

REVB_BUILD ?= build/revb
REVB_SRC = $(REVB_BUILD)/src
REVB_FLOW = $(REVB_BUILD)/flow
REVB_PATCHES = eco/revision_b_rtl.patch eco/revision_b_bench.patch
REVB_CONFIG = signoff/shannon_dds_revb.toml
REVB_RTL = $(addprefix $(REVB_SRC)/,$(RTL_FILES))

# The router's result depends on its thread count, so it is pinned.
REVB_THREADS ?= 4
REVB_WINDOW_UM = 60
REVB_ITERATIONS = 30

# Python inside OpenROAD, with the flow's libraries in the environment.
OPENROAD_PYTHON = openroad -python -no_splash -exit

export REVB_FLOW

.PHONY: revb-sources revb-synth revb-patch revb-route revb-gds revb-netlist signoff-revb bench-revb

# SOURCES
revb-sources: $(REVB_SRC)/applied

$(REVB_SRC)/applied: $(call stamp,revb_sources,$(RTL_FILES) $(wildcard tb/*.sv) $(REVB_PATCHES))
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -s -d $(REVB_SRC) -p1 < $$patch || exit 1; done
	touch $@

bench-revb: revb-sources
	signoff run $(REVB_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/revb_bench

# SYNTHESIS
# Revision B's own netlist, which equiv holds the patched layout to.
revb-synth: $(REVB_FLOW)/1_2_yosys.v

$(REVB_FLOW)/1_2_yosys.v: $(REVB_SRC)/applied $(call stamp,revb_synth,$(RTL_FILES) $(REVB_PATCHES) flow/config.mk flow/synth.sdc)
	$(MAKE) FLOW_BUILD=$(REVB_FLOW) RTL_FILES="$(REVB_RTL)" $(REVB_FLOW)/1_2_yosys.v.orfs

$(REVB_FLOW)/1_2_yosys.v.orfs:
	mkdir -p $(FLOW_BUILD)/logs
	rm -f $(FLOW_BUILD)/1_2_yosys.v
	$(ORFS_RUN) $(CURDIR)/$(FLOW_BUILD)/1_2_yosys.v

# PATCH
# Spare outputs that other nets' Metal2 covers are found first, then the netlist is edited.
revb-patch: $(REVB_FLOW)/7_1_patch.odb

$(REVB_FLOW)/7_1_patch.odb: $(FLOW_BUILD)/6_final.odb $(call stamp,revb_patch,eco/patch.tcl eco/spare_access.py eco/spares_avoided.tsv flow/load.tcl)
	mkdir -p $(REVB_FLOW)/logs $(REVB_FLOW)/reports
	rm -f $@
	ECO_START=$(FLOW_BUILD)/6_final.odb $(OPENROAD_PYTHON) eco/spare_access.py \
		> $(REVB_FLOW)/logs/7_0_spare_access.log 2>&1 || { tail -20 $(REVB_FLOW)/logs/7_0_spare_access.log; exit 1; }
	ECO_START=$(FLOW_BUILD)/6_final.odb $(OPENROAD_RUN) eco/patch.tcl \
		> $(REVB_FLOW)/logs/7_1_patch.log 2>&1 || { tail -20 $(REVB_FLOW)/logs/7_1_patch.log; exit 1; }
	grep -v '^\[INFO ODB' $(REVB_FLOW)/logs/7_1_patch.log
	test -f $@

# ROUTING
# Cut the branches to lost pins, route the new branches in a scratch copy with every other net held
# as fixed metal, splice them into the DEF and read it back as revision B's database.
revb-route: $(REVB_FLOW)/7_final.odb

$(REVB_FLOW)/7_final.odb: $(REVB_FLOW)/7_1_patch.odb $(FLOW_BUILD)/fill_rules.json \
		$(call stamp,revb_route,eco/prune.py eco/route.py eco/splice.py eco/defnets.py eco/finish.tcl flow/load.tcl)
	rm -f $@ $(REVB_FLOW)/7_2_scratch.def $(REVB_FLOW)/7_2_route.def
	$(OPENROAD_PYTHON) eco/prune.py > $(REVB_FLOW)/logs/7_2_prune.log 2>&1 \
		|| { tail -20 $(REVB_FLOW)/logs/7_2_prune.log; exit 1; }
	grep -v '^\[INFO ODB' $(REVB_FLOW)/logs/7_2_prune.log
	ECO_THREADS=$(REVB_THREADS) ECO_WINDOW_UM=$(REVB_WINDOW_UM) ECO_ITERATIONS=$(REVB_ITERATIONS) \
		$(OPENROAD_PYTHON) eco/route.py > $(REVB_FLOW)/logs/7_2_route.log 2>&1 \
		|| { tail -20 $(REVB_FLOW)/logs/7_2_route.log; exit 1; }
	grep -E '^tap |^held|DRT-0199' $(REVB_FLOW)/logs/7_2_route.log | tail -5
	FILL_RULES=$(FLOW_BUILD)/fill_rules.json $(PYTHON_EXE) eco/splice.py > $(REVB_FLOW)/logs/7_2_splice.log 2>&1 \
		|| { tail -20 $(REVB_FLOW)/logs/7_2_splice.log; exit 1; }
	cat $(REVB_FLOW)/logs/7_2_splice.log
	$(OPENROAD_RUN) eco/finish.tcl > $(REVB_FLOW)/logs/7_3_finish.log 2>&1 \
		|| { tail -20 $(REVB_FLOW)/logs/7_3_finish.log; exit 1; }
	grep -E 'ANT-|antenna' $(REVB_FLOW)/logs/7_3_finish.log || true
	test -f $@

# GDS
# Streamed with revision A's seal ring, then given the same Activ and GatPoly fill, which follows
# the cells and so comes out as revision A's.
REVB_GDS_CHECK = $(PYTHON_EXE) flow/gds_check.py --def $(REVB_FLOW)/7_final.def $(GDS_LAYERS) --top $(DESIGN_NAME)

revb-gds: $(REVB_FLOW)/7_final.gds

$(REVB_FLOW)/7_final.gds: private export TMPDIR = $(abspath $(REVB_FLOW))/tmp/gds
$(REVB_FLOW)/7_final.gds: $(REVB_FLOW)/7_final.odb $(FLOW_BUILD)/sealring.gds \
		$(call stamp,revb_gds,flow/gds_stream.py flow/gds_fill.py flow/gds_check.py)
	rm -f $@
	rm -rf $$TMPDIR && mkdir -p $$TMPDIR
	$(PYTHON_EXE) flow/gds_stream.py --def $(REVB_FLOW)/7_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
		$(GDS_LAYERS) --gds $(GDS_VIEWS) --seal $(FLOW_BUILD)/sealring.gds --top $(DESIGN_NAME) \
		--output $(REVB_FLOW)/7_4_stream.gds > $(REVB_FLOW)/logs/7_4_stream.log 2>&1 \
		|| { tail -20 $(REVB_FLOW)/logs/7_4_stream.log; exit 1; }
	$(PYTHON_EXE) flow/gds_fill.py --input $(REVB_FLOW)/7_4_stream.gds --def $(REVB_FLOW)/7_final.def \
		--lef $(abspath $(LEF_VIEWS)) --top $(DESIGN_NAME) --output $(REVB_FLOW)/7_5_fill.gds \
		> $(REVB_FLOW)/logs/7_5_fill.log 2>&1 || { tail -20 $(REVB_FLOW)/logs/7_5_fill.log; exit 1; }
	$(REVB_GDS_CHECK) --gds $(REVB_FLOW)/7_5_fill.gds > $(REVB_FLOW)/reports/gds_check.rpt 2>&1 \
		|| { cat $(REVB_FLOW)/reports/gds_check.rpt; exit 1; }
	mv $(REVB_FLOW)/7_5_fill.gds $@
	rm -rf $$TMPDIR

# SIGN-OFF
# Revision A's databases are built on the way. Its GDS must match release 1.0's layer digests
# before it serves as the baseline of the mask comparison.
signoff-revb: $(REVB_FLOW)/7_final.gds $(REVB_FLOW)/1_2_yosys.v revb-sources
	signoff run $(REVB_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/revb $(SIGNOFF_ARGS); status=$$?; \
		$(MAKE) own-checks-revb || status=1; exit $$status

# MASKS
# Revision A's GDS serves as the baseline only where every layer matches release 1.0's digests.
# The layers that differ between the two revisions are revision B's masks, and only the lower
# metals, their vias and their fill may be among them.
REVB_MASK_LAYERS = Metal1,Metal1.filler,Via1,Metal2,Metal2.filler,Via2,Metal3,Metal3.filler

.PHONY: revb-masks
revb-masks: $(FLOW_BUILD)/6_final.gds $(REVB_FLOW)/7_final.gds
	mkdir -p $(REVB_FLOW)/reports
	$(PYTHON_EXE) scripts/gds_layers.py compare $(GDS_BASELINE) $(FLOW_BUILD)/6_final.gds --top $(DESIGN_NAME) \
		--jobs $(GDS_THREADS) --expect-only '' > $(REVB_FLOW)/reports/revision_a_layers.txt
	$(PYTHON_EXE) scripts/gds_layers.py compare $(FLOW_BUILD)/6_final.gds $(REVB_FLOW)/7_final.gds \
		--top $(DESIGN_NAME) --jobs $(GDS_THREADS) --expect-only $(REVB_MASK_LAYERS) \
		> $(REVB_FLOW)/reports/masks.txt; status=$$?; grep -v ' same' $(REVB_FLOW)/reports/masks.txt; exit $$status

# PATHS THROUGH THE NEW NETS
# Setup and hold of every path through a net that the change added, on sign-off's extraction of
# revision B, one corner a session.
.PHONY: revb-paths
revb-paths:
	for corner in slow fast; do \
		CORNER=$$corner MODE=func REVB_SIGNOFF=build/signoff/revb $(OPENROAD_RUN) eco/paths.tcl \
			> $(REVB_FLOW)/logs/paths_func_$$corner.log 2>&1 || { tail -20 $(REVB_FLOW)/logs/paths_func_$$corner.log; exit 1; }; \
		cat $(REVB_FLOW)/reports/paths_func_$$corner.rpt; \
	done
