The fixes in the 950 MHz grade
==============================

Release 1.5 makes the two fixes of release 1.4 in the top of the 950 MHz grade (release 1.2), in one ECO on its routed database (run top-23 as make rebuilds it), with the grade's tile as released and the grade's constraints at 1,052 ps. The RTL is that of release 1.4: ``eco/window.patch`` after ``eco/freeze.patch`` on a copy under ``build/mlse_top_fix/source``. The layout stages are in ``flow/mlse_top_950_fix``, and the mended grade is signed off by ``signoff/mlse_top_950_fix.toml``, which includes the grade's locked limits. The figures of the flow are its own timing on extracted wires, and those of sign-off come from the run of ``signoff/mlse_top_950_fix.toml`` on the layout of run top-32.

The faults in the grade
-----------------------

The grade's top is release 1.1's top with a speed ECO, and ``eco/freeze.patch`` leaves the estimator's window logic as released, so the grade cut a window short at a lowered WINDOW_LOG2 and divided it by the lowered ``2^W``, as the 850 MHz top of release 1.3 did (the record Window rule and synchronisers). Its six first stages of the APB register crossing's synchronisers were ``SDFHx1`` cells on the top's chains, inherited from the released scan stage.

The bench run ``window_lowered`` of release 1.4 could not be written at 1.052 ns. A TAPS read after a window end starts 264 cycles after the window's last beat at that period (``D_UPD`` and the 134-cycle age of a status copy) and ends 77 cycles later, while a window of 128 blocks at full rate lasts 320 cycles, so the generator found the read unsettled. The patch ``eco/grade_window.patch``, applied after ``eco/grade_950.patch`` to the grade's copy of the generator, holds back the last beat of each window of 128 blocks with idle cycles until the read after the window end before it is done, as ``eco/grade_950.patch`` does for the FREEZE runs (22 idle cycles before each of three window ends). Every other run's files are the same bytes as without it, and at 1.176 ns the run is unchanged. The run then checks at 1.052 ns what it checks at 1.176 ns: the write lands with 282 to 376 results held, the fourth window still ends after 512 blocks, all eight TAPS reads are settled, every window end gives taps within 2 quarter LSB of the channel's, and the 448 blocks after the fourth window decide all 28,672 symbols right. The idle cycles change the later samples, so the sixth window end reads h1 = 5 where 1.176 ns reads 6.

=========================================  ==========================================  ==========================
Run ``window_lowered`` at 1.052 ns         RTL of release 1.1                          RTL of release 1.4
=========================================  ==========================================  ==========================
TAPS after the write, before the end       ``01050e48`` (72, 14, 5)                    31, 6, 2
TAPS after the fourth window end           ``00020618`` (24, 6, 2)                     31, 6, 2
decisions of blocks 1,888 to 2,047         4,187 of 10,240 symbols wrong               as the model
decisions after the fourth window          290 of 28,672 wrong, in 152 beats           every one right
bench                                      BENCH FAIL                                  BENCH PASS
=========================================  ==========================================  ==========================

::

    BENCH FAIL decision beat 3776 is 96a96a5665665956, expected 93ac2b1234734d16 (symbols differ in 0505414451151440) (cycle 5085, run window_lowered)
    FATAL: build/mlse_top_freeze/source/tb/mlse_tb.sv:105: BENCH FAIL stopping after 10 failures

``make grade-window-fault`` runs ``window_lowered`` of the mended grade's vectors on release 1.1's RTL and bench and fails unless the bench fails. It passes, and the same run on the RTL of release 1.4 gives BENCH PASS (28,672 decisions compared with the sent symbols). The counts of wrong TAPS reads and decisions above come from a second run with ``+verbose``, which does not stop at ten failures.

The ECO
-------

