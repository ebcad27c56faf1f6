# the aimed CTRL writes of freeze_meet and freeze_busy against the window ends of the patched top, at 1.176 ns on
# the released vectors and at 1.052 ns on the grade's
.PHONY: freeze-windows
freeze-windows: freeze-source grade-vectors
	tests/freeze_windows.sh --work $(BUILD)/freeze_windows
