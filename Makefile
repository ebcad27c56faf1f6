include tools/tools.mk

BUILD := build
SIGNOFF := signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE synth early validate clean

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_lib = $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*)

# lvt and slvt. the rvt buffers model the port drivers of the constraints and are never placed
corner_libs = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(call corner_lib,$(group),$(flavour),$(1)))) \
  $(call corner_lib,INVBUF,RVT,$(1))
LIB_FILES := $(call corner_libs,SS)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# flip-flops without a scan twin, latches, falling-edge flip-flops, the weakest drives and every rvt cell
DONT_USE_CELLS := *_R DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*

SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M5-M6

export PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS
export NUM_CORES := $(THREADS)

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

# $(1) stamp, $(2) files whose content decides whether a stage runs again, $(3) settings that decide too.
# the stamp is rewritten only when that content changes, so dates alone never start a stage. Lanes of make signoff
# that run side by side check the same stamps, so each writes a scratch file of its own
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@scratch=$$@.new.$$$$$$$$; { echo '$(3)'; sha256sum $(2); } > $$$$scratch && \
	  if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; fi
endef

# $(1) level, $(2) its results folder, $(3) its environment, $(4) its settings, $(5) what every stage of the level
# reads, $(6) stage, $(7) script in flow/mlse_$(1), $(8) what the stage reads, $(9) settings of the stage's own
define layout_stage
$(eval $(call content_stamp,$(2)/$(6).sum,flow/mlse_$(1)/$(7).tcl $(8) $(5),$(strip $(PNR_RUN) $(4) $(9))))
$(2)/$(6).odb: $(2)/$(6).sum
	$(3) $(9) $$(PNR_RUN) -log $(2)/$(6).log flow/mlse_$(1)/$(7).tcl > /dev/null
.PHONY: $(1)-$(7)
$(1)-$(7): $(2)/$(6).odb
endef

# tile
TILE := $(BUILD)/mlse_tile
TILE_JSON := designs/mlse_tile.json
TILE_RTL := $(call json_list,$(TILE_JSON),files)
TILE_INC := $(call json_list,$(TILE_JSON),inc)
TILE_SDC := constraints/mlse_tile.func.sdc constraints/mlse_common.sdc
TILE_FLOW := flow/common/flow.tcl flow/common/scan.tcl flow/mlse_tile/config.tcl
TILE_ENV := DESIGN_NAME=mlse_tile RESULTS_DIR=$(TILE) SDC_FILE=constraints/mlse_tile.func.sdc
TILE_SETTINGS := $(TILE_ENV) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)

$(eval $(call content_stamp,$(TILE)/1_synth.sum,$(TILE_JSON) $(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(SYNTH_RUN) $(TILE_SETTINGS)))
$(TILE)/1_synth.v: $(TILE)/1_synth.sum
	@test -n "$(TILE_RTL)" || { echo "$(TILE_JSON) lists no rtl"; exit 1; }
	$(TILE_ENV) RTL_FILES="$(TILE_RTL)" RTL_INCLUDES="$(TILE_INC)" BLACKBOXES="" $(SYNTH_RUN) > $(TILE)/1_synth.log 2>&1 || { tail -20 $(TILE)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TILE)/1_synth.log

# $(1) stage, $(2) script in flow/mlse_tile, $(3) what the stage reads, $(4) settings of the stage's own
tile_stage = $(call layout_stage,tile,$(TILE),$(TILE_ENV),$(TILE_SETTINGS),$(TILE_FLOW) $(TILE_SDC),$(1),$(2),$(3),$(4))

$(eval $(call tile_stage,2_floorplan,floorplan,$(TILE)/1_synth.v))
$(eval $(call tile_stage,3_pins,pins,$(TILE)/2_floorplan.odb))
$(eval $(call tile_stage,4_pdn,pdn,$(TILE)/3_pins.odb))
$(eval $(call tile_stage,5_scan,scan,$(TILE)/4_pdn.odb))
$(eval $(call tile_stage,6_gplace,gplace,$(TILE)/5_scan.odb))
$(eval $(call tile_stage,7_stitch,stitch,$(TILE)/6_gplace.odb))
$(eval $(call tile_stage,8_placed,place,$(TILE)/7_stitch.odb))

# behind the clock tree every stage repairs and reports the slow and the fast corner together
TILE_CLOCKED := FAST_LIB_FILES="$(call corner_libs,FF)" PNR_HOOKS=$(PNR_HOOKS)
TILE_CLOCKED_FLOW := flow/common/corners.tcl $(PNR_HOOKS)
$(eval $(call tile_stage,9_cts,cts,$(TILE)/8_placed.odb $(TILE_CLOCKED_FLOW),$(TILE_CLOCKED)))
$(eval $(call tile_stage,10_groute,groute,$(TILE)/9_cts.odb $(TILE_CLOCKED_FLOW),$(TILE_CLOCKED)))
$(eval $(call tile_stage,11_route,route,$(TILE)/10_groute.odb $(TILE_CLOCKED_FLOW),$(TILE_CLOCKED)))
$(eval $(call tile_stage,12_final,final,$(TILE)/11_route.odb $(TILE_CLOCKED_FLOW),$(TILE_CLOCKED)))

# the kit's cell layouts merged into the routed tile, streamed with the platform's layer map. the technology
# file names the LEF files relative to the folder of the DEF, where KLayout looks for them, or the vias are lost
TILE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
.PHONY: tile-gds
tile-gds: $(TILE)/final.gds
$(TILE)/final.gds: $(TILE)/12_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(TILE)
	klayout -zz -rd design_name=mlse_tile -rd in_def=$(TILE)/12_final.def -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }

