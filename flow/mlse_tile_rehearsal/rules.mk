# rehearsal of a metal-only change on a copy of the spare tile: an inverter pair on a net in the densest window and a
# spare flip-flop stitched into a chain, by spares of the nearest group and wires alone
TILE_REHEARSAL := $(BUILD)/mlse_tile_rehearsal
TILE_REHEARSAL_ENV := DESIGN_NAME=mlse_tile RESULTS_DIR=$(TILE_REHEARSAL) SDC_FILE=constraints/mlse_tile.func.sdc
TILE_REHEARSAL_SETTINGS := $(TILE_REHEARSAL_ENV) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
REHEARSAL_FLOW := flow/common/metal_eco.tcl flow/common/rehearsal.tcl scripts/compare_wiring.py
$(eval $(call layout_stage,tile_rehearsal,$(TILE_REHEARSAL),$(TILE_REHEARSAL_ENV),$(TILE_REHEARSAL_SETTINGS),$(TILE_SPARE_FLOW) \
  $(REHEARSAL_FLOW) flow/mlse_tile_rehearsal/config.tcl,12_final,rehearsal,$(TILE_SPARE)/12_final.odb $(TILE_SPARE)/12_final.spef \
  $(TILE_SPARE)/12_final.def,$(TILE_CLOCKED) SPARE_DB=$(TILE_SPARE)/12_final.odb SPARE_SPEF=$(TILE_SPARE)/12_final.spef \
  SPARE_DEF=$(TILE_SPARE)/12_final.def))

.PHONY: tile-rehearsal tile-rehearsal-signoff
tile-rehearsal: $(TILE_REHEARSAL)/final.gds
$(TILE_REHEARSAL)/final.gds: $(TILE_REHEARSAL)/12_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_REHEARSAL)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(TILE_REHEARSAL)
	klayout -zz -rd design_name=mlse_tile -rd in_def=$(TILE_REHEARSAL)/12_final.def -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_REHEARSAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_REHEARSAL)/gds.log 2>&1 || { tail -20 $(TILE_REHEARSAL)/gds.log; exit 1; }

# the sign-off groups that show a metal-only change: the frozen base layers, routing, equivalence, timing and the decks
REHEARSAL_CHECKS := frozen,routing,equiv,timing,drc,lvs
tile-rehearsal-signoff: $(TILE_REHEARSAL)/final.gds
	$(SIGNOFF) run signoff/mlse_tile_rehearsal.toml --only $(REHEARSAL_CHECKS) -j $(THREADS) --out $(BUILD)/signoff_tile_rehearsal
