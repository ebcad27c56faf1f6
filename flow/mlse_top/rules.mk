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

# $(1) stage, $(2) script in flow/mlse_top, $(3) what the stage reads
define top_stage
$(eval $(call content_stamp,$(TOP_BUILD)/$(1).sum,flow/mlse_top/$(2).tcl $(3) $(TOP_FLOW) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB),$(PNR_RUN) $(TOP_SETTINGS)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sum
	$(TOP_ENV) $$(PNR_RUN) -log $(TOP_BUILD)/$(1).log flow/mlse_top/$(2).tcl > /dev/null
.PHONY: top-$(2)
top-$(2): $(TOP_BUILD)/$(1).odb
endef

$(eval $(call top_stage,2_floorplan,floorplan,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,3_pins,pins,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_pdn,pdn,$(TOP_BUILD)/3_pins.odb))
$(eval $(call top_stage,5_scan,scan,$(TOP_BUILD)/4_pdn.odb))
$(eval $(call top_stage,6_gplace,gplace,$(TOP_BUILD)/5_scan.odb))
$(eval $(call top_stage,7_stitch,stitch,$(TOP_BUILD)/6_gplace.odb))
$(eval $(call top_stage,8_placed,place,$(TOP_BUILD)/7_stitch.odb))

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
