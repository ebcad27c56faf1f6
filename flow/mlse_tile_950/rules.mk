# release 1.2: the 950 MHz speed grade. The tile is a speed ECO on the released routed tile, in its outline and on
# its pins, with the grade's constraints
TILE_950 := $(BUILD)/mlse_tile_950
TILE_950_SDC := constraints/mlse_tile_950.func.sdc constraints/mlse_common.sdc
TILE_950_ENV := DESIGN_NAME=mlse_tile RESULTS_DIR=$(TILE_950) SDC_FILE=constraints/mlse_tile_950.func.sdc
TILE_950_SETTINGS := $(TILE_950_ENV) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
TILE_950_FLOW := flow/common/flow.tcl flow/common/corners.tcl flow/common/speed.tcl flow/mlse_tile/config.tcl flow/mlse_tile_950/config.tcl \
  $(TILE_950_SDC) $(TILE_CLOCKED_FLOW)
GRADE_PNR_HOOKS := tools/pnr_grade_hooks.tcl
TILE_950_CLOCKED := $(TILE_CLOCKED) GRADE_PNR_HOOKS=$(GRADE_PNR_HOOKS) RELEASED_DB=$(TILE)/12_final.odb \
  RELEASED_SPEF=$(TILE)/12_final.spef

tile_950_stage = $(call layout_stage,tile_950,$(TILE_950),$(TILE_950_ENV),$(TILE_950_SETTINGS),$(TILE_950_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call tile_950_stage,10_speed,speed,$(TILE)/12_final.odb $(TILE)/12_final.spef,$(TILE_950_CLOCKED)))
$(eval $(call tile_950_stage,11_route,repair,$(TILE_950)/10_speed.odb $(GRADE_PNR_HOOKS),$(TILE_950_CLOCKED)))
$(eval $(call tile_950_stage,12_final,final,$(TILE_950)/11_route.odb flow/mlse_tile/final.tcl,$(TILE_CLOCKED)))

.PHONY: tile-950-gds tile-950-views tile-950-signoff tile-950-checks
tile-950-gds: $(TILE_950)/final.gds
$(TILE_950)/final.gds: $(TILE_950)/12_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_950)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(TILE_950)
	klayout -zz -rd design_name=mlse_tile -rd in_def=$(TILE_950)/12_final.def -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_950)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_950)/gds.log 2>&1 || { tail -20 $(TILE_950)/gds.log; exit 1; }

# the grade's views, one corner a session. The abstract must equal the released one byte for byte
TILE_950_VIEWS := $(TILE_950)/mlse_tile.lef $(foreach view,slow typical fast,$(TILE_950)/mlse_tile_$(view).lib)
TILE_950_LATENCY := $(foreach view,slow typical fast,$(TILE_950)/mlse_tile_$(view).latency)
tile-950-views: $(TILE_950_VIEWS)
$(eval $(call content_stamp,$(TILE_950)/views.sum,$(TILE_950)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TILE_950_SDC),$(PNR_RUN) $(TILE_950_SETTINGS)))
$(TILE_950_VIEWS) $(TILE_950_LATENCY) &: $(TILE_950)/views.sum
	$(TILE_950_ENV) VIEW=slow $(PNR_RUN) -log $(TILE_950)/views_slow.log flow/common/views.tcl > /dev/null
	$(TILE_950_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT)" $(PNR_RUN) -log $(TILE_950)/views_typical.log flow/common/views.tcl > /dev/null
	$(TILE_950_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF)" $(PNR_RUN) -log $(TILE_950)/views_fast.log flow/common/views.tcl > /dev/null
	cmp $(TILE)/mlse_tile.lef $(TILE_950)/mlse_tile.lef

tile-950-signoff: $(TILE_950)/12_final.odb $(TILE_950)/final.gds $(TILE_950_VIEWS)
	$(SIGNOFF) run signoff/mlse_tile_950.toml -j $(THREADS) --out $(BUILD)/signoff_tile_950

# utilisation, chains and layers of the grade's routed tile, and its share of slvt cells
tile-950-checks: $(TILE_950)/12_final.odb
	python3 scripts/check_floorplan.py tile $(TILE_950)/12_final.def --netlist $(TILE_950)/12_final.v --stage final \
	  --lef $(LEF_FILES) --signal-layers $(SIGNAL_LAYERS) --config flow/mlse_tile/config.tcl
	python3 scripts/slvt_share.py $(TILE_950)/12_final.v

# the grade's routed tile at 0.25 um a pixel, for the run record
.PHONY: tile-950-image
tile-950-image: $(TILE_950)/12_final.odb
	IMAGE_DEF=$(TILE_950)/12_final.def IMAGE_FILE=$(TILE_950)/12_final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(TILE_950)/image.log 2>&1
	convert $(TILE_950)/12_final.png -resize 50% -colors 64 -define png:exclude-chunks=date,time PNG8:$(TILE_950)/12_final_small.png
