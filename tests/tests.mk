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
