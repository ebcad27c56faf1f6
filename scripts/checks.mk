CHECKS = $(BUILD)/checks

# the constraints of the top that flat timing and the view check read
FLAT_SDC = constraints/mlse_top.func.sdc

# the tile's routed netlist, and the top's routed one once it exists, else its placed one
TILE_NETLIST = $(TILE)/12_final.v
TILE_SPEF = $(TILE)/12_final.spef
TILE_CHAINS = $(TILE)/scan_chains.tsv
TOP_CHAINS = $(TOP_BUILD)/scan_chains.tsv
TILE_VIEW_DIR = $(TILE)
TOP_STAGE = $(if $(wildcard $(TOP_BUILD)/12_final.v),12_final,8_placed)
TOP_NETLIST = $(TOP_BUILD)/$(TOP_STAGE).v
TOP_PARASITICS = $(if $(filter 8_placed,$(TOP_STAGE)),estimated,extracted)
TOP_SPEF = $(if $(filter estimated,$(TOP_PARASITICS)),$(CHECKS)/mlse_top_placed.spef,$(TOP_BUILD)/$(TOP_STAGE).spef)

.PHONY: scan-shift-tile scan-shift-top flat-timing flat-timing-slow flat-timing-fast flat-timing-parasitics

# scan shift through every chain: the tile's 40, and all 340 of the top with the tile's netlist in each tile
scan-shift-tile:
	THREADS=$(THREADS) tools/scan_shift.sh $(CHECKS)/scan_tile tile $(TILE_NETLIST) $(TILE_CHAINS)

scan-shift-top:
	THREADS=$(THREADS) tools/scan_shift.sh $(CHECKS)/scan_top top $(TOP_NETLIST) $(TOP_CHAINS) \
	  $(TILE_NETLIST) $(TILE_CHAINS)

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
	  TILE_SPEF=$(TILE_SPEF) SDC_FILE=$(FLAT_SDC) CORNER=$* REPORT_DIR=$(CHECKS)/flat_$* \
	  LIB_FILES="$(call corner_libs,$(FLAT_LIBRARY_CORNER))" TIMER_HOOKS=$(TIMER_HOOKS) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$*.log 2>&1 || { tail -5 $(CHECKS)/flat_timing_$*.log; exit 1; }
	@grep -v '^read \|^wrote \|^generated-by' $(CHECKS)/flat_timing_$*.log

# the top's Liberty views against flat timing of the routed top, port group by port group, one corner a session.
# the view lumps an input's net into its pin capacitance, where the driving cell of the constraints is some 6 ps
# slower than on the extracted net, so input hold may read up to 8 ps better in the view
VIEW_CHECK_TOLERANCE := 5
VIEW_CHECK_INPUT_HOLD_TOLERANCE := 8
VIEW_CHECK_ENV = TOP_NETLIST=$(TOP_BUILD)/12_final.v TOP_SPEF=$(TOP_BUILD)/12_final.spef TILE_NETLIST=$(TILE_NETLIST) \
  TILE_SPEF=$(TILE_SPEF) SDC_FILE=$(FLAT_SDC) TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
  INPUT_HOLD_TOLERANCE=$(VIEW_CHECK_INPUT_HOLD_TOLERANCE) REPORT_DIR=$(CHECKS)/view_$* CORNER=$* \
  VIEW_LATENCY=$(TOP_BUILD)/mlse_top_$*.latency
VIEW_CHECK_LOG = $(CHECKS)/view_check_$*

.PHONY: view-check view-check-slow view-check-typical view-check-fast
view-check: view-check-slow view-check-typical view-check-fast

# the mean arrival on the top with the tiles' views, flat timing of both levels, then the view in a wrapper
view-check-slow: VIEW_LIBRARY_CORNER = SS
view-check-typical: VIEW_LIBRARY_CORNER = TT
view-check-fast: VIEW_LIBRARY_CORNER = FF
view-check-slow view-check-typical view-check-fast: view-check-%:
	@mkdir -p $(CHECKS)/view_$*
	@rm -f $(CHECKS)/view_$*/*.tsv
	@$(VIEW_CHECK_ENV) SIDE=latency LIB_FILES="$(call corner_libs,$(VIEW_LIBRARY_CORNER)) $(TILE_VIEW_DIR)/mlse_tile_$*.lib" \
	  $(PNR_RUN) scripts/view_check.tcl > $(VIEW_CHECK_LOG)_latency.log 2>&1 || { tail -5 $(VIEW_CHECK_LOG)_latency.log; exit 1; }
	@$(VIEW_CHECK_ENV) SIDE=flat LIB_FILES="$(call corner_libs,$(VIEW_LIBRARY_CORNER))" \
	  $(PNR_RUN) scripts/view_check.tcl > $(VIEW_CHECK_LOG)_flat.log 2>&1 || { tail -5 $(VIEW_CHECK_LOG)_flat.log; exit 1; }
	@$(VIEW_CHECK_ENV) SIDE=view LIB_FILES="$(call corner_libs,$(VIEW_LIBRARY_CORNER))" VIEW_LIB=$(TOP_BUILD)/mlse_top_$*.lib \
	  $(PNR_RUN) scripts/view_check.tcl > $(VIEW_CHECK_LOG)_view.log 2>&1; status=$$?; \
	  grep -v '^read \|^wrote \|^generated-by\|^\[' $(VIEW_CHECK_LOG)_view.log; exit $$status
