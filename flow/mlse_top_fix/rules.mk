# release 1.4: the tail estimator's window rule and plain first stages of the synchronisers, as one ECO on the spare
# top of release 1.3 with the spare tile's views, in the released outline and on the released pins. The released rtl,
# bench and model stay as they are, and the patches of releases 1.1 and 1.4 are applied in turn to a copy of them
FIX := $(BUILD)/mlse_top_fix
FIX_SOURCE := $(FIX)/source
FIX_PATCHES := $(FREEZE_PATCH) eco/window.patch
FIX_JSON := designs/mlse_top_fix.json

$(eval $(call content_stamp,$(FIX)/source.sum,$(FIX_PATCHES) $(FREEZE_COPIED),patch -p1))
$(FIX_SOURCE)/patched: $(FIX)/source.sum
	rm -rf $(FIX_SOURCE)
	mkdir -p $(FIX_SOURCE)
	tar cf - $(FREEZE_COPIED) | tar xf - -C $(FIX_SOURCE)
	: > $(FIX)/patch.log
	for patch in $(FIX_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(FIX_SOURCE) < $$patch >> $(FIX)/patch.log || exit 1; \
	done
	python3 $(FIX_SOURCE)/model/generate.py --out $(FIX_SOURCE)/tests/cases > $(FIX)/generate.log 2>&1 \
	  || { tail -20 $(FIX)/generate.log; exit 1; }
	touch $@

FIX_RTL := $(call json_list,$(FIX_JSON),files)
$(FIX_RTL): $(FIX_SOURCE)/patched ;

.PHONY: fix-source fix-synth fix-eco fix-final fix-gds fix-views fix-signoff fix-checks
fix-source: $(FIX_SOURCE)/patched

# the patched top, synthesized as release 1.1's was, so that the two netlists differ only in the changed cones
FIX_SYNTH_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(FIX) SDC_FILE=constraints/mlse_top.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
$(eval $(call content_stamp,$(FIX)/1_synth.sum,$(FIX_JSON) $(FIX_RTL) $(TOP_SDC) $(TILE_LIB) tools/synth.tcl,$(SYNTH_RUN) $(FIX_SYNTH_ENV) $(DONT_USE_CELLS)))
$(FIX)/1_synth.v: $(FIX)/1_synth.sum
	$(FIX_SYNTH_ENV) RTL_FILES="$(FIX_RTL)" RTL_INCLUDES="" BLACKBOXES=mlse_tile $(SYNTH_RUN) > $(FIX)/1_synth.log 2>&1 \
	  || { tail -20 $(FIX)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FIX)/1_synth.log
fix-synth: $(FIX)/1_synth.v

# the window rule as a patch of the spare top's routed netlist, in the form of the cones that release 1.1's ECO stage
# applies. Copying the changed cones of the patched synthesis would copy every register that the window end enables
$(eval $(call content_stamp,$(FIX)/eco_patch.sum,$(TOP_SPARE)/12_final.v flow/mlse_top_fix/window_patch.py $(FREEZE_CONES),))
$(FIX)/eco_patch.tcl: $(FIX)/eco_patch.sum
	python3 flow/mlse_top_fix/window_patch.py $(TOP_SPARE)/12_final.v --out $@ --report $(FIX)/eco_patch.txt

# the patch on the spare top's routed database by release 1.1's ECO stage, with the spare tile's views
ECO_PNR_HOOKS ?= tools/pnr_eco_hooks.tcl
FIX_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(FIX) SDC_FILE=constraints/mlse_top.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TOP_SPARE_TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TOP_SPARE_TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
FIX_SETTINGS := $(FIX_ENV) $(DONT_USE_CELLS)
FIX_CLOCKED := $(TOP_SPARE_CLOCKED) ECO_PNR_HOOKS=$(ECO_PNR_HOOKS)
FIX_FLOW := $(TOP_SPARE_FLOW) flow/common/scan.tcl flow/mlse_top_fix/config.tcl $(ECO_PNR_HOOKS)
FIX_ECO_SETTINGS := $(FIX_CLOCKED) RELEASED_DB=$(TOP_SPARE)/12_final.odb ECO_PATCH=$(FIX)/eco_patch.tcl \
  RELEASED_CHAINS=$(FREEZE)/scan_chains.tsv
$(eval $(call content_stamp,$(FIX)/11_eco.sum,flow/mlse_top_freeze/eco.tcl $(TOP_SPARE)/12_final.odb $(FREEZE)/scan_chains.tsv \
  $(FIX)/eco_patch.tcl $(FIX_FLOW),$(strip $(PNR_RUN) $(FIX_SETTINGS) $(FIX_ECO_SETTINGS))))
$(FIX)/11_eco.odb: $(FIX)/11_eco.sum
	$(FIX_ENV) $(FIX_ECO_SETTINGS) $(PNR_RUN) -log $(FIX)/11_eco.log flow/mlse_top_freeze/eco.tcl > /dev/null
fix-eco: $(FIX)/11_eco.odb

# the first stages of the synchronisers out of the chains and back to plain flip-flops, then fill with decap, the
# final extraction and the checks of the spare top's final stage
fix_stage = $(call layout_stage,top_fix,$(FIX),$(FIX_ENV),$(FIX_SETTINGS),$(FIX_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call fix_stage,11_sync,synchronisers,$(FIX)/11_eco.odb,$(FIX_CLOCKED)))
$(eval $(call fix_stage,12_final,final,$(FIX)/11_sync.odb,$(FIX_CLOCKED)))
fix-final: $(FIX)/12_final.odb

.PHONY: fix-gds fix-views fix-signoff fix-checks fix-arrivals fix-handoff
fix-gds: $(FIX)/final.gds
$(FIX)/final.gds: $(FIX)/12_final.odb $(TILE_SPARE)/final.gds flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FIX)/klayout.lyt --lef-files $(LEF_FILES) $(TOP_SPARE_TILE_LEF) --reference-dir $(FIX)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(FIX)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_SPARE)/final.gds -rd tech_file=$(FIX)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(FIX)/gds.log 2>&1 || { tail -20 $(FIX)/gds.log; exit 1; }

