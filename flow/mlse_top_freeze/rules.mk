# release 1.1: CTRL.FREEZE as an ECO on the released top's routed database. The released rtl, bench and model stay
# as they are, and the patch in eco/ is applied to a copy of them under the ECO's own results folder
FREEZE := $(BUILD)/mlse_top_freeze
FREEZE_SOURCE := $(FREEZE)/source
FREEZE_PATCH := eco/freeze.patch
FREEZE_JSON := designs/mlse_top_freeze.json
FREEZE_COPIED := $(sort $(wildcard rtl/*.sv model/*.py model/*.rst tb/*.sv)) doc/interface.rst

$(eval $(call content_stamp,$(FREEZE)/source.sum,$(FREEZE_PATCH) $(FREEZE_COPIED),patch -p1))
$(FREEZE_SOURCE)/patched: $(FREEZE)/source.sum
	rm -rf $(FREEZE_SOURCE)
	mkdir -p $(FREEZE_SOURCE)
	tar cf - $(FREEZE_COPIED) | tar xf - -C $(FREEZE_SOURCE)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FREEZE_SOURCE) < $(FREEZE_PATCH) > $(FREEZE)/patch.log
	python3 $(FREEZE_SOURCE)/model/generate.py --out $(FREEZE_SOURCE)/tests/cases > $(FREEZE)/generate.log 2>&1 \
	  || { tail -20 $(FREEZE)/generate.log; exit 1; }
	touch $@

FREEZE_RTL := $(call json_list,$(FREEZE_JSON),files)
$(FREEZE_RTL): $(FREEZE_SOURCE)/patched ;

.PHONY: freeze-source freeze-synth freeze-eco freeze-final freeze-gds freeze-views freeze-signoff freeze-checks
freeze-source: $(FREEZE_SOURCE)/patched

# the patched top, synthesized as the released one was, with the released tile's view
FREEZE_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(FREEZE) SDC_FILE=constraints/mlse_top.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
FREEZE_SETTINGS := $(FREEZE_ENV) $(DONT_USE_CELLS)

$(eval $(call content_stamp,$(FREEZE)/1_synth.sum,$(FREEZE_JSON) $(FREEZE_RTL) $(TOP_SDC) $(TILE_LIB) tools/synth.tcl,$(SYNTH_RUN) $(FREEZE_SETTINGS)))
$(FREEZE)/1_synth.v: $(FREEZE)/1_synth.sum
	$(FREEZE_ENV) RTL_FILES="$(FREEZE_RTL)" RTL_INCLUDES="" BLACKBOXES=mlse_tile $(SYNTH_RUN) > $(FREEZE)/1_synth.log 2>&1 \
	  || { tail -20 $(FREEZE)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FREEZE)/1_synth.log
freeze-synth: $(FREEZE)/1_synth.v

# the changed cones between the released and the patched synthesis, as a patch of the routed netlist
FREEZE_CONES := flow/eco/cones.py scripts/netlist.py
$(eval $(call content_stamp,$(FREEZE)/eco_patch.sum,$(TOP_BUILD)/1_synth.v $(FREEZE)/1_synth.v $(TOP_BUILD)/12_final.v $(FREEZE_CONES) $(TILE_LEF),$(LIB_FILES) $(LEF_FILES)))
$(FREEZE)/eco_patch.tcl: $(FREEZE)/eco_patch.sum
	python3 flow/eco/cones.py $(TOP_BUILD)/1_synth.v $(FREEZE)/1_synth.v $(TOP_BUILD)/12_final.v \
	  --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) $(TILE_LEF) --lib $(LIB_FILES) \
	  --out $@ --report $(FREEZE)/eco_patch.txt

# the patch on the released routed database, then fill, extraction and the reports of the released final stage
ECO_PNR_HOOKS := tools/pnr_eco_hooks.tcl
FREEZE_FLOW := flow/common/flow.tcl flow/common/corners.tcl flow/common/scan.tcl flow/mlse_top/config.tcl flow/mlse_top/query.tcl \
  $(PNR_HOOKS) $(TOP_PNR_HOOKS) $(ECO_PNR_HOOKS) $(TILE_FAST_LIB) $(TILE_LEF) $(TILE_LIB) $(TOP_SDC) $(TILE_CLOCK_LATENCY)
FREEZE_CLOCKED := $(TOP_CLOCKED) ECO_PNR_HOOKS=$(ECO_PNR_HOOKS) RELEASED_DB=$(TOP_BUILD)/12_final.odb \
  ECO_PATCH=$(FREEZE)/eco_patch.tcl RELEASED_CHAINS=$(TOP_BUILD)/scan_chains.tsv
freeze_stage = $(call layout_stage,top_freeze,$(FREEZE),$(FREEZE_ENV),$(FREEZE_SETTINGS),$(FREEZE_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call freeze_stage,11_eco,eco,$(TOP_BUILD)/12_final.odb $(TOP_BUILD)/scan_chains.tsv $(FREEZE)/eco_patch.tcl,$(FREEZE_CLOCKED)))
$(eval $(call freeze_stage,12_final,final,$(FREEZE)/11_eco.odb flow/mlse_top/final.tcl,$(TOP_CLOCKED)))
freeze-eco: $(FREEZE)/11_eco.odb
freeze-final: $(FREEZE)/12_final.odb

# the ECO'd top with the kit's cell layouts and the released tile's GDS
freeze-gds: $(FREEZE)/final.gds
$(FREEZE)/final.gds: $(FREEZE)/12_final.odb $(TILE_GDS) flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FREEZE)/klayout.lyt --lef-files $(LEF_FILES) $(TILE_LEF) --reference-dir $(FREEZE)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(FREEZE)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_GDS) -rd tech_file=$(FREEZE)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(FREEZE)/gds.log 2>&1 || { tail -20 $(FREEZE)/gds.log; exit 1; }

# views of the ECO'd top, one corner a session, each with the released tile's view of its corner
FREEZE_VIEWS := $(FREEZE)/mlse_top.lef $(foreach view,slow typical fast,$(FREEZE)/mlse_top_$(view).lib)
freeze-views: $(FREEZE_VIEWS)
$(eval $(call content_stamp,$(FREEZE)/views.sum,$(FREEZE)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TOP_SDC) $(TILE_VIEWS),$(PNR_RUN) $(FREEZE_SETTINGS)))
$(FREEZE_VIEWS) &: $(FREEZE)/views.sum
	$(FREEZE_ENV) VIEW=slow $(PNR_RUN) -log $(FREEZE)/views_slow.log flow/common/views.tcl > /dev/null
	$(FREEZE_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT) $(TILE)/mlse_tile_typical.lib" $(PNR_RUN) -log $(FREEZE)/views_typical.log flow/common/views.tcl > /dev/null
	$(FREEZE_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF) $(TILE_FAST_LIB)" $(PNR_RUN) -log $(FREEZE)/views_fast.log flow/common/views.tcl > /dev/null

freeze-signoff: $(FREEZE)/12_final.odb $(FREEZE)/final.gds $(TILE_VIEWS) $(FREEZE_SOURCE)/patched
	$(SIGNOFF) run signoff/mlse_top_freeze.toml --out $(BUILD)/signoff_top_freeze

# the project's own checks on the ECO'd top: four-state reset of the patched rtl, floorplan and slvt, scan shift
# through all 340 chains, flat timing with the released tiles and the view check
freeze-checks: $(FREEZE)/12_final.odb $(FREEZE_VIEWS) $(FREEZE_SOURCE)/patched
	tests/xcheck.sh $(BUILD)/xcheck_freeze $(FREEZE_JSON)
	python3 scripts/check_floorplan.py top $(FREEZE)/12_final.def --netlist $(FREEZE)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) --config flow/mlse_top/config.tcl
	python3 scripts/slvt_share.py $(FREEZE)/12_final.v
	$(MAKE) scan-shift-top flat-timing view-check TOP_BUILD=$(FREEZE) CHECKS=$(BUILD)/checks_freeze
	$(MAKE) freeze-arrivals

# clock arrival at every register of the released top against the ECO'd top, at SS and FF, one corner a session.
# The patch adds sinks to three leaves and routes wires beside the tree, so arrivals may move by a few ps
FREEZE_ARRIVAL_TOLERANCE := 5
.PHONY: freeze-arrivals
freeze-arrivals: $(FREEZE)/12_final.odb $(TOP_BUILD)/12_final.odb
	@mkdir -p $(BUILD)/checks_freeze
	for corner in SS FF; do \
	  libraries="$(call corner_libs,SS) $(TILE_LIB)"; \
	  [ $$corner = FF ] && libraries="$(call corner_libs,FF) $(TILE_FAST_LIB)"; \
	  for level in $(TOP_BUILD) $(FREEZE); do \
	    $(FREEZE_ENV) LIB_FILES="$$libraries" ARRIVAL_DB=$$level/12_final.odb ARRIVAL_SPEF=$$level/12_final.spef \
	      ARRIVAL_FILE=$(BUILD)/checks_freeze/arrivals_$$(basename $$level)_$$corner.tsv \
	      $(PNR_RUN) -log $(BUILD)/checks_freeze/arrivals_$$(basename $$level)_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  done; \
	  python3 scripts/compare_arrivals.py $(BUILD)/checks_freeze/arrivals_mlse_top_$$corner.tsv \
	    $(BUILD)/checks_freeze/arrivals_mlse_top_freeze_$$corner.tsv --tolerance $(FREEZE_ARRIVAL_TOLERANCE) || exit 1; \
	done

# hand-off of release 1.1: the released tile's views beside those of the ECO'd top. The top's abstract must equal the
# released one, and its timing views must lie within the view check's tolerances of the released ones
FREEZE_HANDOFF := $(BUILD)/handoff_1.1
.PHONY: freeze-handoff
freeze-handoff: HANDOFF = $(FREEZE_HANDOFF)
freeze-handoff: $(TILE)/final.gds $(TILE_VIEWS) $(FREEZE)/final.gds $(FREEZE_VIEWS) $(TOP_VIEWS)
	rm -f $(HANDOFF)/MANIFEST.txt
	cmp $(TOP_BUILD)/mlse_top.lef $(FREEZE)/mlse_top.lef
	for view in slow typical fast; do \
	  python3 scripts/compare_liberty.py $(TOP_BUILD)/mlse_top_$$view.lib $(FREEZE)/mlse_top_$$view.lib \
	    --tolerance $(VIEW_CHECK_TOLERANCE) --hold-tolerance $(VIEW_CHECK_INPUT_HOLD_TOLERANCE) || exit 1; \
	done
	$(call handoff_level,mlse_tile,$(TILE),$(TILE_ENV),$(BUILD)/signoff_tile,$(TILE_EPOCH))
	$(call handoff_level,mlse_top,$(FREEZE),$(FREEZE_ENV),$(BUILD)/signoff_top_freeze,$(FREEZE_EPOCH))
	python3 scripts/ir_tiles.py --tile-sources signoff/mlse_tile.power.toml --tile-lef $(HANDOFF)/mlse_tile/mlse_tile.lef \
	  --top-def $(BUILD)/signoff_top_freeze/layout/final.def --tile-signoff $(BUILD)/signoff_tile \
	  --top-signoff $(BUILD)/signoff_top_freeze --csv $(HANDOFF)/ir_tiles.csv
	python3 scripts/manifest.py $(HANDOFF) $(BUILD)/signoff_tile/report.json $(BUILD)/signoff_top_freeze/report.json \
	  --def mlse_tile=$(TILE)/12_final.def --def mlse_top=$(FREEZE)/12_final.def \
	  --stream-date mlse_tile=$(TILE_EPOCH) --stream-date mlse_top=$(FREEZE_EPOCH)

# the spine around the patch at 0.1 um a pixel, with the added cells marked
FREEZE_IMAGE_AREA := 135 80 320 115
.PHONY: freeze-image
freeze-image: $(FREEZE)/12_final.odb
	IMAGE_DEF=$(FREEZE)/12_final.def IMAGE_FILE=$(FREEZE)/eco_area.png IMAGE_RESOLUTION=0.1 IMAGE_AREA="$(FREEZE_IMAGE_AREA)" \
	  LEF_FILES="$(LEF_FILES) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/mlse_top_freeze/image.tcl > $(FREEZE)/image.log 2>&1
	python3 scripts/mark_cells.py $(FREEZE)/reports/11_eco_changes.txt $(FREEZE)/eco_area.png $(FREEZE)/eco_area_marked.png \
	  --area $(FREEZE_IMAGE_AREA) --resolution 0.1
