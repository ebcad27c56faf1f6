# release 1.5: the window rule and plain first stages of the synchronisers in the 950 MHz grade's top, as one ECO on
# the grade's released top with the grade's tile views and constraints, in the released outline and on the released
# pins. The rtl is that of release 1.4, the patched copy under $(FIX_SOURCE)
GRADE_FIX := $(BUILD)/mlse_top_950_fix
GRADE_FIX_JSON := designs/mlse_top_950_fix.json

# vectors at 1.052 ns from release 1.4's generator with the grade's patch, and a patch of window_lowered whose TAPS
# reads must fit between windows of 128 blocks at that period
GRADE_FIX_SOURCE := $(GRADE_FIX)/source
GRADE_FIX_CASES := $(GRADE_FIX)/cases
GRADE_FIX_PATCHES := $(GRADE_PATCH) eco/grade_window.patch

$(addprefix $(FIX_SOURCE)/,$(GRADE_MODEL)): $(FIX_SOURCE)/patched ;

$(eval $(call content_stamp,$(GRADE_FIX)/cases.sum,$(GRADE_FIX_PATCHES) $(addprefix $(FIX_SOURCE)/,$(GRADE_MODEL)),--clk-ns $(GRADE_CLK_NS)))
$(GRADE_FIX_CASES)/README.rst: $(GRADE_FIX)/cases.sum | $(FIX_SOURCE)/patched
	rm -rf $(GRADE_FIX_SOURCE) $(GRADE_FIX_CASES)
	mkdir -p $(GRADE_FIX_SOURCE)
	tar cf - -C $(FIX_SOURCE) $(GRADE_MODEL) | tar xf - -C $(GRADE_FIX_SOURCE)
	: > $(GRADE_FIX)/patch.log
	for patch in $(GRADE_FIX_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_FIX_SOURCE) < $$patch >> $(GRADE_FIX)/patch.log || exit 1; \
	done
	python3 $(GRADE_FIX_SOURCE)/model/generate.py --clk-ns $(GRADE_CLK_NS) --out $(GRADE_FIX_CASES) \
	  > $(GRADE_FIX)/generate.log 2>&1 || { tail -20 $(GRADE_FIX)/generate.log; exit 1; }

.PHONY: grade-fix-vectors grade-fix-eco grade-fix-final grade-fix-gds grade-fix-views grade-fix-signoff \
  grade-fix-checks grade-fix-arrivals grade-fix-handoff grade-synchroniser-fault grade-fix-image
grade-fix-vectors: $(GRADE_FIX_CASES)/README.rst

# the window patch written from the grade's routed netlist
$(eval $(call content_stamp,$(GRADE_FIX)/eco_patch.sum,$(TOP_950)/12_final.v flow/mlse_top_fix/window_patch.py $(FREEZE_CONES),))
$(GRADE_FIX)/eco_patch.tcl: $(GRADE_FIX)/eco_patch.sum
	python3 flow/mlse_top_fix/window_patch.py $(TOP_950)/12_final.v --slvt --out $@ --report $(GRADE_FIX)/eco_patch.txt

# the patch on the grade's routed database by release 1.1's ECO stage, timed at 1.052 ns
GRADE_FIX_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(GRADE_FIX) SDC_FILE=constraints/mlse_top_950.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TOP_950_TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TOP_950_TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
GRADE_FIX_SETTINGS := $(GRADE_FIX_ENV) $(DONT_USE_CELLS)
GRADE_FIX_CLOCKED := $(TOP_950_CLOCKED) ECO_PNR_HOOKS=$(ECO_PNR_HOOKS)
GRADE_FIX_FLOW := $(TOP_950_FLOW) flow/common/scan.tcl flow/common/spare.tcl flow/mlse_top_fix/config.tcl \
  flow/mlse_top_fix/synchronisers.tcl $(ECO_PNR_HOOKS)
GRADE_FIX_ECO_SETTINGS := $(GRADE_FIX_CLOCKED) RELEASED_DB=$(TOP_950)/12_final.odb ECO_PATCH=$(GRADE_FIX)/eco_patch.tcl \
  RELEASED_CHAINS=$(FREEZE)/scan_chains.tsv