.PHONY: tile-synth tile-views tile-report tile-image tile-route-image tile-checks tile-signoff tile-early tile-equiv tile-equiv-routed
tile-synth: $(TILE)/1_synth.v

# abstract and timing views for the top from the routed tile, one corner a session
TILE_VIEWS := $(TILE)/mlse_tile.lef $(foreach view,slow typical fast,$(TILE)/mlse_tile_$(view).lib)
TILE_LATENCY := $(foreach view,slow typical fast,$(TILE)/mlse_tile_$(view).latency)
tile-views: $(TILE_VIEWS)
$(eval $(call content_stamp,$(TILE)/views.sum,$(TILE)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TILE_SDC),$(PNR_RUN) $(TILE_SETTINGS)))
$(TILE_VIEWS) $(TILE_LATENCY) &: $(TILE)/views.sum
	$(TILE_ENV) VIEW=slow $(PNR_RUN) -log $(TILE)/views_slow.log flow/common/views.tcl > /dev/null
	$(TILE_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT)" $(PNR_RUN) -log $(TILE)/views_typical.log flow/common/views.tcl > /dev/null
	$(TILE_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF)" $(PNR_RUN) -log $(TILE)/views_fast.log flow/common/views.tcl > /dev/null

tile-report: $(TILE)/8_placed.odb
	$(TILE_ENV) $(PNR_RUN) -log $(TILE)/report.log flow/mlse_tile/report.tcl > /dev/null
	@cat $(TILE)/reports/placed_cells.txt $(TILE)/reports/placed_wns.txt $(TILE)/reports/placed_tns.txt

tile-image: $(TILE)/8_placed.odb
	IMAGE_DEF=$(TILE)/8_placed.def IMAGE_FILE=$(TILE)/8_placed.png IMAGE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(TILE)/image.log 2>&1

tile-route-image: $(TILE)/12_final.odb
	IMAGE_DEF=$(TILE)/12_final.def IMAGE_FILE=$(TILE)/12_final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(TILE)/image.log 2>&1

# utilisation, chains and layers of the routed tile, and its share of slvt cells
tile-checks: $(TILE)/12_final.odb
	python3 scripts/check_floorplan.py tile $(TILE)/12_final.def --netlist $(TILE)/12_final.v --stage final \
	  --lef $(LEF_FILES) --signal-layers $(SIGNAL_LAYERS) --config flow/mlse_tile/config.tcl
	python3 scripts/slvt_share.py $(TILE)/12_final.v

# the whole sign-off of the routed tile, about 20 minutes on six cores
tile-signoff: $(TILE)/12_final.odb $(TILE)/final.gds $(TILE_VIEWS)
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(THREADS) --out $(BUILD)/signoff_tile

tile-early: $(TILE)/8_placed.odb
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE)/8_placed.def --out $(BUILD)/flow/so_tile_early

