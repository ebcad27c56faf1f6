# release 1.3: spare cells in the 850 MHz tile, as an ECO on the released routed tile in its outline and on its pins
TILE_SPARE := $(BUILD)/mlse_tile_spare
TILE_SPARE_ENV := DESIGN_NAME=mlse_tile RESULTS_DIR=$(TILE_SPARE) SDC_FILE=constraints/mlse_tile.func.sdc
TILE_SPARE_SETTINGS := $(TILE_SPARE_ENV) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
SPARE_FLOW := flow/common/flow.tcl flow/common/corners.tcl flow/common/speed.tcl flow/common/spare.tcl $(TILE_CLOCKED_FLOW)
TILE_SPARE_FLOW := $(SPARE_FLOW) flow/mlse_tile/config.tcl flow/mlse_tile_spare/config.tcl $(TILE_SDC)
TILE_SPARE_CLOCKED := $(TILE_CLOCKED) RELEASED_DB=$(TILE)/12_final.odb \
  RELEASED_SPEF=$(TILE)/12_final.spef RELEASED_DEF=$(TILE)/12_final.def

tile_spare_stage = $(call layout_stage,tile_spare,$(TILE_SPARE),$(TILE_SPARE_ENV),$(TILE_SPARE_SETTINGS),$(TILE_SPARE_FLOW),$(1),$(2),$(3),$(4))
$(eval $(call tile_spare_stage,11_spare,spare,$(TILE)/12_final.odb $(TILE)/12_final.spef $(TILE)/12_final.def \
  scripts/compare_wiring.py,$(TILE_SPARE_CLOCKED)))
$(eval $(call tile_spare_stage,12_final,final,$(TILE_SPARE)/11_spare.odb,$(TILE_CLOCKED)))

.PHONY: tile-spare-gds tile-spare-views tile-spare-signoff tile-spare-checks
tile-spare-gds: $(TILE_SPARE)/final.gds
$(TILE_SPARE)/final.gds: $(TILE_SPARE)/12_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_SPARE)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(TILE_SPARE)
	klayout -zz -rd design_name=mlse_tile -rd in_def=$(TILE_SPARE)/12_final.def -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_SPARE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_SPARE)/gds.log 2>&1 || { tail -20 $(TILE_SPARE)/gds.log; exit 1; }

# the spare tile's views, one corner a session. The abstract must equal the released one byte for byte
TILE_SPARE_VIEWS := $(TILE_SPARE)/mlse_tile.lef $(foreach view,slow typical fast,$(TILE_SPARE)/mlse_tile_$(view).lib)
TILE_SPARE_LATENCY := $(foreach view,slow typical fast,$(TILE_SPARE)/mlse_tile_$(view).latency)
tile-spare-views: $(TILE_SPARE_VIEWS)
$(eval $(call content_stamp,$(TILE_SPARE)/views.sum,$(TILE_SPARE)/12_final.odb flow/common/views.tcl flow/common/flow.tcl $(TILE_SDC),$(PNR_RUN) $(TILE_SPARE_SETTINGS)))
$(TILE_SPARE_VIEWS) $(TILE_SPARE_LATENCY) &: $(TILE_SPARE)/views.sum
	$(TILE_SPARE_ENV) VIEW=slow $(PNR_RUN) -log $(TILE_SPARE)/views_slow.log flow/common/views.tcl > /dev/null
	$(TILE_SPARE_ENV) VIEW=typical LIB_FILES="$(call corner_libs,TT)" $(PNR_RUN) -log $(TILE_SPARE)/views_typical.log flow/common/views.tcl > /dev/null
	$(TILE_SPARE_ENV) VIEW=fast LIB_FILES="$(call corner_libs,FF)" $(PNR_RUN) -log $(TILE_SPARE)/views_fast.log flow/common/views.tcl > /dev/null
	cmp $(TILE)/mlse_tile.lef $(TILE_SPARE)/mlse_tile.lef

