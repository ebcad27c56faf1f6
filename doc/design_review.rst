Design review
=============

The plan was examined for failing cases before design work, with only the requirements and the plan to hand, and again later in a second reading of the same two documents. Each row gives the failing case that was shown, its severity, the fix that the design carries (or the reason for none) and the test or run that covers it. The status column says whether that test or run has been run on the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Tables were rebuilt only on a mode change, so a forced mode on an ISI channel ran on the reset table for ever, and a zero reset table tied every candidate.
     - high
     - The estimator rewrites the inactive bank and flips at every window end. A core reset loads both banks with the slicer table of ``SLICER.H0``.
     - bench run with a forced mode on an ISI channel, decisions against the model after adaptation; core reset during a table rewrite
     - run: bench runs mode_full and core_reset pass
   * - DR-2
     - A reduced-mode ACS with two compare levels in series needs about 1,480 ps at SS against 1,176 ps.
     - high
     - Every mode selects in one comparator level. Reduced mode forms all 28 pairwise compares of its eight candidates at once and derives winners and kept states by logic.
     - synthesis and placement of the ACS alone at SS in each mode; placed tile timing within 5% of the period
     - run: ACS unit (acs_unit) and placed tile tile-2, WNS 0
   * - DR-3
     - The ``clk``-side configuration followed neither reset alone, and writes during a core reset were never acknowledged.
     - high
     - The ``clk``-side copy and the ``clk`` half of each handshake are reset by ``presetn`` synchronised into ``clk``. A core reset keeps the configuration.
     - bench runs of each reset alone in mid-traffic, APB reset during a write, writes during a core reset, and an access in the first cycle after each reset
     - run: bench runs core_reset, apb_reset, config_writes pass
   * - DR-4
     - With overlapping blocks at 4 engines, a new block's beat overwrote unread positions of the running block.
     - high
     - With the framing of R2-1 an engine's next block arrives at least 78 beats after its current one was complete, so no write can meet an unread position at 4 to 6 engines. An assertion in every engine checks every buffer write.
     - the engine's buffer assertion in every bench run
     - run: the assertion holds in all bench runs
   * - DR-5
     - Correlation sums read samples from buffer positions already refilled by the next block.
     - medium
     - A delay line carries each sample to the sums.
     - full-rate bench run, TAPS and TAIL_ENERGY against the model
     - run: bench runs workload and mode_full pass
   * - DR-6
     - Block 0 warmed up on flip-flops that were never written.
     - medium
     - With the framing of R2-1 every block, block 0 included, carries its own eight warm-up samples, so no position is read before it is written.
     - four-state simulation after reset; first block after each reset against the model; gate-level runs from random starts
     - run: four-state check, core_reset, and the gate-level runs of both levels from random starts (tile-10, top-19)
   * - DR-7
     - Clock gates were closed during the synchronous reset, so gated registers never saw their reset.
     - medium
     - Every functional clock gate is open while its reset is asserted.
     - four-state simulation after reset; gate-level runs from random starts and from all ones
     - run: four-state check and the gate-level runs of both levels from random starts and all ones (tile-10, top-19)
   * - DR-8
     - Sizing ``ENGINES`` by cell count could pick 4 engines, which overran at full rate with overlapping blocks.
     - high
     - The sizing rule stays. With the framing of R2-1, 4 engines also take the full input rate without overrun, so the rule can pick any size from 4 to 6.
     - first synthesis count and the ``ENGINES`` choice in the run records; workload run
     - run: sizing record, workload run at 25.6 symbols a cycle
   * - DR-9
     - Tile scan wires along the spine filled about 93% of its tracks.
     - medium
     - Each tile's scan pins stand over its own column, so tile chains cross the spine north to south.
     - the top's global-route congestion map
     - run: zero global-route overflow at a 20 um spine, placed (top-9) and routed (top-14 to top-19)
   * - DR-10
     - The tile's M6 between the top's M7 straps was counted at neither level.
     - medium
     - The M7 straps are on a fixed pitch aligned to the tile grid, and the tile's own drop run is fed at those crossing points.
     - sign-off drop analysis at both levels with those sources
     - run: tile drop 0.42% fed at the M7 crossing points, top drop 0.81% (VDD) and 0.88% (VSS) fed at the bumps (tile-10, top-19)
   * - DR-11
     - A tile sized to 52% at scan insertion ends near 56% after routing.
     - medium
     - The core is sized so that the final cell area is 52%, about 48% after scan insertion.
     - the project's utilisation check on the placed and routed tile
     - run: placed 50.0% (tile-2), routed 52.0% (tile-7 to tile-10)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A copy receives only its own blocks, so with blocks that overlap inside its own stream, block ``k`` warmed up on the end of the copy's previous block (lane symbols 56 to 63 before symbol 192) and ended on the start of its next one. Every block boundary was degraded, yet a bench that fed one continuous lane passed.
     - high
     - The input carries 80 samples for each block, with its true lane neighbours, at 26 samples a cycle. Blocks are framed at a stride of 80 samples, two blocks in five beats.
     - bench run of one lane split over three copies, decisions against the lane's symbols
     - run: bench run lane_split passes, and fails when fed the old framing
   * - R2-2
     - A muted window (zero samples with ``smp_valid`` high) estimated ``h0 = 0`` and wrote all-zero tables, after which decisions never recovered.
     - high
     - When a window's ``h0`` is below ``SLICER.H0_MIN``, its estimates are discarded and the slicer table is written instead, and ``STATUS.FALLBACK`` is set.
     - bench run with a muted window followed by normal traffic
     - run: bench run muted passes
   * - R2-3
     - A reset synchroniser asserts asynchronously, so logic that uses its output as a synchronous reset could see the assertion inside its setup window, and running neighbours could read a mix of old and cleared state.
     - medium
     - Each reset synchroniser is followed by two more flip-flops of the destination clock, and only their output serves as reset and clock-gate override, so both edges are synchronous and timed.
     - the reset crossing in sign-off's crossing check; bench runs of each reset alone in mid-traffic
     - run: bench reset runs pass, and the crossing checks of both levels pass (tile-10, top-19)