$(eval $(call content_stamp,$(GRADE_FIX)/11_eco.sum,flow/mlse_top_freeze/eco.tcl $(TOP_950)/12_final.odb $(FREEZE)/scan_chains.tsv \
  $(GRADE_FIX)/eco_patch.tcl $(GRADE_FIX_FLOW),$(strip $(PNR_RUN) $(GRADE_FIX_SETTINGS) $(GRADE_FIX_ECO_SETTINGS))))
$(GRADE_FIX)/11_eco.odb: $(GRADE_FIX)/11_eco.sum
	$(GRADE_FIX_ENV) $(GRADE_FIX_ECO_SETTINGS) $(PNR_RUN) -log $(GRADE_FIX)/11_eco.log flow/mlse_top_freeze/eco.tcl > /dev/null
grade-fix-eco: $(GRADE_FIX)/11_eco.odb

# the first stages out of the chains, by release 1.4's stage, then filler and the final extraction as in the grade's top
grade_fix_stage = $(call layout_stage,top_950_fix,$(GRADE_FIX),$(GRADE_FIX_ENV),$(GRADE_FIX_SETTINGS),$(GRADE_FIX_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call grade_fix_stage,11_sync,synchronisers,$(GRADE_FIX)/11_eco.odb,$(GRADE_FIX_CLOCKED)))
$(eval $(call grade_fix_stage,12_final,final,$(GRADE_FIX)/11_sync.odb,$(GRADE_FIX_CLOCKED)))
grade-fix-final: $(GRADE_FIX)/12_final.odb

grade-fix-gds: $(GRADE_FIX)/final.gds
$(GRADE_FIX)/final.gds: $(GRADE_FIX)/12_final.odb $(TILE_950)/final.gds flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GRADE_FIX)/klayout.lyt --lef-files $(LEF_FILES) $(TOP_950_TILE_LEF) --reference-dir $(GRADE_FIX)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(GRADE_FIX)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_950)/final.gds -rd tech_file=$(GRADE_FIX)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(GRADE_FIX)/gds.log 2>&1 || { tail -20 $(GRADE_FIX)/gds.log; exit 1; }

# views, one corner a session, each with the grade's tile view of its corner. The abstract must equal the released one
GRADE_FIX_VIEWS := $(GRADE_FIX)/mlse_top.lef $(foreach view,slow typical fast,$(GRADE_FIX)/mlse_top_$(view).lib)
grade-fix-views: $(GRADE_FIX_VIEWS)
$(eval $(call content_stamp,$(GRADE_FIX)/views.sum,$(GRADE_FIX)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TOP_950_SDC) $(TILE_950_VIEWS),$(PNR_RUN) $(GRADE_FIX_SETTINGS)))
$(GRADE_FIX_VIEWS) &: $(GRADE_FIX)/views.sum
	$(GRADE_FIX_ENV) VIEW=slow $(PNR_RUN) -log $(GRADE_FIX)/views_slow.log flow/common/views.tcl > /dev/null
	$(GRADE_FIX_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT) $(TILE_950)/mlse_tile_typical.lib" $(PNR_RUN) -log $(GRADE_FIX)/views_typical.log flow/common/views.tcl > /dev/null
	$(GRADE_FIX_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF) $(TILE_950)/mlse_tile_fast.lib" $(PNR_RUN) -log $(GRADE_FIX)/views_fast.log flow/common/views.tcl > /dev/null
	cmp $(TOP_BUILD)/mlse_top.lef $(GRADE_FIX)/mlse_top.lef

grade-fix-signoff: $(GRADE_FIX)/12_final.odb $(GRADE_FIX)/final.gds $(FIX)/1_synth.v $(TILE_950_VIEWS) $(FIX_SOURCE)/patched \
  grade-fix-vectors
	$(SIGNOFF) run signoff/mlse_top_950_fix.toml --out $(BUILD)/signoff_top_950_fix