tile-spare-signoff: $(TILE_SPARE)/12_final.odb $(TILE_SPARE)/final.gds $(TILE_SPARE_VIEWS)
	$(SIGNOFF) run signoff/mlse_tile_spare.toml -j $(THREADS) --out $(BUILD)/signoff_tile_spare

# the spare tile's own checks: floorplan and chains with the routed utilisation, slvt share, the spares and scan shift
# through its 40 chains, which the spares leave as released
SPARE_CHECKS := $(BUILD)/checks_spare
tile-spare-checks: $(TILE_SPARE)/12_final.odb
	python3 scripts/check_floorplan.py tile $(TILE_SPARE)/12_final.def --netlist $(TILE_SPARE)/12_final.v --stage final \
	  --lef $(LEF_FILES) --signal-layers $(SIGNAL_LAYERS) --config flow/mlse_tile/config.tcl
	python3 scripts/slvt_share.py $(TILE_SPARE)/12_final.v
	python3 scripts/check_spares.py tile $(TILE_SPARE)/12_final.def --lef $(LEF_FILES) --config flow/mlse_tile_spare/config.tcl
	$(MAKE) -j1 scan-shift-tile TILE_NETLIST=$(TILE_SPARE)/12_final.v CHECKS=$(SPARE_CHECKS)

# clock arrival at every register of the released tile against the spare tile, at SS and FF, one corner a session.
# The tree's wiring is held, but the nets routed beside it couple to it anew, so arrivals may move by a few ps, as
# they did in the ECO of release 1.1. Hold at FF is then judged by the sign-off and by flat timing
SPARE_ARRIVAL_TOLERANCE := 5
.PHONY: tile-spare-arrivals
tile-spare-arrivals: $(TILE_SPARE)/12_final.odb $(TILE)/12_final.odb
	@mkdir -p $(SPARE_CHECKS)
	for corner in SS FF; do \
	  libraries="$(call corner_libs,SS)"; [ $$corner = FF ] && libraries="$(call corner_libs,FF)"; \
	  for level in $(TILE) $(TILE_SPARE); do \
	    $(TILE_SPARE_ENV) LIB_FILES="$$libraries" ARRIVAL_DB=$$level/12_final.odb \
	      ARRIVAL_SPEF=$$level/12_final.spef ARRIVAL_CLOCKS=clk ARRIVAL_FILE=$(SPARE_CHECKS)/arrivals_$$(basename $$level)_$$corner.tsv \
	      $(PNR_RUN) -log $(SPARE_CHECKS)/arrivals_$$(basename $$level)_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  done; \
	  python3 scripts/compare_arrivals.py $(SPARE_CHECKS)/arrivals_mlse_tile_$$corner.tsv \
	    $(SPARE_CHECKS)/arrivals_mlse_tile_spare_$$corner.tsv --tolerance $(SPARE_ARRIVAL_TOLERANCE) || exit 1; \
	done

# the checks that the spare levels add, each seen to fail on a bad copy: the spare and chain checks on copies of the
# routed spare tile, and the final check of unclocked pins on a flip-flop that is no spare
.PHONY: spare-faults
spare-faults: $(TILE_SPARE)/12_final.odb
	tests/spare_faults.sh $(SPARE_CHECKS)/faults_tile tile $(TILE_SPARE)/12_final.def $(TILE_SPARE)/12_final.v \
	  flow/mlse_tile_spare/config.tcl $(LEF_FILES)
	$(TILE_SPARE_ENV) $(TILE_CLOCKED) FAULT_DB=$(TILE_SPARE)/12_final.odb FAULT_DIR=$(SPARE_CHECKS)/faults_tile \
	  $(PNR_RUN) -log $(SPARE_CHECKS)/faults_tile/unclocked.log tests/unclocked_fault.tcl > /dev/null
	@grep -h "fails as it must" $(SPARE_CHECKS)/faults_tile/unclocked.log
