# the aimed CTRL writes of freeze_meet and freeze_busy against the window ends of the patched top, at 1.176 ns on
# the released vectors and at 1.052 ns on the grade's
.PHONY: freeze-windows
freeze-windows: freeze-source grade-vectors
	tests/freeze_windows.sh --work $(BUILD)/freeze_windows

# the bad copies of the spare check and the chain check made of the routed spare top, as make spare-faults makes
# them of the spare tile
.PHONY: spare-faults-top
spare-faults-top: $(TOP_SPARE)/12_final.odb
	tests/spare_faults.sh $(SPARE_CHECKS)/faults_top top $(TOP_SPARE)/12_final.def $(TOP_SPARE)/12_final.v \
	  flow/mlse_top_spare/config.tcl $(LEF_FILES) $(TOP_SPARE_TILE_LEF)

# clock arrival at every register of the spare top against its rehearsal, at SS and FF, one corner a session with the
# spare tile's view: the rehearsal routes the clock leaf of the spare flip-flop that it stitches
.PHONY: top-rehearsal-arrivals
top-rehearsal-arrivals: $(TOP_REHEARSAL)/final.gds $(TOP_SPARE)/12_final.odb
	@mkdir -p $(SPARE_CHECKS)
	for corner in SS FF; do \
	  libraries="$(call corner_libs,SS) $(TILE_SPARE)/mlse_tile_slow.lib"; \
	  [ $$corner = FF ] && libraries="$(call corner_libs,FF) $(TILE_SPARE)/mlse_tile_fast.lib"; \
	  for level in $(TOP_SPARE) $(TOP_REHEARSAL); do \
	    $(TOP_SPARE_ENV) LIB_FILES="$$libraries" ARRIVAL_DB=$$level/12_final.odb ARRIVAL_SPEF=$$level/12_final.spef \
	      ARRIVAL_FILE=$(SPARE_CHECKS)/arrivals_$$(basename $$level)_$$corner.tsv \
	      $(PNR_RUN) -log $(SPARE_CHECKS)/arrivals_$$(basename $$level)_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  done; \
	  python3 scripts/compare_arrivals.py $(SPARE_CHECKS)/arrivals_mlse_top_spare_$$corner.tsv \
	    $(SPARE_CHECKS)/arrivals_mlse_top_rehearsal_$$corner.tsv --tolerance $(SPARE_ARRIVAL_TOLERANCE) || exit 1; \
	done

# the floorplan and chain check with the synchronisers' rule on the spare top of release 1.3, whose six first stages
# are scan flip-flops on chains: it must fail, and on exactly those twelve faults
.PHONY: synchroniser-fault
synchroniser-fault: $(TOP_SPARE)/12_final.odb
	@mkdir -p $(FIX_CHECKS)
	python3 scripts/check_floorplan.py top $(TOP_SPARE)/12_final.def --netlist $(TOP_SPARE)/12_final.v --stage final \
	  --lef $(LEF_FILES) $(TOP_SPARE_TILE_LEF) --signal-layers $(TOP_SIGNAL_LAYERS) \
	  --config flow/mlse_top/config.tcl flow/mlse_top_fix/config.tcl > $(FIX_CHECKS)/synchroniser_fault.txt; \
	  status=$$?; cat $(FIX_CHECKS)/synchroniser_fault.txt; \
	  faults=$$(grep -c '^top: synchroniser first stage .* \(is the scan flip-flop\|is on a chain\)' $(FIX_CHECKS)/synchroniser_fault.txt); \
	  if [ $$status -ne 0 ] && [ $$faults -eq 12 ] && grep -q '^FLOORPLAN FAIL top: 12 faults$$' $(FIX_CHECKS)/synchroniser_fault.txt; then \
	    echo "synchroniser fault: the check fails on the spare top as it must"; \
	  else echo "synchroniser fault: the check did not fail on the six first stages alone"; exit 1; fi
