# release 1.3: spare cells in the 850 MHz top, as an ECO on the ECO'd top of release 1.1 with the spare tile's views,
# in the released outline and on the released pins
TOP_SPARE := $(BUILD)/mlse_top_spare
TOP_SPARE_TILE_LEF := $(TILE_SPARE)/mlse_tile.lef
TOP_SPARE_TILE_LIB := $(TILE_SPARE)/mlse_tile_slow.lib
TOP_SPARE_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(TOP_SPARE) SDC_FILE=constraints/mlse_top.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TOP_SPARE_TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TOP_SPARE_TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
TOP_SPARE_SETTINGS := $(TOP_SPARE_ENV) $(DONT_USE_CELLS)
TOP_SPARE_LATENCY := $(TILE_SPARE)/mlse_tile_slow.latency $(TILE_SPARE)/mlse_tile_fast.latency
TOP_SPARE_CLOCKED := FAST_LIB_FILES="$(call corner_libs,FF) $(TILE_SPARE)/mlse_tile_fast.lib" PNR_HOOKS=$(PNR_HOOKS) \
  TOP_PNR_HOOKS=$(TOP_PNR_HOOKS) TILE_CLOCK_LATENCY="$(TOP_SPARE_LATENCY)"
TOP_SPARE_FLOW := $(SPARE_FLOW) flow/mlse_top/config.tcl flow/mlse_top/query.tcl flow/mlse_top_spare/config.tcl \
  $(TOP_PNR_HOOKS) $(TOP_SDC) $(TILE_SPARE_VIEWS) $(TOP_SPARE_LATENCY)

top_spare_stage = $(call layout_stage,top_spare,$(TOP_SPARE),$(TOP_SPARE_ENV),$(TOP_SPARE_SETTINGS),$(TOP_SPARE_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call top_spare_stage,11_spare,spare,$(FREEZE)/12_final.odb $(FREEZE)/12_final.spef $(FREEZE)/12_final.def \
  scripts/compare_wiring.py,$(TOP_SPARE_CLOCKED) \
  RELEASED_DB=$(FREEZE)/12_final.odb RELEASED_SPEF=$(FREEZE)/12_final.spef RELEASED_DEF=$(FREEZE)/12_final.def))
$(eval $(call top_spare_stage,12_final,final,$(TOP_SPARE)/11_spare.odb,$(TOP_SPARE_CLOCKED)))

.PHONY: top-spare-gds top-spare-views top-spare-signoff
top-spare-gds: $(TOP_SPARE)/final.gds
$(TOP_SPARE)/final.gds: $(TOP_SPARE)/12_final.odb $(TILE_SPARE)/final.gds flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_SPARE)/klayout.lyt --lef-files $(LEF_FILES) $(TOP_SPARE_TILE_LEF) --reference-dir $(TOP_SPARE)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(TOP_SPARE)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_SPARE)/final.gds -rd tech_file=$(TOP_SPARE)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(TOP_SPARE)/gds.log 2>&1 || { tail -20 $(TOP_SPARE)/gds.log; exit 1; }

# views of the spare top, one corner a session, each with the spare tile's view of its corner. The abstract must
# equal the released one byte for byte
TOP_SPARE_VIEWS := $(TOP_SPARE)/mlse_top.lef $(foreach view,slow typical fast,$(TOP_SPARE)/mlse_top_$(view).lib)
top-spare-views: $(TOP_SPARE_VIEWS)
$(eval $(call content_stamp,$(TOP_SPARE)/views.sum,$(TOP_SPARE)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TOP_SDC) $(TILE_SPARE_VIEWS),$(PNR_RUN) $(TOP_SPARE_SETTINGS)))
$(TOP_SPARE_VIEWS) &: $(TOP_SPARE)/views.sum
	$(TOP_SPARE_ENV) VIEW=slow $(PNR_RUN) -log $(TOP_SPARE)/views_slow.log flow/common/views.tcl > /dev/null
	$(TOP_SPARE_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT) $(TILE_SPARE)/mlse_tile_typical.lib" $(PNR_RUN) -log $(TOP_SPARE)/views_typical.log flow/common/views.tcl > /dev/null
	$(TOP_SPARE_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF) $(TILE_SPARE)/mlse_tile_fast.lib" $(PNR_RUN) -log $(TOP_SPARE)/views_fast.log flow/common/views.tcl > /dev/null
	cmp $(TOP_BUILD)/mlse_top.lef $(TOP_SPARE)/mlse_top.lef

