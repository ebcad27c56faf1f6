# rehearsal of a metal-only change on a copy of the spare top: an inverter pair on a net in the spine's busiest window
# and a spare flip-flop stitched into a chain, by spares of the nearest group and wires alone
TOP_REHEARSAL := $(BUILD)/mlse_top_rehearsal
TOP_REHEARSAL_ENV := DESIGN_NAME=mlse_top RESULTS_DIR=$(TOP_REHEARSAL) SDC_FILE=constraints/mlse_top.func.sdc \
  LIB_FILES="$(LIB_FILES) $(TOP_SPARE_TILE_LIB)" LEF_FILES="$(LEF_FILES) $(TOP_SPARE_TILE_LEF)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M7
TOP_REHEARSAL_SETTINGS := $(TOP_REHEARSAL_ENV) $(DONT_USE_CELLS)
$(eval $(call layout_stage,top_rehearsal,$(TOP_REHEARSAL),$(TOP_REHEARSAL_ENV),$(TOP_REHEARSAL_SETTINGS),$(TOP_SPARE_FLOW) \
  $(REHEARSAL_FLOW) flow/mlse_top_rehearsal/config.tcl,12_final,rehearsal,$(TOP_SPARE)/12_final.odb $(TOP_SPARE)/12_final.spef \
  $(TOP_SPARE)/12_final.def,$(TOP_SPARE_CLOCKED) SPARE_DB=$(TOP_SPARE)/12_final.odb SPARE_SPEF=$(TOP_SPARE)/12_final.spef \
  SPARE_DEF=$(TOP_SPARE)/12_final.def))

.PHONY: top-rehearsal top-rehearsal-signoff
top-rehearsal: $(TOP_REHEARSAL)/final.gds
$(TOP_REHEARSAL)/final.gds: $(TOP_REHEARSAL)/12_final.odb $(TILE_SPARE)/final.gds flow/mlse_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_REHEARSAL)/klayout.lyt --lef-files $(LEF_FILES) $(TOP_SPARE_TILE_LEF) --reference-dir $(TOP_REHEARSAL)
	klayout -zz -rd design_name=mlse_top -rd in_def=$(TOP_REHEARSAL)/12_final.def -rd cell_gds="$(TILE_GDS_CELLS)" \
	  -rd block_names=mlse_tile -rd block_gds=$(TILE_SPARE)/final.gds -rd tech_file=$(TOP_REHEARSAL)/klayout.lyt -rd out_file=$@ \
	  -r flow/mlse_top/stream.py > $(TOP_REHEARSAL)/gds.log 2>&1 || { tail -20 $(TOP_REHEARSAL)/gds.log; exit 1; }

top-rehearsal-signoff: $(TOP_REHEARSAL)/final.gds $(FREEZE_SOURCE)/patched
	$(SIGNOFF) run signoff/mlse_top_rehearsal.toml --only $(REHEARSAL_CHECKS) --out $(BUILD)/signoff_top_rehearsal