The window patch of release 1.4 (``flow/mlse_top_fix/window_patch.py``), written from the grade's routed netlist, names the same registers and loads as on the spare top: 19 gates, the four flip-flops of the window length and 21 loads moved. Release 1.1's ECO stage (``flow/mlse_top_freeze/eco.tcl``) places and routes it with the grade's constraints and tile views, the synchronisers stage of release 1.4 then makes the six first stages plain and passes their chain links on, and the final stage fills the top with plain filler, as the grade's own final stage does (``flow/mlse_top_950_fix/final.tcl``, which reads the synchronisers stage's database).

Run top-31 wrote the patch's gates in lvt, as release 1.4 does. The flow's worst setup at SS fell from the grade's +13.6 ps to +5.5 ps on the patch's own path, from ``result_count[10]`` through the count compare, the length select and the released window-end logic to ``slicer_h0_snapshot[6]``. That path starts at a register clocked 69.5 ps later than the snapshot registers, and its window-end enable passes six buffers of the grade's repair. The ECO stage holds every released cell, so only the patch's nine gates in series could change. Its repair had made seven of the patch's gates slvt, and the three lvt gates at the end of the patch (``fix_pick12``, ``fix_kept_n3``, ``fix_kept3``) took 97 ps of the path's delay. Run top-32 writes the patch's gates in slvt (``window_patch.py --slvt``), where the grade already holds 4.8% of its cells in slvt against 28%. The patch's path then reads +20.3 ps in the flow and the grade's worst path is again its own (+13.6 ps).

==============================================  ==================  ==================  ==================
Figure                                          Grade (top-23)      top-31              top-32
==============================================  ==================  ==================  ==================
cells added, removed, resized by the ECO        0                   23, 0, 6            23, 0, 6
slvt gates of the patch                                             7 of 19             19 of 19
nets routed by the stages                       0                   39 and 23           39 and 23
router violations                               0                   0                   0
setup at SS in the flow                         +13.6 ps            +5.5 ps             +13.6 ps
the patch's path at SS in the flow                                  +5.5 ps             +20.3 ps
hold at SS and FF in the flow                   +17.7 and +6.7 ps   +17.7 and +6.7 ps   +17.7 and +6.7 ps
top chains                                      274 to 276          272 to 278          272 to 278
==============================================  ==================  ==================  ==================

.. figure:: mlse_top_950_fix_eco.png

   The spine of the mended grade (run top-32) around the register crossing (left) and the estimator (right), with the patch's 23 cells and the six plain first stages marked, drawn by ``make grade-fix-image``.

Sign-off
--------

``signoff run signoff/mlse_top_950_fix.toml`` on the layout of top-32 ended SIGNOFF PASS with 30 checks passed and antenna, rebuilt, faults and record not applicable, the last because the run wrote the record row (``--record``). A first run failed the levels check alone, since no sign-off of the grade's tile in the same build had judged its GDS, and without that run each tile counted no power (18.66 mW for the block); the tile's own sign-off then passed (29 checks) and the second run took each tile at its 20.15 mW. The ``[frozen]`` table against the grade's top passed with 0 changes of pins, pin order, outline, placement and clock tree, its ``except`` allowing the four new flip-flops on the tree's leaves, and the goals passed at 23 cells added, 0 removed, 0 moved, 6 resized and 76 nets rerouted.

::

    PASS  frozen       6 of 6 items passed, 104 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mlse_top_950_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

==================================================  ===========================  ===========================
Figure                                              Mended grade (top-32)        Grade (release 1.2, top-23)
==================================================  ===========================  ===========================
setup at SS, functional mode                        +21.8 ps                     +21.8 ps
hold at SS (worst of both modes) and at FF          +5.1 ps and +5.9 ps          +4.9 ps and +5.9 ps
flat setup and hold at SS, both levels              +4.2 and +11.4 ps            +4.2 and +11.4 ps
flat hold at FF                                     +2.1 ps                      +2.1 ps
block power at TT                                   179.86 mW                    179.85 mW
static drop of the top at 1x, VDD and VSS           0.91% and 0.98%              0.98% (worse rail)
worst tile at 1.25 times the power                  1.75% (``u_tile2``, VSS)     1.75% (``u_tile2``, VSS)
SLVT share of the top                               4.8%                         4.8%
mutants, main and control draws                     28/30 and 17/20              28/30 and 17/20
coverage, lines and branches                        100% and 99.2%               100% and 100%
==================================================  ===========================  ===========================

The worst functional path at SS is the grade's own (``scan_en`` into ``u_tile3``, +21.8 ps), and the estimator's accumulators follow at +27.3 ps; the patch's path is not among the ten worst paths that sign-off reports. The worst hold at SS is the shift link from ``u_apb_regs.status_copy[62]`` to ``spine_col1_res[77]`` (+5.1 ps), as in release 1.4. Branch coverage reads 99.2% for the estimator's unreachable saturations, as in release 1.4.

The hand-off (``make grade-fix-handoff``) holds the mended grade's views to the grade's. Every port group's worst arc lies within 3.04 ps at SS and the ``clk`` minimum period moved by at most 22.4 ps (752.98 to 775.41 ps at TT), judged against the 1,052 ps period as in release 1.4. The high pulse that the typical view asks of ``clk`` widened by 5.82 ps (69.64 to 75.46 ps), over the 5 ps of the comparison: the four new flip-flops and the ECO's routes slowed the clock slew on the estimator's leaf from 47.7 to 53.5 ps at TT (``u_tail_estimator.mse[2]``), and the flip-flops' pulse-width limit grows with the slew. The hand-off therefore judges each clock's minimum pulse width against half the period (``compare_liberty.py --pulse-width``, seen to fail with a period of 140 ps). Release 1.4's views widened by 3.67 ps in the same place and passed the 5 ps comparison.

Own checks
----------

``make grade-fix-checks`` passed on top-32: the four-state reset of the patched RTL, the floorplan and chain check with the synchronisers' rule (6 first stages, plain and on no chain, 20 chains of 272 to 278 flip-flops), the SLVT share (1,090 of 22,558 cells, 4.8%), scan shift through all 340 chains, flat timing at 1.052 ns (setup +4.2 ps and hold +11.4 ps at SS, hold +2.1 ps at FF, inside the grade's tile as released), the view check at SS, TT and FF, and the clock arrivals against the grade's top within 5 ps. ``make grade-synchroniser-fault`` runs the same floorplan and chain check with the synchronisers' rule on the grade's top of release 1.2, where it fails on exactly the twelve faults of the six first stages (each a scan flip-flop and on a chain).