Release 1.1 change
------------------

CTRL.FREEZE is added to the top as an ECO (the specification, section RTL freeze). The cases below were found while it was specified and while its RTL and the ECO stage were written, each shown by the case given. No separate review of the change was held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F-1
     - A FREEZE that stopped only the table writes still let the window end flip, so the dispatcher switched to the inactive bank, which held the tables of an older window, and to a mode that no table matched.
     - high
     - A frozen window end writes no entry and makes no flip, so bank, mode and hysteresis stay together.
     - bench runs of FREEZE set across several window ends, decisions and STATUS.BANK and MODE against the model
     - run: bench run freeze_hold passes on the patched top (sign-off of top-20), and fails on the RTL of release 1.0 and on one that updates the mode at a frozen window end
   * - F-2
     - A FREEZE read live at the flip step, when set while the previous window end was still writing the inactive bank, left a half-written bank, and a later unfrozen flip then switched to it.
     - high
     - The estimator samples FREEZE with the other configuration fields at the window end, and the whole sequence of that window end follows the sample.
     - bench runs of FREEZE set and cleared during a table write, and a FREEZE write that lands in the cycle of a window end
     - run: bench runs freeze_meet and freeze_busy pass (top-20), and fail when the flip or the table writes follow FREEZE live
   * - F-3
     - Widening the CTRL registers to put FREEZE at bit 3 renamed the released registers above it (``ctrl_apb[3]`` held WINDOW_LOG2 bit 0), so the ECO matched five registers wrongly and every cone that reads the window size appeared changed.
     - medium
     - FREEZE is a register of its own on each side of the crossing, and CTRL bit 3 reads it.
     - the ECO's cone comparison, which finds 12 changed ends and no other; sign-off's equivalence of the ECO'd netlist with the patched synthesis and the patched RTL
     - run: the ECO stage of top-20 finds 12 changed ends, and equiv and rtl pass
   * - F-4
     - The patched synthesis restructured 604 register cones that the change does not touch, so copying every cone whose gates differ would have put about 1,400 cells into the routed top.
     - medium
     - Only cones whose function differs on 10,000 random patterns of the register outputs and ports are copied, with nets that the released netlist already has reused. Sign-off's equivalence proves the result against the patched synthesis.
     - the equiv and rtl checks of the ECO'd top's sign-off
     - run: equiv and rtl pass on top-20

