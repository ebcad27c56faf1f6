CHECKS = $(BUILD)/checks

# the tile's routed netlist, and the top's routed one once it exists, else its placed one
TILE_NETLIST = $(TILE)/12_final.v
TILE_SPEF = $(TILE)/12_final.spef
TOP_STAGE = $(if $(wildcard $(TOP_BUILD)/12_final.v),12_final,8_placed)
TOP_NETLIST = $(TOP_BUILD)/$(TOP_STAGE).v
TOP_PARASITICS = $(if $(filter 8_placed,$(TOP_STAGE)),estimated,extracted)
TOP_SPEF = $(if $(filter estimated,$(TOP_PARASITICS)),$(CHECKS)/mlse_top_placed.spef,$(TOP_BUILD)/$(TOP_STAGE).spef)

.PHONY: scan-shift-tile scan-shift-top flat-timing flat-timing-slow flat-timing-fast flat-timing-parasitics

# scan shift through every chain: the tile's 40, and all 340 of the top with the tile's netlist in each tile
scan-shift-tile:
	THREADS=$(THREADS) tools/scan_shift.sh $(CHECKS)/scan_tile tile $(TILE_NETLIST) $(TILE)/scan_chains.tsv

scan-shift-top:
	THREADS=$(THREADS) tools/scan_shift.sh $(CHECKS)/scan_top top $(TOP_NETLIST) $(TOP_BUILD)/scan_chains.tsv \
	  $(TILE_NETLIST) $(TILE)/scan_chains.tsv

# flat timing of the top with its eight tiles, one corner a session
flat-timing: flat-timing-slow flat-timing-fast

flat-timing-parasitics:
	@mkdir -p $(CHECKS)
	$(if $(filter estimated,$(TOP_PARASITICS)),@$(TOP_ENV) PLACED_DB=$(TOP_BUILD)/$(TOP_STAGE).odb SPEF_FILE=$(TOP_SPEF) \
	  $(PNR_RUN) -log $(CHECKS)/placed_parasitics.log scripts/placed_parasitics.tcl > /dev/null \
	  || { tail -5 $(CHECKS)/placed_parasitics.log; exit 1; })

flat-timing-slow: FLAT_LIBRARY_CORNER = SS
flat-timing-fast: FLAT_LIBRARY_CORNER = FF
flat-timing-slow flat-timing-fast: flat-timing-%: flat-timing-parasitics
	@TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TOP_PARASITICS=$(TOP_PARASITICS) TILE_NETLIST=$(TILE_NETLIST) \
	  TILE_SPEF=$(TILE_SPEF) SDC_FILE=constraints/mlse_top.func.sdc CORNER=$* REPORT_DIR=$(CHECKS)/flat_$* \
	  LIB_FILES="$(call corner_libs,$(FLAT_LIBRARY_CORNER))" \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$*.log 2>&1 || { tail -5 $(CHECKS)/flat_timing_$*.log; exit 1; }
	@grep -v '^read \|^wrote \|^generated-by' $(CHECKS)/flat_timing_$*.log