tile-equiv: $(TILE)/8_placed.odb
	DESIGN_NAME=mlse_tile RTL_FILES="$(TILE_RTL)" RTL_INCLUDES="$(TILE_INC)" SCAN_OUTPUTS=scan_out \
	  RESET="rst_n: 0, test_mode: 0" RESET_CYCLES=8 $(EQUIV_RUN) $(TILE)/8_placed.v $(TILE)/stages $(BUILD)/flow/equiv_tile

tile-equiv-routed: $(TILE)/12_final.odb
	DESIGN_NAME=mlse_tile RTL_FILES="$(TILE_RTL)" RTL_INCLUDES="$(TILE_INC)" SCAN_OUTPUTS=scan_out \
	  RESET="rst_n: 0, test_mode: 0" RESET_CYCLES=8 $(EQUIV_RUN) $(TILE)/12_final.v $(TILE)/stages $(BUILD)/flow/equiv_tile_routed

# top: its own layout rules, and the constraints check on its synthesized netlist
-include flow/mlse_top/rules.mk
TOP_BUILD ?= $(BUILD)/mlse_top
-include flow/mlse_top_freeze/rules.mk
-include flow/mlse_tile_950/rules.mk
-include flow/mlse_top_950/rules.mk
-include flow/mlse_top_950/vectors.mk
-include flow/mlse_tile_spare/rules.mk
-include flow/mlse_top_spare/rules.mk
-include flow/mlse_top_fix/rules.mk
-include flow/mlse_top_950_fix/rules.mk
-include flow/mlse_tile_rehearsal/rules.mk
-include flow/mlse_top_rehearsal/rules.mk

.PHONY: top-early
top-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/mlse_top.toml --early $(TOP_BUILD)/1_synth.v --out $(BUILD)/flow/so_top_early

# all levels
all: tile-gds tile-views
synth: tile-synth top-synth
early: tile-early top-early

# landing checks: the specification's lock, the design files and the bench at both levels, on the patched top of
# release 1.1 and on both levels of the 950 MHz grade at its own period and vectors (the same rtl and bench, so its
# coverage and mutants are those of the released levels), the aimed FREEZE window ends at both periods, the lock and
# design files of the spare levels (the same rtl and bench again), the lock, design, bench, coverage and mutants of
# the top of release 1.4 on its patched copy, the tile's flow through placement, its equivalence with the rtl, and the
# early sign-off of the placed tile and the top's netlist. The patched top of release 1.1 is frozen in the lock, so its
# coverage and mutants are judged by make signoff, and here those of release 1.4's, whose rtl holds that patch too
.PHONY: ci
# coverage and mutants are judged at both levels, mutants drawn over each level's own modules. The top's constraints are
# checked on its netlist with the tile as a bare black box, since the tile's views come from its routed layout
ci: tools-check
	python3 model/test_model.py
	tests/check_vectors.sh
	tests/xcheck.sh
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/mlse_top
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/mlse_tile
	$(MAKE) freeze-source
	$(SIGNOFF) run signoff/mlse_top_freeze.toml --only lock,design,bench --out $(BUILD)/ci/mlse_top_freeze
	$(SIGNOFF) run signoff/mlse_tile_950.toml --only lock,design,bench --out $(BUILD)/ci/mlse_tile_950
	$(MAKE) grade-vectors
	$(SIGNOFF) run signoff/mlse_top_950.toml --only lock,design,bench --out $(BUILD)/ci/mlse_top_950
	$(MAKE) freeze-windows
	$(SIGNOFF) run signoff/mlse_tile_spare.toml --only lock,design --out $(BUILD)/ci/mlse_tile_spare
	$(SIGNOFF) run signoff/mlse_top_spare.toml --only lock,design --out $(BUILD)/ci/mlse_top_spare
	$(MAKE) fix-source
	$(SIGNOFF) run signoff/mlse_top_fix.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/mlse_top_fix
	$(MAKE) grade-fix-vectors grade-window-fault
	$(SIGNOFF) run signoff/mlse_top_950_fix.toml --only lock,design,bench --out $(BUILD)/ci/mlse_top_950_fix
	$(MAKE) tile-place tile-equiv tile-early
	$(MAKE) top-early TILE_LIB= TILE_LEF=
	python3 scripts/check_floorplan.py tile $(TILE)/8_placed.def --netlist $(TILE)/8_placed.v \
	  --lef $(LEF_FILES) --signal-layers $(SIGNAL_LAYERS) --config flow/mlse_tile/config.tcl
	python3 scripts/slvt_share.py $(TILE)/8_placed.v