top-spare-signoff: $(TOP_SPARE)/12_final.odb $(TOP_SPARE)/final.gds $(TILE_SPARE_VIEWS)
	$(SIGNOFF) run signoff/mlse_top_spare.toml --out $(BUILD)/signoff_top_spare

# the spare top's own checks: four-state reset, floorplan, slvt share and the spares of both levels, scan shift through
# all 340 chains, flat timing of both levels, the view check and the clock arrivals. The spares leave the chains as
# those of the ECO'd top of release 1.1
top-spare-checks: $(TOP_SPARE)/12_final.odb $(TOP_SPARE_VIEWS) $(TILE_SPARE)/12_final.odb $(FREEZE_SOURCE)/patched \
  $(FREEZE)/scan_chains.tsv
	tests/xcheck.sh $(BUILD)/xcheck_spare $(FREEZE_JSON)
	python3 scripts/check_floorplan.py top $(TOP_SPARE)/12_final.def --netlist $(TOP_SPARE)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TOP_SPARE_TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) --config flow/mlse_top/config.tcl
	python3 scripts/slvt_share.py $(TOP_SPARE)/12_final.v
	python3 scripts/check_spares.py top $(TOP_SPARE)/12_final.def --lef $(LEF_FILES) $(TOP_SPARE_TILE_LEF) \
	  --config flow/mlse_top_spare/config.tcl
	$(MAKE) -j1 tile-spare-checks
	$(MAKE) -j1 -k scan-shift-top flat-timing view-check TOP_BUILD=$(TOP_SPARE) TILE_NETLIST=$(TILE_SPARE)/12_final.v \
	  TILE_SPEF=$(TILE_SPARE)/12_final.spef TILE_VIEW_DIR=$(TILE_SPARE) CHECKS=$(SPARE_CHECKS) TOP_CHAINS=$(FREEZE)/scan_chains.tsv
	$(MAKE) -j1 tile-spare-arrivals top-spare-arrivals spare-leakage

# clock arrival at every register of the ECO'd top of release 1.1 against the spare top, at SS and FF, one corner a
# session, each with its own tile's view
.PHONY: top-spare-arrivals
top-spare-arrivals: $(TOP_SPARE)/12_final.odb $(FREEZE)/12_final.odb
	@mkdir -p $(SPARE_CHECKS)
	for corner in SS FF; do \
	  libraries="$(call corner_libs,SS)"; view=slow; \
	  [ $$corner = FF ] && libraries="$(call corner_libs,FF)" && view=fast; \
	  for level in $(FREEZE) $(TOP_SPARE); do \
	    tile=$(TILE); [ $$level = $(TOP_SPARE) ] && tile=$(TILE_SPARE); \
	    $(TOP_SPARE_ENV) LIB_FILES="$$libraries $$tile/mlse_tile_$$view.lib" ARRIVAL_DB=$$level/12_final.odb \
	      ARRIVAL_SPEF=$$level/12_final.spef ARRIVAL_FILE=$(SPARE_CHECKS)/arrivals_$$(basename $$level)_$$corner.tsv \
	      $(PNR_RUN) -log $(SPARE_CHECKS)/arrivals_$$(basename $$level)_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  done; \
	  python3 scripts/compare_arrivals.py $(SPARE_CHECKS)/arrivals_mlse_top_freeze_$$corner.tsv \
	    $(SPARE_CHECKS)/arrivals_mlse_top_spare_$$corner.tsv --tolerance $(SPARE_ARRIVAL_TOLERANCE) || exit 1; \
	done