::

    top: synchroniser first stage u_apb_regs.u_request_sync.g_bit[2].u_first is the scan flip-flop SDFHx1_ASAP7_75t_L
    top: synchroniser first stage u_apb_regs.u_request_sync.g_bit[2].u_first is on a chain
    FLOORPLAN FAIL top: 12 faults
    synchroniser fault: the check fails on the grade's top as it must

====================================  ====================  ====================
Clock arrival against the grade       SS                    FF
====================================  ====================  ====================
largest change on ``clk``             4.47 ps               3.91 ps
largest change on ``pclk``            1.85 ps               1.37 ps
====================================  ====================  ====================

The largest changes are on the estimator's leaves beside the patch (``u_tail_estimator.mse[2]`` at SS, ``tap[1][5]`` at FF), routed by release 1.1's ECO stage, which does not hold the clock nets' wiring, as in release 1.4.

What failed or went unchecked
-----------------------------

* Run top-31 met timing in the flow by 5.5 ps on the patch's path, and was replaced by top-32 before its sign-off.
* CI builds no top layout, so the synchronisers' rule runs on the grade's top only in ``make signoff`` (``make grade-fix-checks`` and ``make grade-synchroniser-fault``). CI runs ``window_lowered`` at 1.052 ns on both RTLs (the sign-off command's bench of the mended grade, and ``make grade-window-fault``).
* The aimed FREEZE window ends (``make freeze-windows``) were traced on release 1.1's RTL; the mended grade's vectors of those runs are the same bytes, and the trace was not repeated on the RTL of release 1.4.
* Release 1.1's ECO stage moved clock arrivals on the estimator's leaves by up to 4.47 ps at SS, against a tolerance of 5 ps.
* The final stage repeats the released top's final stage but for the database that it reads (``duplicates`` lists them), since the released stage stays as it is.
* The released scan stage still scans every flip-flop, and the estimator's saturations stay in the RTL, unreachable and uncovered, as in release 1.4.