# views of the mended top, one corner a session, each with the spare tile's view of its corner. The abstract must
# equal the released one byte for byte
FIX_VIEWS := $(FIX)/mlse_top.lef $(foreach view,slow typical fast,$(FIX)/mlse_top_$(view).lib)
fix-views: $(FIX_VIEWS)
$(eval $(call content_stamp,$(FIX)/views.sum,$(FIX)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TOP_SDC) $(TILE_SPARE_VIEWS),$(PNR_RUN) $(FIX_SETTINGS)))
$(FIX_VIEWS) &: $(FIX)/views.sum
	$(FIX_ENV) VIEW=slow $(PNR_RUN) -log $(FIX)/views_slow.log flow/common/views.tcl > /dev/null
	$(FIX_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT) $(TILE_SPARE)/mlse_tile_typical.lib" $(PNR_RUN) -log $(FIX)/views_typical.log flow/common/views.tcl > /dev/null
	$(FIX_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF) $(TILE_SPARE)/mlse_tile_fast.lib" $(PNR_RUN) -log $(FIX)/views_fast.log flow/common/views.tcl > /dev/null
	cmp $(TOP_BUILD)/mlse_top.lef $(FIX)/mlse_top.lef

fix-signoff: $(FIX)/12_final.odb $(FIX)/final.gds $(FIX)/1_synth.v $(TILE_SPARE_VIEWS) $(FIX_SOURCE)/patched
	$(SIGNOFF) run signoff/mlse_top_fix.toml --out $(BUILD)/signoff_top_fix

# the mended top's own checks: four-state reset of its rtl, floorplan and chains with the synchronisers' rule, slvt
# share, the spares, scan shift through all 340 chains, flat timing with the spare tiles, the view check and the
# clock arrivals against the spare top
FIX_CHECKS := $(BUILD)/checks_fix
fix-checks: $(FIX)/12_final.odb $(FIX_VIEWS) $(TILE_SPARE)/12_final.odb $(FIX_SOURCE)/patched
	tests/xcheck.sh $(BUILD)/xcheck_fix $(FIX_JSON)
	python3 scripts/check_floorplan.py top $(FIX)/12_final.def --netlist $(FIX)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TOP_SPARE_TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) \
	  --config flow/mlse_top/config.tcl flow/mlse_top_fix/config.tcl
	python3 scripts/slvt_share.py $(FIX)/12_final.v
	python3 scripts/check_spares.py top $(FIX)/12_final.def --lef $(LEF_FILES) $(TOP_SPARE_TILE_LEF) \
	  --config flow/mlse_top_spare/config.tcl
	$(MAKE) -j1 -k scan-shift-top flat-timing view-check TOP_BUILD=$(FIX) TILE_NETLIST=$(TILE_SPARE)/12_final.v \
	  TILE_SPEF=$(TILE_SPARE)/12_final.spef TILE_VIEW_DIR=$(TILE_SPARE) CHECKS=$(FIX_CHECKS) \
	  TOP_CHAINS=$(FIX)/scan_chains_final.tsv
	$(MAKE) -j1 fix-arrivals