Release 1.2 plan review
-----------------------

The plan of the 950 MHz speed grade (the specification, section Speed grade of 950 MHz) was reviewed against the requirements, the plan and the grade's limits before any layout work, with the five findings below. Each was taken into the plan or the limits before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G-1
     - The top's route stage moves the pins that the router reaches from the next track onto the wire's track (25 pins of the released top, ``dec_data[31]`` among them). A new placement and route of the top would move other pins, so the grade's abstract would differ from the released one, while pins held where they stand bring back the via spacing faults at the die edge that the move cured.
     - high
     - Both levels of the grade are speed ECOs on the routed databases of release 1.0 (the top on the ECO'd top of release 1.1), so every pin shape, the pin order and the outline stay as routed and no pin is routed anew. The grade's configurations hold them to release 1.0's DEF in a ``[frozen]`` table, and the view stage compares each abstract with the released one byte for byte.
     - the ``[frozen]`` pins, pin order and outline of both grade configurations; ``cmp`` of each level's LEF in ``make tile-950-views``, ``top-950-views`` and ``grade-handoff``; the sign-off's DRC of the grade's top
     - run tile-19 and top-23: ``[frozen]`` pins, pin order and outline pass in both grade sign-offs, and both LEFs equal release 1.0's
   * - G-2
     - The routed tile holds 5,468.4 um2 of cells in a core of 10,517 um2 (51.995%), and the floorplan check allows 50 to 52%. Synthesis at a shorter period grew the loop's unit by 21% in early trials, so a grade that only reported its utilisation would drop a requirement.
     - high
     - The tile stays at 52%. Its speed comes from slvt for lvt by path (the same footprint), smaller drives off the critical cones paying for the sizes that the repair on the routes buys inside a 52% limit, and the clock arrival of late registers.
     - the floorplan check's utilisation of the grade's routed tile (``make tile-950-checks``)
     - run tile-19: 52.0% routed (5,469 um2), the floorplan check passes
   * - G-3
     - Port budgets scaled with the period (samples in 421 ps instead of 470) would let the grade spend 49 to 68 ps more inside than the neighbours leave it, since their delays to the pins do not change with the grade.
     - high
     - The grade's top limits and constraints keep the absolute budgets of 850 MHz (470, 530, 650 and 590 ps, APB 4 ns). Only the tile's internal split between the levels follows the period.
     - sign-off timing of ``mlse_top_950`` against its locked limits; flat timing of both levels at 1.052 ns
     - run top-23: sign-off timing passes at the absolute budgets; flat timing +4.2 ps at SS and +248.3 ps at FF
   * - G-4
     - The vectors schedule APB operations in core-clock cycles against a 10 ns ``pclk``, and the FREEZE runs aim a CTRL write at a window end from the timing of 1.176 ns. At 1.052 ns a ``pclk`` cycle spans about 9.5 core cycles, so the writes land elsewhere and the runs, which accept either outcome, pass without meeting the window end.
     - medium
     - The generator takes the period as an option. The grade's vectors are written at 1.052 ns into ``tests/cases/grade_950`` (released design) and, with ``eco/grade_950.patch`` after the release 1.1 patch, into the build folder (patched top), and the vectors' check covers every folder that the generator writes. At 1.052 ns every ``freeze_meet`` write landed 4 edges after its window end with the aims of 1.176 ns, so the grade patch gives ``freeze_meet`` aims of its own.
     - the grade's bench runs at 1.052 ns; the table of aimed window ends in the run record The 950 MHz speed grade
     - run top-23: the grade's bench passes at 1.052 ns, and the four aimed window ends of ``freeze_meet`` are hit
   * - G-5
     - The grade's top is built from the RTL with the release 1.1 patch, which edits the estimator, the register block, the bench and the model, and the lock left the patch out, so a register added through the patch would pass the lock.
     - medium
     - The lock holds the patch with the RTL and both benches.
     - ``signoff lock`` in every grade run
     - runs tile-19 and top-23: the lock check passes

Release 1.3 plan review
-----------------------

The plan of the spare cells (the floorplan chapter, section Spare cells, and the specification, section Spare cells of release 1.3) was reviewed against the requirements, the plan, the project's flow, checks and run records, and the sign-off command's help on the ``[frozen]`` table, ECOs and spares, with the five findings below. Each was taken into the plan before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S-1
     - The spare flip-flops are the level's scan flip-flop (``SDFHx1``) and stand on no chain, and the floorplan and chain check reports every scan flip-flop that no chain reaches, so both routed spare levels would fail it. Plain flip-flops as spares would pass it, but the first fix that used one would break full scan.
     - high
     - Every spare is named ``spare_``. The chain check leaves out exactly the unchained flip-flops with that prefix and prints their count, and a fix that uses one stitches it into a chain by metal on its neighbours' clock leaf. The chains have room (at most 276 of 300).
     - the chain check on both routed spare levels (``make tile-spare-checks``, ``top-spare-checks``); ``make spare-faults``, in which a spare flip-flop renamed without the prefix fails the check; the rehearsal, which stitches a spare flip-flop into a chain at each level
     - closed: both routed spare levels pass the chain check, which left out 36 and 90 spare flip-flops; the renamed spare fails it in ``make spare-faults``; both rehearsals stitched a spare flip-flop into a chain (the run record Spare cells)
   * - S-2
     - The released final stages stop on any unconstrained endpoint or unclocked register, and a spare flip-flop with its clock on a tie is one, so the final stage of both spare levels would stop and ``make signoff`` would never reach sign-off.
     - high
     - The spare levels' own final stage excuses exactly the pins of ``spare_`` cells whose nets come from a spare tie cell, prints their count and fails on any other line. The released stages and their shared procedures are as they were.
     - the final stage of both spare levels, with the count of excused pins in its log; ``make spare-faults``, which adds a flip-flop that is no spare on a tie net and must see the check fail
     - closed: the final stages excused 36 and 90 spare pins and no other line; the probe's unclocked flip-flop fails the check in ``make spare-faults``
   * - S-3
     - The released tile meets hold at FF by 0.6 ps at 51.995% utilisation. The router moves neighbouring and clock wires when it routes new nets (release 1.1's ECO moved about 600 untouched nets and clock arrivals by up to 2.2 ps at FF), and downsizing chosen by setup slack alone can take hold from fast paths.
     - high
     - Recovery never resizes delay cells, port cells, the clock tree or the scan-enable and reset trees, and keeps on every cell that it resizes and on that cell's drivers at least 20 ps of hold at FF (or the driver's hold as it was) and a slew under 200 ps. The clock nets and the input ports' nets are held as fixed wiring while the new nets are routed, and the stage compares their wiring with the released DEF. Every register's clock arrival is compared with the released level's at SS and FF, and the final stage fails under a stated margin of hold at FF.
     - the tile's sign-off hold at FF; the wiring comparison in both spare stages; ``make tile-spare-arrivals`` and ``top-spare-arrivals``
     - closed: tile hold at FF +0.6 ps in sign-off (+1.5 ps in the flow), no held net changed at either level, arrivals within 4.66 ps (SS) and 2.90 ps (FF) of tile-10 and within 1.49 and 0.86 ps of top-20
   * - S-4
     - ``make signoff`` must rebuild every level and run the sign-off on it. Signing off only the newest levels and comparing the older routed DEFs by checksum would drop the drop maps and per-tile drop of releases 1.0 and 1.1, which their hand-offs read from the sign-off reports, and a checksum does not see a change that sign-off reads but the layout does not, such as a power source file or a bench.
     - medium
     - ``make signoff`` signs off every configuration of every release, the spare levels included, and also compares each released level's routed DEF with the checksum that its release recorded. Its lanes run at most two sign-offs side by side, one of them of a top.
     - the clean ``make signoff`` of the release commit, with its time
     - closed: the clean ``make signoff`` of commit e0755c1 signed off all seven configurations, ran every own check and the four hand-offs, and found the five released routed DEFs equal to their checksums, in 107 minutes with at most two sign-offs side by side (the record Release 1.3)
   * - S-5
     - Routing, equivalence and ``[frozen]`` base layers do not show that a metal change passes the decks. A tile routed with no router violation once failed DRC at an M1 jog, and the DRC deck draws a sample of windows, which may miss the few nets that a change edits.
     - medium
     - The rehearsal of a metal-only change runs the DRC and LVS groups on its own GDS beside routing, equivalence, timing and the ``[frozen]`` base layers, and its record says whether the edited nets fell in a drawn window.
     - ``make tile-rehearsal-signoff`` and ``top-rehearsal-signoff``
     - closed: both rehearsals passed the 13 checks of the frozen, routing, equivalence, timing, DRC and LVS groups, with 0 changes of base layers, pins, pin order and outline, and every edited net has wire in a drawn DRC window (9 of 9 at each level; the top's in three draws)

Release 1.4 faults
------------------

Two faults of the released top were found after release 1.3 and are mended in release 1.4 as one ECO on the spare top (the run record Window rule and synchronisers). No separate review of the change was held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W-1
     - Full mode forced on a clean channel of 7.7, 1.5 and 0.5 LSB in windows of 512 blocks, and WINDOW_LOG2 lowered to 7 about 330 blocks into a window: the window ends with the next result holding 341 blocks but is divided by 2^7, so TAPS reads 82, 15, 5 instead of 31, 6, 2 and the next window decides 4,414 of 13,952 symbols wrong. An APB reset that returns WINDOW_LOG2 from above 8 to 8 does the same, and the model follows the same formula.
     - high
     - A lowered WINDOW_LOG2 takes over a window only while it holds fewer than 2^W results, so every window divides by the blocks it holds. The RTL, the model and the interface and algorithm chapters state the rule.
     - the bench run ``window_lowered``, which checks TAPS and every decision after the lowered window's end against the channel; the model's tests of the rule
     - closed: ``window_lowered`` fails on the RTL of release 1.1 (TAPS 72, 14, 5, 156 decision beats wrong) and passes on the patched RTL in the sign-off of run top-30
   * - W-2
     - The scan stage swaps every flip-flop that has a scan twin, so the six first stages of the APB register crossing's synchronisers are scan flip-flops on the top's chains, with a scan multiplexer ahead of D and a chain load on an output that can go metastable. The crossing check holds ``scan_en`` at 0 and does not see it.
     - high
     - An ECO stage makes the six first stages the plain flip-flops of the RTL and passes each chain link on to the stage's successor. The floorplan and chain check fails on a first stage that is a scan flip-flop or on a chain wherever the configuration names the first stages.
     - ``make fix-checks`` on the mended top; ``make synchroniser-fault`` on the spare top of release 1.3
     - closed: the mended top of run top-30 passes with 6 plain first stages on no chain; the check fails on the spare top on exactly the twelve faults of its six first stages

Release 1.5 faults
------------------

The 950 MHz grade of release 1.2 kept both faults of release 1.4, since its top is release 1.1's with a speed ECO. Release 1.5 mends them in one ECO on the grade's top (the run record The fixes in the 950 MHz grade). No separate review of the change was held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W-3
     - The grade's estimator is release 1.0's, so W-1's sequence cuts the window in the grade too. At 1.052 ns, with WINDOW_LOG2 lowered from 9 to 7 about 330 blocks into the fourth window, TAPS reads 72, 14, 5 before that window's end and 4,187 of the next 10,240 symbols are decided wrong. Release 1.4's bench run could not be written at 1.052 ns, since a TAPS read outlasts a window of 128 blocks at full rate.
     - high
     - Release 1.4's RTL in the grade's top, by release 1.4's window patch with slvt gates. The grade's vectors hold back the last beat of each short window of ``window_lowered`` until its read is done.
     - the bench run ``window_lowered`` at 1.052 ns in the grade's sign-off and in CI; ``make grade-window-fault``, which runs it on release 1.1's RTL and must see it fail
     - closed: the run fails on release 1.1's RTL (TAPS 72, 14, 5, 290 of 28,672 decisions after the window wrong) and passes in the sign-off of run top-32
   * - W-4
     - The grade's six first stages of the synchronisers are scan flip-flops on the top's chains, inherited from the released scan stage through release 1.1's top, as in W-2.
     - high
     - Release 1.4's synchronisers stage on the grade's top, with the floorplan and chain check's rule for the first stages.
     - ``make grade-fix-checks`` on the mended grade; ``make grade-synchroniser-fault`` on the grade's top of release 1.2
     - closed: the mended grade of run top-32 passes with 6 plain first stages on no chain; the check fails on the grade's top of release 1.2 on exactly the twelve faults of its six first stages