validate:
	$(SIGNOFF) validate signoff/mlse_tile.toml
	$(SIGNOFF) validate signoff/mlse_top.toml
	$(SIGNOFF) validate signoff/mlse_top_freeze.toml
	$(SIGNOFF) validate signoff/mlse_tile_950.toml
	$(SIGNOFF) validate signoff/mlse_top_950.toml
	$(SIGNOFF) validate signoff/mlse_tile_spare.toml
	$(SIGNOFF) validate signoff/mlse_top_spare.toml
	$(SIGNOFF) validate signoff/mlse_top_fix.toml
	$(SIGNOFF) validate signoff/mlse_top_950_fix.toml
	$(SIGNOFF) validate signoff/mlse_tile_rehearsal.toml
	$(SIGNOFF) validate signoff/mlse_top_rehearsal.toml

clean:
	rm -rf $(TILE) $(TOP_BUILD) $(BUILD)/flow
-include scripts/checks.mk
-include tests/tests.mk

# hand-off of both levels: GDS, abstract, a timing view a corner, netlist, parasitics, constraints by mode and drop maps
HANDOFF := $(BUILD)/handoff

# a level's hand-off GDS carries as its stream date the time of the last commit that changed the level's layout
# inputs, so that a commit of documents alone hands off the same bytes. The GDS in the results folders keep their own
# dates. Without git the date is 2000-01-01
LAYOUT_INPUTS := Makefile tools rtl designs constraints eco flow/common flow/eco scripts/gds_date.py
layout_epoch = $(or $(shell git log -1 --format=%ct -- $(LAYOUT_INPUTS) $(1) 2>/dev/null),946684800)
TILE_EPOCH = $(call layout_epoch,flow/mlse_tile)
TOP_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_top)
FREEZE_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_top flow/mlse_top_freeze)
TILE_950_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_tile_950)
TOP_950_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_top flow/mlse_top_freeze flow/mlse_tile_950 flow/mlse_top_950)
TILE_SPARE_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_tile_spare)
TOP_SPARE_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_top flow/mlse_top_freeze flow/mlse_tile_spare flow/mlse_top_spare)
FIX_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_top flow/mlse_top_freeze flow/mlse_tile_spare flow/mlse_top_spare flow/mlse_top_fix)
GRADE_FIX_EPOCH = $(call layout_epoch,flow/mlse_tile flow/mlse_top flow/mlse_top_freeze flow/mlse_tile_950 flow/mlse_top_950 flow/mlse_top_fix \
  flow/mlse_top_950_fix)