# clock arrival at every register of the spare top against the mended top, at SS and FF, one corner a session
FIX_ARRIVAL_TOLERANCE := 5
fix-arrivals: $(FIX)/12_final.odb $(TOP_SPARE)/12_final.odb
	@mkdir -p $(FIX_CHECKS)
	for corner in SS FF; do \
	  libraries="$(call corner_libs,SS) $(TILE_SPARE)/mlse_tile_slow.lib"; \
	  [ $$corner = FF ] && libraries="$(call corner_libs,FF) $(TILE_SPARE)/mlse_tile_fast.lib"; \
	  for level in $(TOP_SPARE) $(FIX); do \
	    $(FIX_ENV) LIB_FILES="$$libraries" ARRIVAL_DB=$$level/12_final.odb ARRIVAL_SPEF=$$level/12_final.spef \
	      ARRIVAL_FILE=$(FIX_CHECKS)/arrivals_$$(basename $$level)_$$corner.tsv \
	      $(PNR_RUN) -log $(FIX_CHECKS)/arrivals_$$(basename $$level)_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  done; \
	  python3 scripts/compare_arrivals.py $(FIX_CHECKS)/arrivals_mlse_top_spare_$$corner.tsv \
	    $(FIX_CHECKS)/arrivals_mlse_top_fix_$$corner.tsv --tolerance $(FIX_ARRIVAL_TOLERANCE) || exit 1; \
	done

# hand-off of release 1.4: the spare tile's views beside those of the mended top, with both spare lists. Both
# abstracts must equal release 1.0's, and the top's timing views must lie within the view check's tolerances of
# release 1.3's at every port. The window patch leads the top's worst internal path at TT and FF, so each clock's
# minimum period is judged against the clock period of 1,176 ps rather than against release 1.3's
FIX_HANDOFF := $(BUILD)/handoff_1.4
FIX_VIEW_PERIOD := 1176
fix-handoff: HANDOFF = $(FIX_HANDOFF)
fix-handoff: $(TILE_SPARE)/final.gds $(TILE_SPARE_VIEWS) $(FIX)/final.gds $(FIX_VIEWS) $(TOP_SPARE_VIEWS)
	rm -f $(HANDOFF)/MANIFEST.txt
	cmp $(TILE)/mlse_tile.lef $(TILE_SPARE)/mlse_tile.lef
	cmp $(TOP_BUILD)/mlse_top.lef $(FIX)/mlse_top.lef
	for view in slow typical fast; do \
	  python3 scripts/compare_liberty.py $(TOP_SPARE)/mlse_top_$$view.lib $(FIX)/mlse_top_$$view.lib \
	    --tolerance $(VIEW_CHECK_TOLERANCE) --hold-tolerance $(VIEW_CHECK_INPUT_HOLD_TOLERANCE) --period $(FIX_VIEW_PERIOD) || exit 1; \
	done
	$(call handoff_level,mlse_tile,$(TILE_SPARE),$(TILE_SPARE_ENV),$(BUILD)/signoff_tile_spare,$(TILE_SPARE_EPOCH))
	$(call handoff_level,mlse_top,$(FIX),$(FIX_ENV),$(BUILD)/signoff_top_fix,$(FIX_EPOCH))
	python3 scripts/spare_list.py $(TILE_SPARE)/12_final.def $(HANDOFF)/mlse_tile/spares.tsv
	python3 scripts/spare_list.py $(FIX)/12_final.def $(HANDOFF)/mlse_top/spares.tsv
	python3 scripts/ir_tiles.py --tile-sources signoff/mlse_tile.power.toml --tile-lef $(HANDOFF)/mlse_tile/mlse_tile.lef \
	  --top-def $(BUILD)/signoff_top_fix/layout/final.def --tile-signoff $(BUILD)/signoff_tile_spare \
	  --top-signoff $(BUILD)/signoff_top_fix --csv $(HANDOFF)/ir_tiles.csv
	python3 scripts/manifest.py $(HANDOFF) $(BUILD)/signoff_tile_spare/report.json $(BUILD)/signoff_top_fix/report.json \
	  --def mlse_tile=$(TILE_SPARE)/12_final.def --def mlse_top=$(FIX)/12_final.def \
	  --stream-date mlse_tile=$(TILE_SPARE_EPOCH) --stream-date mlse_top=$(FIX_EPOCH)

# the spine around the register crossing and the estimator at 0.1 um a pixel, with the patch's cells and the six plain
# first stages marked
FIX_IMAGE_AREA := 160 88 320 118
.PHONY: fix-image
fix-image: $(FIX)/12_final.odb
	IMAGE_DEF=$(FIX)/12_final.def IMAGE_FILE=$(FIX)/eco_area.png IMAGE_RESOLUTION=0.1 IMAGE_AREA="$(FIX_IMAGE_AREA)" \
	  LEF_FILES="$(LEF_FILES) $(TOP_SPARE_TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/mlse_top_freeze/image.tcl > $(FIX)/image.log 2>&1
	{ sed -n '/^cells added/,/^cells removed/p' $(FIX)/reports/11_eco_changes.txt | grep -v '^cells removed'; \
	  awk '/u_first / && /PLACED/ { gsub(/\\/, ""); printf "  %s %s %.3f %.3f\n", $$2, $$3, $$7 / 1000, $$8 / 1000 }' \
	    $(FIX)/12_final.def; } > $(FIX)/marked_cells.txt
	python3 scripts/mark_cells.py $(FIX)/marked_cells.txt $(FIX)/eco_area.png $(FIX)/eco_area_marked.png \
	  --area $(FIX_IMAGE_AREA) --resolution 0.1
