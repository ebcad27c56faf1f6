# runs repeat exactly only at a fixed thread count
THREADS := 6

SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -h 'FLOW-040'

PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := tools/pnr_hooks.tcl
TIMER_HOOKS := tools/pnr_timer_hooks.tcl

SIM := poppy

EQUIV := eqcheck
EQUIV_RUN = tools/eqcheck.sh

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  $$tool --version 2>/dev/null | head -1 | grep . || { echo "$$tool is not installed"; exit 1; }; \
	done
