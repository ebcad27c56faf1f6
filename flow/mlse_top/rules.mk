TOP_BUILD := $(BUILD)/mlse_top
TOP_JSON := designs/mlse_top.json
TOP_RTL := $(call json_list,$(TOP_JSON),files)
TOP_INC := $(call json_list,$(TOP_JSON),inc)
TOP_SDC := constraints/mlse_top.func.sdc constraints/mlse_common.sdc
TOP_FLOW := flow/common/flow.tcl flow/common/scan.tcl flow/mlse_top/config.tcl flow/mlse_top/query.tcl flow/mlse_top/grid.tcl

# the tile is a macro here, by its abstract and its slow-corner timing view
TILE_LEF ?= $(TILE)/mlse_tile.lef
TILE_LIB ?= $(TILE)/mlse_tile_slow.lib

# the top routes signals up to M7, and M8 and M9 carry the supply only
TOP_SIGNAL_LAYERS := M2-M7
TOP_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(TOP_BUILD) SDC_FILE=constraints/mlse_top.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
TOP_SETTINGS := $(TOP_ENV) $(DONT_USE_CELLS)

$(eval $(call content_stamp,$(TOP_BUILD)/1_synth.sum,$(TOP_JSON) $(TOP_RTL) $(TOP_SDC) $(TILE_LIB) tools/synth.tcl,$(SYNTH_RUN) $(TOP_SETTINGS)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sum
	@test -n "$(TOP_RTL)" || { echo "$(TOP_JSON) lists no rtl"; exit 1; }
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" RTL_INCLUDES="$(TOP_INC)" BLACKBOXES=mlse_tile $(SYNTH_RUN) > $(TOP_BUILD)/1_synth.log 2>&1 || { tail -20 $(TOP_BUILD)/1_synth.log; exit 1; }
	@grep -h 'FLOW-040' $(TOP_BUILD)/1_synth.log

# $(1) stage, $(2) script in flow/mlse_top, $(3) what the stage reads, $(4) settings of the stage's own
top_stage = $(call layout_stage,top,$(TOP_BUILD),$(TOP_ENV),$(TOP_SETTINGS),$(TOP_FLOW) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB),$(1),$(2),$(3),$(4))

$(eval $(call top_stage,2_floorplan,floorplan,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,3_pins,pins,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_pdn,pdn,$(TOP_BUILD)/3_pins.odb))
$(eval $(call top_stage,5_scan,scan,$(TOP_BUILD)/4_pdn.odb))
$(eval $(call top_stage,6_gplace,gplace,$(TOP_BUILD)/5_scan.odb))
$(eval $(call top_stage,7_stitch,stitch,$(TOP_BUILD)/6_gplace.odb))
$(eval $(call top_stage,8_placed,place,$(TOP_BUILD)/7_stitch.odb))

# behind the clock tree every stage repairs and reports the slow and the fast corner together, the tile by its fast view
TILE_FAST_LIB ?= $(TILE)/mlse_tile_fast.lib
TOP_PNR_HOOKS := tools/pnr_top_hooks.tcl
TILE_CLOCK_LATENCY ?= $(TILE)/mlse_tile_slow.latency $(TILE)/mlse_tile_fast.latency
TOP_CLOCKED := FAST_LIB_FILES="$(call corner_libs,FF) $(TILE_FAST_LIB)" PNR_HOOKS=$(PNR_HOOKS) TOP_PNR_HOOKS=$(TOP_PNR_HOOKS) \
  TILE_CLOCK_LATENCY="$(TILE_CLOCK_LATENCY)"
TOP_CLOCKED_FLOW := flow/common/corners.tcl $(PNR_HOOKS) $(TOP_PNR_HOOKS) $(TILE_FAST_LIB) $(TILE_CLOCK_LATENCY)
$(eval $(call top_stage,9_cts,cts,$(TOP_BUILD)/8_placed.odb $(TOP_CLOCKED_FLOW),$(TOP_CLOCKED)))
$(eval $(call top_stage,10_groute,groute,$(TOP_BUILD)/9_cts.odb $(TOP_CLOCKED_FLOW),$(TOP_CLOCKED)))
$(eval $(call top_stage,10_shift,shift,$(TOP_BUILD)/10_groute.odb constraints/mlse_top.shift.sdc $(TOP_CLOCKED_FLOW),$(TOP_CLOCKED) SDC_FILE=constraints/mlse_top.shift.sdc))
$(eval $(call top_stage,11_route,route,$(TOP_BUILD)/10_shift.odb $(TOP_CLOCKED_FLOW),$(TOP_CLOCKED)))
$(eval $(call top_stage,11_eco,eco,$(TOP_BUILD)/11_route.odb $(TOP_CLOCKED_FLOW),$(TOP_CLOCKED)))
$(eval $(call top_stage,12_final,final,$(TOP_BUILD)/11_eco.odb $(TOP_CLOCKED_FLOW),$(TOP_CLOCKED)))

.PHONY: top-synth top-report top-image top-sources check-floorplan check-slvt
top-synth: $(TOP_BUILD)/1_synth.v

# timing, cells, the grid's free tracks in the spine, a global route that is not kept and the drop at planning power
top-report: $(TOP_BUILD)/8_placed.odb $(TOP_BUILD)/mlse_top.power.toml
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/report.log flow/mlse_top/report.tcl > /dev/null
	@cat $(TOP_BUILD)/reports/placed_cells.txt $(TOP_BUILD)/reports/placed_wns.txt $(TOP_BUILD)/reports/placed_tns.txt $(TOP_BUILD)/reports/placed_hold_worst.txt \
	  $(TOP_BUILD)/reports/spine_tracks.txt $(TOP_BUILD)/reports/placed_overflow.txt $(TOP_BUILD)/reports/placed_drop.txt

# cells are drawn only at 0.25 um a pixel or finer, so the picture is cut to 64 colours to stay small
top-image: $(TOP_BUILD)/8_placed.odb
	IMAGE_DEF=$(TOP_BUILD)/8_placed.def IMAGE_FILE=$(TOP_BUILD)/8_placed.png IMAGE_RESOLUTION=0.25 \
	  LEF_FILES="$(LEF_FILES) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(TOP_BUILD)/image.log 2>&1
	convert $(TOP_BUILD)/8_placed.png -colors 64 PNG8:$(TOP_BUILD)/8_placed_small.png

# feed points of both levels' drop analyses, committed in signoff/
$(TOP_BUILD)/mlse_top.power.toml $(TOP_BUILD)/mlse_tile.power.toml &: $(TOP_BUILD)/4_pdn.odb flow/mlse_top/sources.tcl
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/sources.log flow/mlse_top/sources.tcl > /dev/null

top-sources: $(TOP_BUILD)/mlse_top.power.toml
	cp $(TOP_BUILD)/mlse_top.power.toml $(TOP_BUILD)/mlse_tile.power.toml signoff/

check-floorplan: $(TILE)/8_placed.odb $(TOP_BUILD)/8_placed.odb
	python3 scripts/check_floorplan.py tile $(TILE)/8_placed.def --netlist $(TILE)/8_placed.v \
	  --lef $(LEF_FILES) --signal-layers $(SIGNAL_LAYERS) --config flow/mlse_tile/config.tcl
	python3 scripts/check_floorplan.py top $(TOP_BUILD)/8_placed.def --netlist $(TOP_BUILD)/8_placed.v \
	  --lef $(LEF_FILES) $(TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) --config flow/mlse_top/config.tcl

check-slvt: $(TILE)/8_placed.odb $(TOP_BUILD)/8_placed.odb
	python3 scripts/slvt_share.py $(TILE)/8_placed.v $(TOP_BUILD)/8_placed.v

# the routed top with the kit's cell layouts and the tiles' own GDS, streamed with the platform's layer map. The
# technology file names the LEF files relative to the folder of the DEF, which the stream would otherwise lose its vias to
TILE_GDS ?= $(TILE)/final.gds
.PHONY: top-gds top-route-image top-checks top-signoff
top-gds: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/12_final.odb $(TILE_GDS) flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(LEF_FILES) $(TILE_LEF) --reference-dir $(TOP_BUILD)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(TOP_BUILD)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_GDS) -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }

# the routed top at 0.4 um a pixel, cut to 64 colours to stay small
top-route-image: $(TOP_BUILD)/12_final.odb
	IMAGE_DEF=$(TOP_BUILD)/12_final.def IMAGE_FILE=$(TOP_BUILD)/12_final.png IMAGE_RESOLUTION=0.4 \
	  LEF_FILES="$(LEF_FILES) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(TOP_BUILD)/image.log 2>&1
	convert $(TOP_BUILD)/12_final.png -colors 64 PNG8:$(TOP_BUILD)/12_final_small.png

# the picture at the head of the README, the routed top at half that scale
.PHONY: doc-image
doc-image: top-route-image
	convert $(TOP_BUILD)/12_final.png -resize 50% -colors 64 PNG8:doc/layout.png

# floorplan rules, chains and layers of the routed top, and its share of slvt cells
top-checks: $(TOP_BUILD)/12_final.odb
	python3 scripts/check_floorplan.py top $(TOP_BUILD)/12_final.def --netlist $(TOP_BUILD)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) --config flow/mlse_top/config.tcl
	python3 scripts/slvt_share.py $(TOP_BUILD)/12_final.v

# the whole sign-off of the routed top on the tiles' views and GDS, which takes up to an hour
top-signoff: $(TOP_BUILD)/12_final.odb $(TOP_BUILD)/final.gds $(TILE_VIEWS)
	$(SIGNOFF) run signoff/mlse_top.toml --out $(BUILD)/signoff_top

# abstract and timing views of the routed top for chip integration, one corner a session, each with the tile's view of its corner
TOP_VIEWS := $(TOP_BUILD)/mlse_top.lef $(foreach view,slow typical fast,$(TOP_BUILD)/mlse_top_$(view).lib)
.PHONY: top-views
top-views: $(TOP_VIEWS)
$(eval $(call content_stamp,$(TOP_BUILD)/views.sum,$(TOP_BUILD)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TOP_SDC) $(TILE_VIEWS),$(PNR_RUN) $(TOP_SETTINGS)))
$(TOP_VIEWS) &: $(TOP_BUILD)/views.sum
	$(TOP_ENV) VIEW=slow $(PNR_RUN) -log $(TOP_BUILD)/views_slow.log flow/common/views.tcl > /dev/null
	$(TOP_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT) $(TILE)/mlse_tile_typical.lib" $(PNR_RUN) -log $(TOP_BUILD)/views_typical.log flow/common/views.tcl > /dev/null
	$(TOP_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF) $(TILE_FAST_LIB)" $(PNR_RUN) -log $(TOP_BUILD)/views_fast.log flow/common/views.tcl > /dev/null