# the project's own checks of the mended grade: four-state reset of its rtl, floorplan and chains with the
# synchronisers' rule, slvt share, scan shift through all 340 chains, flat timing with the grade's tiles at 1.052 ns,
# the view check and the clock arrivals against the grade's top. The grade's tile is checked by top-950-checks
GRADE_FIX_CHECKS := $(BUILD)/checks_950_fix
grade-fix-checks: $(GRADE_FIX)/12_final.odb $(GRADE_FIX_VIEWS) $(TILE_950)/12_final.odb $(FIX_SOURCE)/patched
	tests/xcheck.sh $(BUILD)/xcheck_950_fix $(GRADE_FIX_JSON)
	python3 scripts/check_floorplan.py top $(GRADE_FIX)/12_final.def --netlist $(GRADE_FIX)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TOP_950_TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) \
	  --config flow/mlse_top/config.tcl flow/mlse_top_fix/config.tcl
	python3 scripts/slvt_share.py $(GRADE_FIX)/12_final.v
	$(MAKE) -j1 -k scan-shift-top flat-timing view-check TOP_BUILD=$(GRADE_FIX) TILE_NETLIST=$(TILE_950)/12_final.v \
	  TILE_SPEF=$(TILE_950)/12_final.spef TILE_VIEW_DIR=$(TILE_950) CHECKS=$(GRADE_FIX_CHECKS) \
	  FLAT_SDC=constraints/mlse_top_950.func.sdc TOP_CHAINS=$(GRADE_FIX)/scan_chains_final.tsv
	$(MAKE) -j1 grade-fix-arrivals

# clock arrival at every register of the grade's top against the mended grade, at SS and FF, one corner a session
GRADE_FIX_ARRIVAL_TOLERANCE := 5
grade-fix-arrivals: $(GRADE_FIX)/12_final.odb $(TOP_950)/12_final.odb
	@mkdir -p $(GRADE_FIX_CHECKS)
	for corner in SS FF; do \
	  libraries="$(call corner_libs,SS) $(TILE_950)/mlse_tile_slow.lib"; \
	  [ $$corner = FF ] && libraries="$(call corner_libs,FF) $(TILE_950)/mlse_tile_fast.lib"; \
	  for level in $(TOP_950) $(GRADE_FIX); do \
	    $(GRADE_FIX_ENV) LIB_FILES="$$libraries" ARRIVAL_DB=$$level/12_final.odb ARRIVAL_SPEF=$$level/12_final.spef \
	      ARRIVAL_FILE=$(GRADE_FIX_CHECKS)/arrivals_$$(basename $$level)_$$corner.tsv \
	      $(PNR_RUN) -log $(GRADE_FIX_CHECKS)/arrivals_$$(basename $$level)_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  done; \
	  python3 scripts/compare_arrivals.py $(GRADE_FIX_CHECKS)/arrivals_mlse_top_950_$$corner.tsv \
	    $(GRADE_FIX_CHECKS)/arrivals_mlse_top_950_fix_$$corner.tsv --tolerance $(GRADE_FIX_ARRIVAL_TOLERANCE) || exit 1; \
	done

# the floorplan and chain check with the synchronisers' rule on the grade's top of release 1.2, whose six first
# stages are scan flip-flops on chains: it must fail, and on exactly those twelve faults
grade-synchroniser-fault: $(TOP_950)/12_final.odb
	@mkdir -p $(GRADE_FIX_CHECKS)
	python3 scripts/check_floorplan.py top $(TOP_950)/12_final.def --netlist $(TOP_950)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TOP_950_TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) \
	  --config flow/mlse_top/config.tcl flow/mlse_top_fix/config.tcl > $(GRADE_FIX_CHECKS)/synchroniser_fault.txt; \
	  status=$$?; cat $(GRADE_FIX_CHECKS)/synchroniser_fault.txt; \
	  faults=$$(grep -c '^top: synchroniser first stage .* \(is the scan flip-flop\|is on a chain\)' $(GRADE_FIX_CHECKS)/synchroniser_fault.txt); \
	  if [ $$status -ne 0 ] && [ $$faults -eq 12 ] && grep -q '^FLOORPLAN FAIL top: 12 faults$$' $(GRADE_FIX_CHECKS)/synchroniser_fault.txt; then \
	    echo "synchroniser fault: the check fails on the grade's top as it must"; \
	  else echo "synchroniser fault: the check did not fail on the six first stages alone"; exit 1; fi