# $(1) design, $(2) results folder, $(3) environment of the level, $(4) sign-off folder, $(5) the stream date, $(6)
# constraints by mode if not the level's own
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)
	python3 scripts/gds_date.py $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds --epoch $(5)
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(2)/12_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/12_final.spef $(HANDOFF)/$(1)/$(1).spef
	for pair in $(or $(6),func=constraints/$(1).func.sdc shift=constraints/$(1).shift.sdc); do \
	  mode=$${pair%%=*}; \
	  $(3) SDC_FILE=$${pair#*=} SDC_OUT=$(HANDOFF)/$(1)/$(1).$$mode.sdc \
	    $(PNR_RUN) -log $(HANDOFF)/$(1)/sdc_$$mode.log flow/common/sdc.tcl > /dev/null || exit 1; \
	done
	python3 scripts/ir_map.py $(4)/ir $(HANDOFF)/$(1) --report $(4)/report.json --sources signoff/$(1).power.toml
	$(KLAYOUT_PYTHON) scripts/check_lef_gds.py $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds
endef

# the klayout module is in the EDA python, not the system's
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the tiles' drop at 1.25 times the workload's power, each copy's top share at its supply pin plus the tile's own
# share scaled to the copy's current, and last the manifest of all that was handed off
.PHONY: handoff
handoff: $(TILE)/final.gds $(TILE_VIEWS) $(TOP_BUILD)/final.gds $(TOP_VIEWS)
	rm -f $(HANDOFF)/MANIFEST.txt
	$(call handoff_level,mlse_tile,$(TILE),$(TILE_ENV),$(BUILD)/signoff_tile,$(TILE_EPOCH))
	$(call handoff_level,mlse_top,$(TOP_BUILD),$(TOP_ENV),$(BUILD)/signoff_top,$(TOP_EPOCH))
	python3 scripts/ir_tiles.py --tile-sources signoff/mlse_tile.power.toml --tile-lef $(HANDOFF)/mlse_tile/mlse_tile.lef \
	  --top-def $(BUILD)/signoff_top/layout/final.def --tile-signoff $(BUILD)/signoff_tile --top-signoff $(BUILD)/signoff_top \
	  --csv $(HANDOFF)/ir_tiles.csv
	python3 scripts/manifest.py $(HANDOFF) $(BUILD)/signoff_tile/report.json $(BUILD)/signoff_top/report.json \
	  --def mlse_tile=$(TILE)/12_final.def --def mlse_top=$(TOP_BUILD)/12_final.def \
	  --stream-date mlse_tile=$(TILE_EPOCH) --stream-date mlse_top=$(TOP_EPOCH)

# every level from a clean checkout to GDS, the sign-off command at each level, the project's own checks and the
# hand-offs: release 1.0, the ECO of release 1.1 on its top, the 950 MHz grade, the spare levels and the mended top of
# release 1.4 on the spare top. A sign-off of a top takes up to 20 GB and one of a tile up to 16 GB, so at most two run
# side by side, one of them of a top: the tiles' two sign-offs run beside the tops' layouts, the spare tile's beside
# the grade's top, and then the other tops' sign-offs one after the other, each beside the checks and hand-off of the
# one before. A hand-off is built even
# where its checks fail, and make then fails at the end. Last, each released level's routed DEF is compared with
# the checksum that its release recorded
.PHONY: signoff signoff-lanes signoff-tile signoff-tile-950 signoff-top-layout signoff-top-950 signoff-grade-checks \
  signoff-top signoff-top-checks signoff-handoff signoff-freeze signoff-freeze-handoff signoff-tile-spare \
  signoff-top-spare signoff-spare-handoff signoff-top-fix signoff-fix-handoff signoff-top-950-fix \
  signoff-grade-fix-handoff released-checksums
signoff:
	$(MAKE) -j1 tile-gds tile-views
	$(MAKE) -j3 signoff-lanes
	$(MAKE) -j1 released-checksums
signoff-lanes: signoff-handoff signoff-freeze-handoff signoff-grade-checks signoff-spare-handoff signoff-fix-handoff \
  signoff-grade-fix-handoff

signoff-tile:
	$(MAKE) -j1 tile-signoff
	$(MAKE) -j1 tile-checks scan-shift-tile
signoff-tile-950:
	$(MAKE) -j1 tile-950-gds tile-950-views
	$(MAKE) -j1 tile-950-signoff
signoff-top-layout:
	$(MAKE) -j1 top-gds top-views
	$(MAKE) -j1 freeze-gds freeze-views

signoff-top-950: signoff-tile signoff-tile-950 signoff-top-layout
	$(MAKE) -j1 top-950-gds top-950-views
	$(MAKE) -j1 top-950-signoff
signoff-grade-checks: signoff-top-950
	status=0; $(MAKE) -j1 top-950-checks || status=1; $(MAKE) -j1 grade-handoff || status=1; exit $$status

signoff-top: signoff-top-950
	$(MAKE) -j1 top-signoff
signoff-top-checks: signoff-top
	tests/xcheck.sh
	$(MAKE) -j1 top-checks scan-shift-top flat-timing view-check
signoff-handoff: signoff-tile signoff-top-checks
	$(MAKE) -j1 handoff

signoff-freeze: signoff-top
	$(MAKE) -j1 freeze-signoff
	$(MAKE) -j1 freeze-checks
signoff-freeze-handoff: signoff-tile signoff-freeze
	$(MAKE) -j1 freeze-handoff

signoff-tile-spare: signoff-tile signoff-tile-950
	$(MAKE) -j1 tile-spare-gds tile-spare-views
	$(MAKE) -j1 tile-spare-signoff
signoff-top-spare: signoff-freeze signoff-tile-spare
	$(MAKE) -j1 top-spare-gds top-spare-views
	$(MAKE) -j1 top-spare-signoff
signoff-spare-handoff: signoff-top-spare
	status=0; $(MAKE) -j1 top-spare-checks spare-faults || status=1; $(MAKE) -j1 spare-handoff || status=1; exit $$status
signoff-top-fix: signoff-top-spare
	$(MAKE) -j1 fix-gds fix-views fix-synth
	$(MAKE) -j1 fix-signoff
signoff-fix-handoff: signoff-top-fix
	status=0; $(MAKE) -j1 fix-checks synchroniser-fault || status=1; $(MAKE) -j1 fix-handoff || status=1; exit $$status
signoff-top-950-fix: signoff-top-fix signoff-top-950
	$(MAKE) -j1 grade-fix-gds grade-fix-views grade-fix-vectors
	$(MAKE) -j1 grade-fix-signoff
signoff-grade-fix-handoff: signoff-top-950-fix
	status=0; $(MAKE) -j1 grade-fix-checks grade-synchroniser-fault grade-window-fault || status=1; $(MAKE) -j1 grade-fix-handoff || status=1; \
	  exit $$status

# release 1.0's record holds no checksum of its routed DEF. The one given for it here is that of the DEF that rebuilt
# byte for byte in the clean builds of releases 1.1 and 1.2, whose records give its first 16 digits
released-checksums: $(TILE)/12_final.odb $(TOP_BUILD)/12_final.odb $(FREEZE)/12_final.odb $(TILE_950)/12_final.odb \
  $(TOP_950)/12_final.odb $(TILE_SPARE)/12_final.odb $(TOP_SPARE)/12_final.odb $(FIX)/12_final.odb
	@grep -v '^#' runs/released_defs.sha256 | while read -r sum release file; do \
	  seen=$$(sha256sum $(BUILD)/$$file | cut -d' ' -f1); \
	  if [ "$$seen" = "$$sum" ]; then echo "release $$release $$file: equal"; \
	  else echo "release $$release $$file: $$seen differs from $$sum"; exit 1; fi; \
	done

# the release bars on the tile and the ECO'd top of release 1.1, on both levels of the 950 MHz grade, on both
# spare levels and on the mended top of release 1.4, or on both levels of release 1.0, on the layouts that make signoff built and signed off. Nothing may be open
.PHONY: release release-1.0
release: $(TILE)/final.gds $(TILE_VIEWS) $(FREEZE)/final.gds $(FREEZE_VIEWS) $(FREEZE_SOURCE)/patched \
  $(TILE_950)/final.gds $(TILE_950_VIEWS) $(TOP_950)/final.gds grade-vectors $(TILE_SPARE)/final.gds $(TILE_SPARE_VIEWS) \
  $(TOP_SPARE)/final.gds $(FIX)/final.gds $(FIX)/1_synth.v $(FIX_SOURCE)/patched $(GRADE_FIX)/final.gds grade-fix-vectors
	$(SIGNOFF) run signoff/mlse_tile.toml --release -j $(THREADS) --out $(BUILD)/release_tile
	$(SIGNOFF) run signoff/mlse_top_freeze.toml --release --out $(BUILD)/release_top_freeze
	$(SIGNOFF) run signoff/mlse_tile_950.toml --release -j $(THREADS) --out $(BUILD)/release_tile_950
	$(SIGNOFF) run signoff/mlse_top_950.toml --release --out $(BUILD)/release_top_950
	$(SIGNOFF) run signoff/mlse_tile_spare.toml --release -j $(THREADS) --out $(BUILD)/release_tile_spare
	$(SIGNOFF) run signoff/mlse_top_spare.toml --release --out $(BUILD)/release_top_spare
	$(SIGNOFF) run signoff/mlse_top_fix.toml --release --out $(BUILD)/release_top_fix
	$(SIGNOFF) run signoff/mlse_top_950_fix.toml --release --out $(BUILD)/release_top_950_fix

release-1.0: $(TILE)/final.gds $(TILE_VIEWS) $(TOP_BUILD)/final.gds $(TOP_VIEWS)
	$(SIGNOFF) run signoff/mlse_tile.toml --release -j $(THREADS) --out $(BUILD)/release_tile
	$(SIGNOFF) run signoff/mlse_top.toml --release --out $(BUILD)/release_top
