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

# the floorplan and chain check with the synchronisers' rule on the grade's top of release 1.2 is in
# flow/mlse_top_950_fix/rules.mk (grade-synchroniser-fault). Here the bench run window_lowered of the mended grade's
# vectors on release 1.1's rtl and bench, which keep the old window rule: the bench must fail on it
WINDOW_FAULT := $(BUILD)/window_fault
.PHONY: grade-window-fault
grade-window-fault: $(FREEZE_SOURCE)/patched grade-fix-vectors
	@mkdir -p $(WINDOW_FAULT)
	tools/freeze_windows_sim.sh $(WINDOW_FAULT) mlse_tb 1 $(FREEZE_RTL) $(FREEZE_SOURCE)/tb/mlse_tb.sv \
	  +test=window_lowered +cases=$(GRADE_FIX_CASES) +period_ns=$(GRADE_CLK_NS) > $(WINDOW_FAULT)/fault.txt 2>&1; \
	  status=$$?; cat $(WINDOW_FAULT)/fault.txt; \
	  if [ $$status -ne 0 ] && grep -q 'BENCH FAIL .*run window_lowered' $(WINDOW_FAULT)/sim.log \
	    && ! grep -q 'BENCH PASS' $(WINDOW_FAULT)/sim.log; then \
	    echo "window fault: window_lowered fails on release 1.1's rtl at $(GRADE_CLK_NS) ns as it must"; \
	  else echo "window fault: window_lowered did not fail on release 1.1's rtl"; exit 1; fi
