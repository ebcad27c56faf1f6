# release 1.2: the grade's top is the ECO'd top of release 1.1 with a speed ECO, on the grade's tile views and with
# the grade's constraints, in the released outline and on the released pins
TOP_950 := $(BUILD)/mlse_top_950
TOP_950_SDC := constraints/mlse_top_950.func.sdc constraints/mlse_common.sdc
TOP_950_TILE_LEF := $(TILE_950)/mlse_tile.lef
TOP_950_TILE_LIB := $(TILE_950)/mlse_tile_slow.lib
TOP_950_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(TOP_950) SDC_FILE=constraints/mlse_top_950.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TOP_950_TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TOP_950_TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
TOP_950_SETTINGS := $(TOP_950_ENV) $(DONT_USE_CELLS)
TOP_950_LATENCY := $(TILE_950)/mlse_tile_slow.latency $(TILE_950)/mlse_tile_fast.latency
TOP_950_CLOCKED := FAST_LIB_FILES="$(call corner_libs,FF) $(TILE_950)/mlse_tile_fast.lib" PNR_HOOKS=$(PNR_HOOKS) \
  TOP_PNR_HOOKS=$(TOP_PNR_HOOKS) TILE_CLOCK_LATENCY="$(TOP_950_LATENCY)"
TOP_950_FLOW := flow/common/flow.tcl flow/common/corners.tcl flow/common/speed.tcl flow/mlse_top/config.tcl \
  flow/mlse_top/query.tcl flow/mlse_top_950/config.tcl $(PNR_HOOKS) $(TOP_PNR_HOOKS) $(TOP_950_SDC) \
  $(TILE_950_VIEWS) $(TOP_950_LATENCY)

top_950_stage = $(call layout_stage,top_950,$(TOP_950),$(TOP_950_ENV),$(TOP_950_SETTINGS),$(TOP_950_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call top_950_stage,11_eco,speed,$(FREEZE)/12_final.odb $(FREEZE)/12_final.spef $(GRADE_PNR_HOOKS),$(TOP_950_CLOCKED) GRADE_PNR_HOOKS=$(GRADE_PNR_HOOKS) RELEASED_DB=$(FREEZE)/12_final.odb RELEASED_SPEF=$(FREEZE)/12_final.spef))
$(eval $(call top_950_stage,12_final,final,$(TOP_950)/11_eco.odb flow/mlse_top/final.tcl,$(TOP_950_CLOCKED)))

.PHONY: top-950-gds top-950-views top-950-signoff top-950-checks
top-950-gds: $(TOP_950)/final.gds
$(TOP_950)/final.gds: $(TOP_950)/12_final.odb $(TILE_950)/final.gds flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_950)/klayout.lyt --lef-files $(LEF_FILES) $(TOP_950_TILE_LEF) --reference-dir $(TOP_950)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(TOP_950)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_950)/final.gds -rd tech_file=$(TOP_950)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(TOP_950)/gds.log 2>&1 || { tail -20 $(TOP_950)/gds.log; exit 1; }

# views of the grade's top, one corner a session, each with the grade's tile view of its corner. The abstract must
# equal the released one byte for byte
TOP_950_VIEWS := $(TOP_950)/mlse_top.lef $(foreach view,slow typical fast,$(TOP_950)/mlse_top_$(view).lib)
top-950-views: $(TOP_950_VIEWS)
$(eval $(call content_stamp,$(TOP_950)/views.sum,$(TOP_950)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TOP_950_SDC) $(TILE_950_VIEWS),$(PNR_RUN) $(TOP_950_SETTINGS)))
$(TOP_950_VIEWS) &: $(TOP_950)/views.sum
	$(TOP_950_ENV) VIEW=slow $(PNR_RUN) -log $(TOP_950)/views_slow.log flow/common/views.tcl > /dev/null
	$(TOP_950_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT) $(TILE_950)/mlse_tile_typical.lib" $(PNR_RUN) -log $(TOP_950)/views_typical.log flow/common/views.tcl > /dev/null
	$(TOP_950_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF) $(TILE_950)/mlse_tile_fast.lib" $(PNR_RUN) -log $(TOP_950)/views_fast.log flow/common/views.tcl > /dev/null
	cmp $(TOP_BUILD)/mlse_top.lef $(TOP_950)/mlse_top.lef

top-950-signoff: $(TOP_950)/12_final.odb $(TOP_950)/final.gds $(TILE_950_VIEWS) $(FREEZE_SOURCE)/patched grade-vectors
	$(SIGNOFF) run signoff/mlse_top_950.toml --out $(BUILD)/signoff_top_950

