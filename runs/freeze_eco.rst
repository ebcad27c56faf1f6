CTRL.FREEZE as an ECO
=====================

Run top-20 is release 1.1: CTRL bit 3 (FREEZE), asked for by chip integration, added to the routed top of release 1.0 (run top-19) by a scripted stage, with the tiles as released. The RTL, the model and the bench of release 1.0 stay as they are. The change is the patch ``eco/freeze.patch``, which make applies to a copy under ``build/mlse_top_freeze/source``, and the ECO'd top is signed off by its own configuration, ``signoff/mlse_top_freeze.toml``, with the locked limits of the top, a ``[frozen]`` table whose start is the routed DEF of top-19, and goals on the patch's size.

The patch
---------

FREEZE is a register of its own on each side of the APB crossing (``freeze_apb``, ``freeze_clk``), written and moved with CTRL, and the estimator samples it into ``freeze_snapshot`` at the window end with the other configuration fields. The snapshot holds ``writing`` low and stops the flip, so a frozen window end writes no table entry and leaves bank, mode and hysteresis as they are. CTRL bit 3 reads ``freeze_apb``. A first version widened ``ctrl_apb`` and ``ctrl_clk`` to eight bits, which moved WINDOW_LOG2 from bits 6:3 to 7:4 of both registers. The released registers ``ctrl_apb[3]`` to ``ctrl_apb[6]`` would then have held other fields under their old names, so the separate registers replaced it before any layout work (review row F-3).

The bench gained six directed runs, which share one of the sign-off's twelve run entries, and the model nine self-tests. The interface specification states the outcome of every case (section Frozen tables). While the runs were written they were tried on scratch copies of the patched RTL with one fault each, which are not kept:

================================================  ===================================================
RTL                                               Runs that fail
================================================  ===================================================
release 1.0, without FREEZE                       hold, fallback, core_reset, apb_reset, meet, busy
flip gated by FREEZE as it stands, not sampled    meet, busy
table writes gated by FREEZE as it stands         meet
mode updated at a frozen window end               hold
FREEZE kept through an APB reset                  apb_reset
FREEZE a cycle behind the rest of CTRL            meet
CTRL bit 3 not read back                          hold, core_reset
table entries written while frozen                none (not visible at the ports)
================================================  ===================================================

The first version of ``freeze_busy`` passed on the RTL of release 1.0, because it accepted either outcome of every window end that its writes could meet. Its writes now also change the forced mode, so that a window end that ignored FREEZE flips to a mode that no legal outcome has.

The ECO stage
-------------

``flow/mlse_top_freeze/rules.mk`` synthesises the patched top as the released one was synthesised, and ``flow/eco/cones.py`` compares the two synthesised netlists end by end: every register input and output port. The patched synthesis gave 604 ends a cone of other gates than before, from the same RTL, so a comparison of structure alone would have copied about 1,400 cells (review row F-4). Of those 604, the 6 whose function differs on 10,000 random patterns of register outputs and ports are the patch's ends, with the 3 new registers:

::

    ends whose cone was synthesized anew 604, of which 6 differ on 10000 random patterns
    changed ends 12
      apb_rdata[3] (output port)
      u_tail_estimator.bank_current$_DFFE_PP_ D
      u_tail_estimator.flip_request$_DFF_P_ D
      u_tail_estimator.mode_current[0]$_DFFE_PP_ D
      u_tail_estimator.mode_current[1]$_DFFE_PP_ D
      u_tail_estimator.writing$_DFFE_PP_ D
      (and D and CLK of freeze_apb, freeze_clk and freeze_snapshot)

Each changed cone is copied from the patched netlist down to nets of the same function that the routed database still holds (40 were reused), or to register outputs and ports. The stage (``flow/mlse_top_freeze/eco.tcl``) then works on the routed database of top-19 with every released cell locked: it removes the fill, creates the 38 copied gates and the 3 scan flip-flops, reconnects the 6 changed ends (at the head of their hold and repair buffers), removes the 8 gates that the old ends leave without a load, places the new cells where their nets lead and legalises them alone, routes, fills and extracts. Each new flip-flop takes the clock leaf, scan enable and chain place of the nearest scan flip-flop on its clock, and goes into the chain just ahead of it, so the shift link between them is on one leaf. Three top chains grow by one flip-flop, to 275 or 276.