# hand-off of release 1.5: the grade's tile views beside those of the mended grade, with the grade's constraints. Both
# abstracts must equal release 1.0's, and the top's timing views must lie within the view check's tolerances of the
# grade's at every port. Each clock's minimum period is judged against the grade's period, and its minimum pulse width
# against half of it: the four new flip-flops and the ECO's routes slow the estimator's clock leaf by 5.8 ps at TT,
# which widens the high pulse that the view asks of clk by as much
GRADE_FIX_HANDOFF := $(BUILD)/handoff_1.5
GRADE_FIX_VIEW_PERIOD := 1052
grade-fix-handoff: HANDOFF = $(GRADE_FIX_HANDOFF)
grade-fix-handoff: $(TILE_950)/final.gds $(TILE_950_VIEWS) $(GRADE_FIX)/final.gds $(GRADE_FIX_VIEWS) $(TOP_950_VIEWS)
	rm -f $(HANDOFF)/MANIFEST.txt
	cmp $(TILE)/mlse_tile.lef $(TILE_950)/mlse_tile.lef
	cmp $(TOP_BUILD)/mlse_top.lef $(GRADE_FIX)/mlse_top.lef
	for view in slow typical fast; do \
	  python3 scripts/compare_liberty.py $(TOP_950)/mlse_top_$$view.lib $(GRADE_FIX)/mlse_top_$$view.lib \
	    --tolerance $(VIEW_CHECK_TOLERANCE) --hold-tolerance $(VIEW_CHECK_INPUT_HOLD_TOLERANCE) --period $(GRADE_FIX_VIEW_PERIOD) --pulse-width || exit 1; \
	done
	$(call handoff_level,mlse_tile,$(TILE_950),$(TILE_950_ENV),$(BUILD)/signoff_tile_950,$(TILE_950_EPOCH),$(GRADE_SDC_TILE))
	$(call handoff_level,mlse_top,$(GRADE_FIX),$(GRADE_FIX_ENV),$(BUILD)/signoff_top_950_fix,$(GRADE_FIX_EPOCH),$(GRADE_SDC_TOP))
	python3 scripts/ir_tiles.py --tile-sources signoff/mlse_tile.power.toml --tile-lef $(HANDOFF)/mlse_tile/mlse_tile.lef \
	  --top-def $(BUILD)/signoff_top_950_fix/layout/final.def --tile-signoff $(BUILD)/signoff_tile_950 \
	  --top-signoff $(BUILD)/signoff_top_950_fix --csv $(HANDOFF)/ir_tiles.csv
	python3 scripts/manifest.py $(HANDOFF) $(BUILD)/signoff_tile_950/report.json $(BUILD)/signoff_top_950_fix/report.json \
	  --def mlse_tile=$(TILE_950)/12_final.def --def mlse_top=$(GRADE_FIX)/12_final.def \
	  --stream-date mlse_tile=$(TILE_950_EPOCH) --stream-date mlse_top=$(GRADE_FIX_EPOCH)

# the spine around the register crossing and the estimator at 0.1 um a pixel, with the patch's cells and the six plain
# first stages marked
grade-fix-image: $(GRADE_FIX)/12_final.odb
	IMAGE_DEF=$(GRADE_FIX)/12_final.def IMAGE_FILE=$(GRADE_FIX)/eco_area.png IMAGE_RESOLUTION=0.1 IMAGE_AREA="$(FIX_IMAGE_AREA)" \
	  LEF_FILES="$(LEF_FILES) $(TOP_950_TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/mlse_top_freeze/image.tcl > $(GRADE_FIX)/image.log 2>&1
	{ sed -n '/^cells added/,/^cells removed/p' $(GRADE_FIX)/reports/11_eco_changes.txt | grep -v '^cells removed'; \
	  awk '/u_first / && /PLACED/ { gsub(/\\/, ""); printf "  %s %s %.3f %.3f\n", $$2, $$3, $$7 / 1000, $$8 / 1000 }' \
	    $(GRADE_FIX)/12_final.def; } > $(GRADE_FIX)/marked_cells.txt
	python3 scripts/mark_cells.py $(GRADE_FIX)/marked_cells.txt $(GRADE_FIX)/eco_area.png $(GRADE_FIX)/eco_area_marked.png \
	  --area $(FIX_IMAGE_AREA) --resolution 0.1