# the project's own checks on the grade: four-state reset, floorplan, slvt share and channels of both levels, scan
# shift through all 340 chains, flat timing of both levels at 1.052 ns and the view check, on the grade's tile. The
# speed ECO leaves the chains as released, so the chains are those of the ECO'd top of release 1.1
GRADE_CHECKS := $(BUILD)/checks_950
top-950-checks: $(TOP_950)/12_final.odb $(TOP_950_VIEWS) $(TILE_950)/12_final.odb $(FREEZE_SOURCE)/patched \
  $(FREEZE)/scan_chains.tsv
	tests/xcheck.sh $(BUILD)/xcheck_950 designs/mlse_top_950.json
	python3 scripts/check_floorplan.py top $(TOP_950)/12_final.def --netlist $(TOP_950)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TOP_950_TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) --config flow/mlse_top/config.tcl
	python3 scripts/slvt_share.py $(TOP_950)/12_final.v
	$(MAKE) -j1 tile-950-checks
	$(MAKE) -j1 -k scan-shift-top flat-timing view-check TOP_BUILD=$(TOP_950) TILE_NETLIST=$(TILE_950)/12_final.v \
	  TILE_SPEF=$(TILE_950)/12_final.spef TILE_VIEW_DIR=$(TILE_950) CHECKS=$(GRADE_CHECKS) \
	  FLAT_SDC=constraints/mlse_top_950.func.sdc TOP_CHAINS=$(FREEZE)/scan_chains.tsv

# hand-off of the 950 MHz grade: both levels' views, whose abstracts must equal those of release 1.0, with the
# constraints of the grade, and each tile's drop at 1.25 times the grade's own workload power
GRADE_HANDOFF := $(BUILD)/handoff_1.2
GRADE_SDC_TILE := func=constraints/mlse_tile_950.func.sdc shift=constraints/mlse_tile.shift.sdc
GRADE_SDC_TOP := func=constraints/mlse_top_950.func.sdc shift=constraints/mlse_top.shift.sdc
.PHONY: grade-handoff
grade-handoff: HANDOFF = $(GRADE_HANDOFF)
grade-handoff: $(TILE_950)/final.gds $(TILE_950_VIEWS) $(TOP_950)/final.gds $(TOP_950_VIEWS)
	rm -f $(HANDOFF)/MANIFEST.txt
	cmp $(TILE)/mlse_tile.lef $(TILE_950)/mlse_tile.lef
	cmp $(TOP_BUILD)/mlse_top.lef $(TOP_950)/mlse_top.lef
	$(call handoff_level,mlse_tile,$(TILE_950),$(TILE_950_ENV),$(BUILD)/signoff_tile_950,$(TILE_950_EPOCH),$(GRADE_SDC_TILE))
	$(call handoff_level,mlse_top,$(TOP_950),$(TOP_950_ENV),$(BUILD)/signoff_top_950,$(TOP_950_EPOCH),$(GRADE_SDC_TOP))
	python3 scripts/ir_tiles.py --tile-sources signoff/mlse_tile.power.toml --tile-lef $(HANDOFF)/mlse_tile/mlse_tile.lef \
	  --top-def $(BUILD)/signoff_top_950/layout/final.def --tile-signoff $(BUILD)/signoff_tile_950 \
	  --top-signoff $(BUILD)/signoff_top_950 --csv $(HANDOFF)/ir_tiles.csv
	python3 scripts/manifest.py $(HANDOFF) $(BUILD)/signoff_tile_950/report.json $(BUILD)/signoff_top_950/report.json \
	  --def mlse_tile=$(TILE_950)/12_final.def --def mlse_top=$(TOP_950)/12_final.def \
	  --stream-date mlse_tile=$(TILE_950_EPOCH) --stream-date mlse_top=$(TOP_950_EPOCH)

# the grade's routed top at 0.4 um a pixel, cut to 64 colours to stay small, for the run record
.PHONY: top-950-image
top-950-image: $(TOP_950)/12_final.odb
	IMAGE_DEF=$(TOP_950)/12_final.def IMAGE_FILE=$(TOP_950)/12_final.png IMAGE_RESOLUTION=0.4 \
	  LEF_FILES="$(LEF_FILES) $(TOP_950_TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/common/image.tcl > $(TOP_950)/image.log 2>&1
	convert $(TOP_950)/12_final.png -resize 50% -colors 64 -define png:exclude-chunks=date,time PNG8:$(TOP_950)/12_final_small.png