The first route of the patch cost 80 ps of setup at SS (98.1 to 17.8 ps in the flow's own timing): the copied reset logic of the estimator's registers loaded the root net of the core reset's buffer tree (``_11297_``) 150 um from its driver. A copied gate now takes a released net from the nearest buffer of that net's tree, and setup came back to the released figure. Repair of the nets that the patch touched (every released cell and net held) then found nothing to do.

The router loads the released wiring and may move it for the new pins. Rerouted in full, the three clock leaves that gained a sink kept only about half of their wire segments. Nets that only gain pins now keep their wiring and the router adds the new connections (291 of 297 segments of ``clknet_leaf_20_clk`` kept), and the nets that the patch did not touch are routed first and give way last. The router still moved wires of some 600 neighbouring nets near the new cells, which no option of the router held. A non-default rule of double spacing on the patch's own nets, tried to keep them away from neighbours, moved twice as many and was dropped.

=====================================  ==============================================================
Patch                                  Count
=====================================  ==============================================================
cells added                            41: 38 gates copied from the patched synthesis, 3 scan flip-flops
cells removed                          8 gates left without a load
released cells moved or resized        0
nets that the patch touched            120, of which 35 lost a pin and were routed again in full
chains lengthened                      3 (``scan_in[325]``, ``[327]``, ``[328]``), at most 276 flip-flops
=====================================  ==============================================================

Sign-off
--------

The ECO'd top was signed off by ``signoff/mlse_top_freeze.toml`` in the clean build of release 1.1 (record Release 1.1), with the layout that the ECO stage makes from the released database (its DEF is the same, byte for byte, as that of the working build on which the stage was developed). The ``[frozen]`` table keeps pins, pin order, outline, placement and clock tree from the routed DEF of top-19, and names its exceptions: the 8 swept gates and the 3 new flip-flops as sinks of the tree. Equivalence is proved against the synthesis of the patched RTL, and the rtl check against the patched RTL.

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        8 of 8 items passed
    figures: cells_added=41 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=662
    SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults

=============================================  ==================  ==================
Sign-off figure                                top-19 (1.0)        top-20 (1.1)
=============================================  ==================  ==================
setup, SS, functional                          +113.9 ps           +113.9 ps
setup, FF, functional                          +373.7 ps           +373.7 ps
hold, SS, functional / shift                   +23.6 / +4.7 ps     +23.6 / +4.9 ps
hold, FF, functional and shift                 +5.9 ps             +5.9 ps
port skew                                      17.5 ps             17.6 ps
power of the workload, TT                      157.99 mW           158.00 mW
power of the top's own cells (less the tiles)  16.72 mW            16.73 mW
static drop, worst rail                        0.877%           0.878%
cells of the top (placed, without taps)        22,502              22,535
registers                                      5,501               5,504
wire length                                    441,418 um          442,443 um
=============================================  ==================  ==================

The patch changes no path that limits the top. Its own paths are short: the window-end snapshot to the estimator's registers and the new read bit. Power rises by 0.01 mW, within the activity of a bench that never sets FREEZE in its workload run.

.. image:: mlse_top_freeze_eco.png

The spine between x = 135 and 320 um at 0.1 um a pixel, with the 41 added cells marked (``make freeze-image``). The cells stand in groups along the spine, each near the registers and nets that it joins.

Own checks
----------

``make freeze-checks`` on the ECO'd top, with the released tiles:

::

    XCHECK PASS: 240 decision beats, control outputs known after reset
    FLOORPLAN PASS top: 0 faults
    top: 20 chains of 274 to 276 flip-flops
    SLVT PASS build/mlse_top_freeze/12_final.v: 987 of 22535 cells, 4.4% (limit 28%)
    SCAN SHIFT PASS: 340 chains of 165 to 276 flip-flops
    view check: slow: every group within 5 ps, input hold within 8 ps
    view check: typical: every group within 5 ps, input hold within 8 ps
    view check: fast: every group within 5 ps, input hold within 8 ps
    compare arrivals: 5661 clock pins in both, 4 added, 0 removed            (SS)
    compare arrivals: clk: largest change 2.83 ps
    compare arrivals: pclk: largest change 1.94 ps
    compare arrivals: clk: largest change 2.23 ps                            (FF)
    compare arrivals: pclk: largest change 1.72 ps

=============================  ===============  ===============  ===============  ===============
Flat worst slack (ps)          top-19, SS       top-19, FF       top-20, SS       top-20, FF
=============================  ===============  ===============  ===============  ===============
setup, worst                   +31.1            +372.6           +31.1            +373.6
hold, worst                    +14.5            +2.3             +14.5            +2.3
skew over both levels          36.1             28.0             36.2             28.0
=============================  ===============  ===============  ===============  ===============

The three new flip-flops are clocked from leaves of the released tree, and no register of the released top is clocked more than 2.83 ps (SS) or 2.23 ps (FF) away from where it was. The arrivals move because the leaves that gained a sink carry a little more load and the wires routed beside the tree couple to it. ``make freeze-handoff`` compares the top's abstract with the released one byte for byte (equal) and its timing views port group by port group (``scripts/compare_liberty.py``): the worst arc of every group lies within 3.98 ps (SS), 3.59 ps (TT) and 3.76 ps (FF) of the released view's, against the view check's 5 ps. One arc alone moved 5.47 ps at SS (``scan_in[327]`` setup, whose path runs through a delay cell beside wires that the router moved), and CTRL bit 3 itself (``apb_rdata[3]`` from ``apb_addr``) up to 77.8 ps, as its logic changed.

Not checked, and weaknesses
---------------------------

* The router moved wires of about 600 nets that the patch did not touch, near the new cells. Sign-off counts 662 rerouted nets against the 120 that the patch touched (goal at most 1,000, set from the first frozen check of the ECO stage's first version, which counted 723). Their timing is within the figures above.
* The goals on the patch's size were written from the ECO stage's own count of cells before the ECO'd top was first signed off, but the bound on rerouted nets was set after the first frozen check.
* A frozen window end writes no table entry (``cfg_valid`` stays low), which the ports do not show, since the bank that it would have written is written again before it is used. The bench sees only the bank, the mode and the decisions.
* The specification does not fix the cycle in which a window end samples the configuration, so the bench's runs of a FREEZE write in the cycle of a window end and one cycle later accept either outcome of each. They are aimed at the RTL's timing (the window end 94 cycles after the last beat of the window's last block) and passed with the outcome that the specification's rule gives there.
* Mutant 6 of the main draw (``target[0]`` held at 1 for ``freeze_clk``, so FREEZE is copied on every transfer) survives. ``freeze_apb`` changes only with a CTRL write, which copies it anyway, so the two differ only inside an APB reset, which resets both sides. No run from the ports can tell it apart.
* The bench's twelve run entries took 46 s in the sign-off of the patched top, over the 40 s above which sign-off warns that its gate-level and mutant runs slow down.
* An APB reset that lands inside a frozen window end's sequence is allowed for by the model but not aimed at by any run.