# hand-off of release 1.3: both spare levels with their spare lists for a later metal change. Both abstracts must
# equal release 1.0's, and the spare top's timing views must lie within the view check's tolerances of release 1.1's
SPARE_HANDOFF := $(BUILD)/handoff_1.3
.PHONY: spare-handoff
spare-handoff: HANDOFF = $(SPARE_HANDOFF)
spare-handoff: $(TILE_SPARE)/final.gds $(TILE_SPARE_VIEWS) $(TOP_SPARE)/final.gds $(TOP_SPARE_VIEWS) $(FREEZE_VIEWS)
	rm -f $(HANDOFF)/MANIFEST.txt
	cmp $(TILE)/mlse_tile.lef $(TILE_SPARE)/mlse_tile.lef
	cmp $(TOP_BUILD)/mlse_top.lef $(TOP_SPARE)/mlse_top.lef
	for view in slow typical fast; do \
	  python3 scripts/compare_liberty.py $(FREEZE)/mlse_top_$$view.lib $(TOP_SPARE)/mlse_top_$$view.lib \
	    --tolerance $(VIEW_CHECK_TOLERANCE) --hold-tolerance $(VIEW_CHECK_INPUT_HOLD_TOLERANCE) || exit 1; \
	done
	$(call handoff_level,mlse_tile,$(TILE_SPARE),$(TILE_SPARE_ENV),$(BUILD)/signoff_tile_spare,$(TILE_SPARE_EPOCH))
	$(call handoff_level,mlse_top,$(TOP_SPARE),$(TOP_SPARE_ENV),$(BUILD)/signoff_top_spare,$(TOP_SPARE_EPOCH))
	python3 scripts/spare_list.py $(TILE_SPARE)/12_final.def $(HANDOFF)/mlse_tile/spares.tsv
	python3 scripts/spare_list.py $(TOP_SPARE)/12_final.def $(HANDOFF)/mlse_top/spares.tsv
	python3 scripts/ir_tiles.py --tile-sources signoff/mlse_tile.power.toml --tile-lef $(HANDOFF)/mlse_tile/mlse_tile.lef \
	  --top-def $(BUILD)/signoff_top_spare/layout/final.def --tile-signoff $(BUILD)/signoff_tile_spare \
	  --top-signoff $(BUILD)/signoff_top_spare --csv $(HANDOFF)/ir_tiles.csv
	python3 scripts/manifest.py $(HANDOFF) $(BUILD)/signoff_tile_spare/report.json $(BUILD)/signoff_top_spare/report.json \
	  --def mlse_tile=$(TILE_SPARE)/12_final.def --def mlse_top=$(TOP_SPARE)/12_final.def \
	  --stream-date mlse_tile=$(TILE_SPARE_EPOCH) --stream-date mlse_top=$(TOP_SPARE_EPOCH)

# the spare groups of both routed levels marked on their pictures, for the run record
.PHONY: spare-images
spare-images: $(TILE_SPARE)/12_final.odb $(TOP_SPARE)/12_final.odb
	IMAGE_DEF=$(TILE_SPARE)/12_final.def IMAGE_FILE=$(TILE_SPARE)/12_final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(TILE_SPARE)/image.log 2>&1
	IMAGE_DEF=$(TOP_SPARE)/12_final.def IMAGE_FILE=$(TOP_SPARE)/12_final.png IMAGE_RESOLUTION=0.4 \
	  LEF_FILES="$(LEF_FILES) $(TOP_SPARE_TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/common/image.tcl > $(TOP_SPARE)/image.log 2>&1
	python3 scripts/mark_cells.py $(TILE_SPARE)/reports/11_spare_changes.txt $(TILE_SPARE)/12_final.png \
	  $(TILE_SPARE)/12_final_marked.png --area 0 0 127.008 86.4 --resolution 0.25
	python3 scripts/mark_cells.py $(TOP_SPARE)/reports/11_spare_changes.txt $(TOP_SPARE)/12_final.png \
	  $(TOP_SPARE)/12_final_marked.png --area 0 0 541.384 193.59 --resolution 0.4

# leakage of the spares and ties of both levels at TT, beside the sign-off's power of the whole level
.PHONY: spare-leakage
spare-leakage: $(TILE_SPARE)/12_final.odb $(TOP_SPARE)/12_final.odb
	@mkdir -p $(SPARE_CHECKS)
	$(TILE_SPARE_ENV) LIB_FILES="$(call corner_libs,TT)" LEAKAGE_DB=$(TILE_SPARE)/12_final.odb \
	  $(PNR_RUN) -log $(SPARE_CHECKS)/leakage_tile.log scripts/spare_leakage.tcl > /dev/null
	$(TOP_SPARE_ENV) LIB_FILES="$(call corner_libs,TT) $(TILE_SPARE)/mlse_tile_typical.lib" LEAKAGE_DB=$(TOP_SPARE)/12_final.odb \
	  $(PNR_RUN) -log $(SPARE_CHECKS)/leakage_top.log scripts/spare_leakage.tcl > /dev/null
	@grep -h "leakage of" $(SPARE_CHECKS)/leakage_tile.log $(SPARE_CHECKS)/leakage_top.log
