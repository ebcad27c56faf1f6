The 950 MHz speed grade
=======================

The grade is the function of release 1.1 with ``clk`` at 1,052 ps (950 MHz) at SS, in the outline and on the pins of release 1.0 (the specification, section Speed grade of 950 MHz). Both levels are speed ECOs on the routed databases that were released: the tile on tile-10 (``flow/mlse_tile_950``) and the top on the ECO'd top of top-20 (``flow/mlse_top_950``), each signed off by its own configuration (``signoff/mlse_tile_950.toml``, ``signoff/mlse_top_950.toml``) with the locked limits of its name and a ``[frozen]`` table on release 1.0's routed DEF. The RTL, the synthesis and the release 1.1 patch are unchanged, so no cell is added by synthesis and the tile stays at 52% utilisation.

The released layouts at 1,052 ps
--------------------------------

Flat timing of tile-10 in all eight tiles with the ECO'd top of top-20, under the grade's constraints (``make flat-timing TOP_BUILD=build/mlse_top_freeze FLAT_SDC=constraints/mlse_top_950.func.sdc``), before any layout change, on the sign-off's gate model:

::

    flat timing: setup worst slack    -92.4 ps, tns  -176496.3 ps
    flat timing: hold  worst slack     14.5 ps, tns        0.0 ps
    flat timing: setup inside tile     -92.4 ps
    flat timing: setup top to tile      41.2 ps
    flat timing: setup tile to top     493.5 ps
    flat timing: setup tile to tile    600.2 ps
    flat timing: setup top to top      -25.6 ps
    flat timing: with gate inputs that switch together, setup -92.9 ps, hold 14.5 ps

The first measurement, made before the flat check followed the sign-off's model, read -92.9 ps (TNS -191,306.9 ps) and -25.9 ps between the top's own registers, and the classes below give its figures. At FF every group meets setup (worst +249.6 ps) and hold (+2.3 ps, inside a tile). The violations by class, with their cause and the fix that was planned:

=============================  ==============  ===============================================  ==========================================
Class                          Worst at SS     Cause                                            Fix
=============================  ==============  ===============================================  ==========================================
Add-compare-select loop        -92.9 ps        ``acs_flags`` and ``metric`` to ``picked``       slvt for lvt by path, sizing paid for by
                                               (286 ends a tile), ``picked`` to ``picked``      downsizing, repair on the routes, and an
                                               -76.4 ps: some 35 cells, half of them lvt, a     earlier clock at the pipeline registers
                                               weak full adder and a ripple of majority gates   that launch into the loop
Other tile paths               -70.6 ps        ``metric`` to the error correlator's sums        the same, on their own cones
                                               (-70.6 and -67.1 ps), the correlator's own
                                               paths (-43.7 and -28.9 ps)
Tile's port paths              +17.4 ps        worst ``txb_in`` into its register at the        budgets re-split for 1,052 ps (632, 842
                                               tile budgets of 1,052 ps                          and 263 ps), no layout change
Spine and dispatch             +682 ps         ``dsp_*`` from the top's dispatch registers      none needed
Transmit-bus crossing          +606 ps         tile to tile (+753 ps at entry, +722 ps at       none needed
                                               exit)
Mode switch to all tiles       +726 ps         ``cfg_*`` from the estimator to every tile       none needed
Top's own paths                -25.9 ps        the tail estimator's partial sums (7 ends)       slvt for lvt by path and repair on the
                                                                                                routes of the top
Hold                           +14.5 ps SS,    inside a tile at FF (a scan link); the top's     slvt only where the fast corner keeps
                               +2.3 ps FF      own +6.6 ps at FF                                10 ps of hold
=============================  ==============  ===============================================  ==========================================

The spine, transmit-bus and ``cfg_`` classes have over 600 ps at SS, so the tile's port budgets keep the released shares of the period (60% of it outside the tile for the spine ports, 842 ps for ``txb_in`` and 263 ps for ``txb_out``). The loop is the whole task: 286 of each tile's 20,034 ends miss, all in the four engines' add-compare-select and its correlator.

Each class before and after, in flat timing of both levels at SS (FF for the hold at FF), on the sign-off's gate model:

=============================  ======================  ======================================================
Class                          Released layouts        Grade (tile-19 and top-23)
=============================  ======================  ======================================================
inside a tile (the loop, the   -92.4 ps                +4.2 ps (+11.8 ps in the tile's own sign-off)
correlator and the rest)
top to tile (spine, mode       +41.2 ps                +22.8 ps, ``scan_en`` in functional mode
switch, test ports)
tile to top                    +493.5 ps               +494.2 ps
tile to tile (transmit bus)    +600.2 ps               +599.7 ps
top's own paths                -25.6 ps                +13.6 ps (+21.8 ps for the whole top in its sign-off)
hold at SS                     +14.5 ps                +11.4 ps
hold at FF                     +2.3 ps                 +2.1 ps
=============================  ======================  ======================================================

Tile runs
---------

=======  =================================================================  ==========  ==========  ======  =======  ===========
Run      Change                                                             Flow WNS    TNS (ps)    SLVT    Hold FF  Sign-off
                                                                            (ps)                                     setup (ps)
=======  =================================================================  ==========  ==========  ======  =======  ===========
tile-11  slvt for lvt on every cell of a path under 0 ps at SS (hold floor  -27.7       not kept    20.5%   not      not run
         10 ps at FF), then repair on the routes                                                            kept
tile-12  downsizing off the critical cones first, six rounds with more      -14.2       not kept    21.0%   +2.3     -3.3
         rounds and every gain taken, 52% utilisation for the repair
tile-13  tile-12 with other repair settings                                 -15.9       not kept    not     not      not run
                                                                                                    kept    kept
tile-14  tile-12 with buffer removal and logic remapping in repair          -18.3       not kept    not     not      not run
                                                                                                    kept    kept
tile-15  slvt for lvt on paths under 45 ps, with no share limit             -1.6        not kept    28.4%   not      not run
                                                                                                    kept
tile-16  slvt worst path first, up to 27.5% of the cells                    -15.1       not kept    27.8%   not      not run
                                                                                                    kept
tile-17  the same up to 27.8%                                               -13.3       -139        27.7%   +2.2     not run
tile-18  tile-17 in ``make signoff`` from a clean clone of 7c66411          -13.3       -139.1      27.7%   +2.2     -3.5
tile-19  tile-18, then the clock of four launching registers advanced and   +2.4        0           27.7%   +2.2     +11.8
         the repair run again
tile-20  tile-19 with an 8 ps advance margin, a 40 um reach and an 8 ps     -11.5       -158.1      27.7%   not      not run
         repair margin                                                                                      kept
=======  =================================================================  ==========  ==========  ======  =======  ===========

Flow figures are the flow's own timing on extracted wires at SS, read 9 to 11 ps worse than sign-off's on the same layout, because the router's timer takes the inputs of a gate that carry one signal as switching together. Figures marked not kept were read from the run's log and the layouts were not kept.

The worst path of tile-10, ``acs_flags[8]`` to ``picked`` of an engine, is a register of the loop's pipeline into the recursion: 1,090 ps through 35 cells, half of them lvt. slvt for lvt by path (tile-11) took the loop's cells first and left 59 ps to the repair. Every cell on the worst path was slvt by then, so the rest had to come from the repair's sizes, paid for by downsizing off the critical cones (tile-12). The repair's own remapping of logic (tile-14) cost more than it gained. The slack window of slvt was then widened to 45 ps (tile-15), because flat timing of both levels on tile-12 read up to 37 ps more than the tile alone, on the correlator's paths that met by 9 ps there. Without a limit that window took 28.4% of the cells, over the specification's 28%. Bounded at 27.5% and 27.8% of the cells, the worst paths first (tile-16 and tile-17), the loop missed by 15.1 and 13.3 ps in the flow.

tile-18 is tile-17 rebuilt by ``make signoff`` from a clean clone, with the same figures. Its sign-off missed by 3.5 ps at one of 20,034 ends:

::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.003527 ns (at least 0), g_engine[3].u_engine.acs_flags[8]$_DFF_P_/QN to
            g_engine[3].u_engine.u_acs.picked[41]$_DFF_P_/D; 1 of 20034 endpoints miss, by 0.003527 ns in all

On that layout every cell of the worst path was slvt and its launch register was clocked 30 ps after the capture register (193.0 ps against 163.0 ps at SS). ``acs_flags`` holds the mode flags of the next symbol and takes its own data with over 700 ps to spare (its scan enable 86 to 94 ps), so its clock may come earlier. tile-19 adds a step after the repair (``advance_launch_clocks`` in ``flow/common/speed.tcl``): each register that launches a path that misses, and takes its own inputs with at least 20 ps to spare, moves its clock pin to the net of the tree, under the same clock gate and within 20 um, that advances it least beyond the miss and 5 ps, while every path that it launches keeps 3 ps of hold at SS and at FF (the tree is taken as 0.6 times as long at FF). The repair then runs again on the new clocks.

::

    clock 46.1 ps earlier: g_engine[0].u_engine.acs_flags[8]$_DFF_P_ (setup -6.6 ps, room 50.3 ps), from clknet_leaf_24_clk to clknet_leaf_7_clk
    clock 10.6 ps earlier: g_engine[0].u_engine.u_acs.metric[1]$_DFF_P_ (setup -0.6 ps, room 54.8 ps), from clknet_leaf_2__06707_ to clknet_leaf_1__06707_
    clock 14.4 ps earlier: g_engine[2].u_engine.u_acs.metric[12]$_DFF_P_ (setup -4.2 ps, room 37.8 ps), from clknet_leaf_3__06710_ to clknet_leaf_4__06710_
    clock 45.1 ps earlier: g_engine[3].u_engine.acs_flags[8]$_DFF_P_ (setup -13.3 ps, room 56.7 ps), from clknet_leaf_12_clk to clknet_1_0__f_clk
    clocks advanced: setup -4.2 ps, hold at SS 11.5 ps, at FF 2.1 ps

A first version moved every such register one level up its tree, nine in all. It gained as much setup but broke hold at FF by 7.6 ps on the scan links behind the moved registers, and the hold repair then stopped at the 52% utilisation limit, so the step now keeps the hold of what a register launches. The second repair resized 35 cells and swapped pins on 17 at no area, and the flow's worst setup at SS went from -4.2 to +2.4 ps.

tile-20 widened the step to an 8 ps margin and a 40 um reach, with an 8 ps margin for the repair. The wider reach also moved the clocks of ``picked`` registers, which capture the recursion as well as launch it, so what one path gained its neighbour lost, and the flow read -11.5 ps (TNS -158.1 ps). Its settings were not kept.

Top runs
--------

=======  ================================================================  ==========  ========  ========  ======  ==========
Run      Change                                                            Flow WNS    Hold SS   Hold FF   SLVT    Sign-off
                                                                           (ps)        (ps)      (ps)
=======  ================================================================  ==========  ========  ========  ======  ==========
top-21   speed ECO on top-20 with the views of tile-12: slvt for lvt on    +13.6       +24.8     +6.6      4.5%    slack fails
         paths under 0 ps, then a round of repair on the routes                                                    on the tile
                                                                                                                   view
top-22   the same in ``make signoff`` on the views of tile-18              not run
top-23   the same on the views of tile-19                                   +13.6       +17.7     +6.7      4.8%    pass
=======  ================================================================  ==========  ========  ========  ======  ==========

The top's own miss at 1,052 ps is in the tail estimator's partial sums. 84 lvt cells on paths under 0 ps took their slvt twins and the top met setup in the flow. The top's sign-off also checks each tile's ``clk`` pin against the minimum period of its timing view, which is the tile's own worst path: on the views of tile-12 that read 14.2 ps over 1,052 ps, and the top failed only there.

Sign-off
--------

Both levels ended SIGNOFF PASS on the layouts of tile-19 and top-23, in a build of commit 53ae37f whose layout scripts and constraints are those of commit 6a9e335 (``signoff run signoff/mlse_tile_950.toml -j 6 --record``, then ``signoff/mlse_top_950.toml --record``). The tile passed 28 checks and the top 30, each with the lock and its ``[frozen]`` pins, pin order and outline against release 1.0's routed DEF:

::

    PASS  frozen       3 of 3 items passed        (tile and top: pins, pin_order, outline 0 changes)
    PASS  slack        30 of 30 items passed      (tile)
      setup/func/SS  0.011807 ns, g_engine[0].u_engine.u_acs.metric[25]$_DFF_P_/QN to g_engine[0].u_engine.u_acs.picked[59]$_DFF_P_/D
      hold/func/SS   0.010352 ns, g_engine[0].u_engine.u_acs.metric[10]$_DFF_P_/QN to g_engine[1].u_engine.u_acs.picked[2]$_DFF_P_/SI
      hold/func/FF   0.001531 ns, g_engine[3].u_engine.sample[3]$_DFF_P_/QN to g_engine[0].u_engine.g_segment[3].samples[31]$_DFF_P_/SI
    SIGNOFF PASS mlse_tile_950: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  slack        45 of 45 items passed      (top)
      setup/func/SS  0.021768 ns, scan_en to u_tile3/scan_en
      min_period/func/SS  0.002244 ns, u_tile0/clk
      hold/func/SS   0.01812 ns, u_tail_estimator.partial[0]$_DFF_P_/QN to u_tail_estimator.partial[1]$_DFF_P_/SI
      hold/shift/SS  0.004937 ns, u_apb_regs.u_acknowledge_sync.g_bit[0].u_first/QN to u_apb_regs.u_request_sync.g_bit[2].u_first/SI
      hold/func/FF   0.005908 ns, spine_col23_res[134]$_DFF_P_/QN to spine_col23_res[142]$_DFF_P_/SI
    SIGNOFF PASS mlse_top_950: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's worst path at SS is now the recursion itself, ``metric`` to ``picked`` within one engine: 987 ps of data through 32 cells, every one of them slvt, from a launch clock at 188.5 ps to a capture clock at 214.3 ps. Full adders (FAx1) carry most of it, so what is left would take a change of the loop's logic, which the grade does not make. The tile's sign-off reads 9.4 ps better than its flow on the same layout. The top's worst setup is the functional-mode path of ``scan_en`` to the tiles, and the minimum period that the top reads from the tiles' view is met by 2.2 ps. The top's ECO resized 84 cells (its slvt swaps) and moved none, on top of the 41 cells added and 8 removed by the ECO of release 1.1.

The sign-off's other figures, against the limits:

=====================================================  ==============  ==============  ==============
Figure                                                 Limit           Tile (tile-19)  Top (top-23)
=====================================================  ==============  ==============  ==============
static drop at the workload's power, VDD and VSS       0.6% and 1.8%   0.46%, 0.43%    0.91%, 0.98%
bench: decided symbols a cycle, transmit-bus latency   21, 7 cycles    25.6, 6         25.6, 6
mutants caught, main and control draws                 85%, 70%        28/30, 18/20    28/30, 17/20
coverage, lines and branches                           90%             100%, 100%      100%, 100%
routed cell area and utilisation                       52%             5,432.4 um2,    3,357.7 um2 of
                                                                       52.0%           the top's own
=====================================================  ==============  ==============  ==============

The bench's runs took 47 s (tile) and 46 s (top), over the 40 s above which the sign-off command warns that its gate-level and mutant runs slow down. The checks passed.

Flat timing and the views
-------------------------

Flat timing of tile-19 in all eight tiles with top-23 (``make top-950-checks``), on the sign-off's gate model, passes at both corners:

::

    flat timing: setup worst slack      4.2 ps, tns        0.0 ps
    flat timing: hold  worst slack     11.4 ps, tns        0.0 ps
    flat timing: setup inside tile       4.2 ps
    flat timing: setup top to tile      22.8 ps
    flat timing: setup top to top       13.6 ps
    flat timing: with gate inputs that switch together, setup -2.7 ps, hold 11.4 ps
    flat timing: PASS at corner slow, setup 4.2 ps, hold 11.4 ps
    flat timing: PASS at corner fast, setup 248.3 ps, hold 2.1 ps

==========================  ============  ============  ============  ============
Group                       Setup SS      Hold SS       Setup FF      Hold FF
==========================  ============  ============  ============  ============
inside a tile               +4.2 ps       +11.4 ps      +423.1 ps     +2.1 ps
top to tile                 +22.8 ps      +58.9 ps      +308.6 ps     +20.2 ps
tile to top                 +494.2 ps     +47.9 ps      +643.0 ps     +21.2 ps
tile to tile                +599.7 ps     +155.7 ps     +808.3 ps     +65.5 ps
top to top                  +13.6 ps      +17.7 ps      +248.3 ps     +6.7 ps
==========================  ============  ============  ============  ============

Inside a tile flat timing reads 7.6 ps less than the tile's own sign-off (+11.8 ps), since the top's tree gives each tile a slightly different clock. With the router's own model, which takes the inputs of a gate that carry one signal as switching together, the same paths read -2.7 ps. The verdict follows the sign-off's model, and the other reading is printed beside it. The skew across both levels is 64.4 ps at SS, with the tiles' mean register arrival 4.3 ps before the top's.

The same run's view check compares the grade's top views with flat timing at SS, TT and FF: every port group is within 3.3 ps, and input hold of ``smp_*`` within 5.7 ps, inside the check's 5 ps and 8 ps. Scan shift passed through all 340 chains of the grade's netlists (165 to 276 flip-flops), the four-state reset check passed on the patched RTL, and the floorplan and SLVT checks of both routed levels passed (tile 52.0% and 27.7%, top 4.8%).

Vectors and the FREEZE window ends
----------------------------------

The grade's bench runs at 1,052 ps on vectors written at that period by the same generator (``--clk-ns 1.052``): ``tests/cases/grade_950`` for the released design and, with ``eco/grade_950.patch`` applied after the release 1.1 patch, ``build/mlse_top_950/cases`` for the patched top. With the aims of 1,176 ps every ``freeze_meet`` write landed 4 cycles after its window end at the new period, so the grade's patch gives that run aims of its own. The runs ``freeze_meet`` and ``freeze_busy`` of the patched bench were simulated at 1,052 ps (seeds 1 and 2, the simulator of ``tools/README.rst``), with a probe module, not kept, that traced ``u_apb_regs.freeze_clk`` and ``u_tail_estimator.freeze_snapshot``. A window end takes a write that arrives at least one ``clk`` edge before it:

===========  ==========  ==========================  =====================  ======  ===============================================
Run          CTRL write  Aimed end (edge, ns)        Arrival (edge, ns)     Margin  Outcome at the window end
===========  ==========  ==========================  =====================  ======  ===============================================
freeze_meet  0x70C       610, 642.246                609, 641.194           1       frozen: no table write, no flip
freeze_meet  0x706       933, 982.042                932, 980.990           1       written: 20 entries, flip in cycle 966 to bank
                                                                                        1, full
freeze_meet  0x70D       1255, 1320.786              1255, 1320.786         0       written on the previous CTRL, flip in cycle
                                                                                        1288 to bank 0, full
freeze_meet  0x700       1578, 1660.582              1578, 1660.582         0       frozen on the previous CTRL, no flip
freeze_busy  0x70C       605, 636.986                618, 650.662           -13     arrives inside the window end's table writes,
                                                                                        flip in cycle 638 to bank 1, reduced
freeze_busy  0x706       928, 976.782                941, 990.458           -13     arrives inside a frozen window end, no flip
===========  ==========  ==========================  =====================  ======  ===============================================

The two writes aimed at a window end's own cycle hit it, and the two aimed a cycle later arrive on its sampling edge, so each of the four window ends of ``freeze_meet`` sees the corner that it was written for. The bench reported the outcomes 0080 (``freeze_meet``) and 0004 (``freeze_busy``), as in release 1.1. The release 1.1 vectors at 1,176 ps gave the same margins in the same trace (1, 1, 0, 0 and -16, -16). The times are those of a zero-delay RTL simulation with the bench's fixed ``pclk`` phase. At 1,052 ps the first two ``freeze_meet`` requests toggle 0.790 and 0.586 ns before the capturing ``clk`` edge.

Power
-----

The sign-off's power at the peak workload (TT, the grade's clock of 950 MHz) beside that of release 1.1 at 850 MHz, from the clean ``make signoff`` of commit 4198d20 (the block is the eight tiles and the top's own cells):

=========================  ===========  ===========  ===========  ===========  ====================
Level                      Internal     Switching    Leakage      Total        Run
                           (mW)         (mW)         (mW)         (mW)
=========================  ===========  ===========  ===========  ===========  ====================
tile, grade                11.572       8.452        0.126        20.151       tile-19
tile, releases 1.0, 1.1    10.028       7.560        0.071        17.658       tile-10
top's own cells, grade     11.267       7.332        0.050        18.649       top-23
top's own cells, 1.1       10.097       6.582        0.049        16.728       top-20
block, grade               103.843      74.948       1.058        179.854      top-23
block, release 1.1         90.321       67.062       0.617        157.992      top-20
=========================  ===========  ===========  ===========  ===========  ====================

Switching power follows the clock (950/850 = 1.118, the tile's switching power 1.118 times release 1.0's). Internal power rose by 15.4%, more than the clock, because the slvt cells switch with more internal power than their lvt twins. The 9,850 slvt cells of the tile leak 0.095 mW, against 0.033 mW for the 9.1% of release 1.0, and leakage is 0.6% of the tile's power at TT. The added slvt cells thus cost the block 0.44 mW of leakage at TT (0.055 mW a tile, 0.001 mW at the top), against 21.86 mW more in all, most of it from the faster clock. The block's power at 1.25 times, the figure of the drop limit, is 224.8 mW.

The drop of every tile at 1.25 times the grade's own workload power (``make grade-handoff``, ``build/handoff_1.2/ir_tiles.csv``) is at most 1.749% (``u_tile2``, VSS), against 3%, and 1.552% on VDD (``u_tile1``).

What failed or went unchecked
-----------------------------

Nothing of the grade's limits is open: both levels signed off, and every own check passed. What failed on the way, and the weaknesses that stand:

* tile-18's sign-off missed by 3.5 ps at one end, and tile-20 and the first version of the clock advance were worse than tile-19 (above). Run top-22 never ran, since that clean run was stopped after the top's and the ECO'd top's sign-offs ran out of memory beside other runs on the machine.
* The tile's worst path is the path-metric recursion with every cell slvt, and the tile uses 27.7% of the 28% share, so the tile has 11.8 ps at SS and no lever left without a change of the loop's RTL.
* The router's timer reads the tile 9 to 11 ps worse than sign-off, and flat timing on the router's own gate model reads -2.7 ps inside a tile where the sign-off's model reads +4.2 ps. The flat verdict follows the sign-off's model.
* Hold at FF is met by 1.5 ps in the tile's sign-off and 2.1 ps in flat timing (a scan link between engines), and the clock advance is bounded by 3 ps of hold at both corners, with the tree taken 0.6 times as long at FF as at SS.
* The aimed window ends rest on a zero-delay simulation of the patched RTL, traced by a probe that is not kept; the bench itself accepts either outcome of a write that meets a window end.
* Power comes from a zero-delay activity run, so glitch power is left out. The DRC deck looked at 36 of the tile's 117 windows and 220 of the top's 1,100.
* The bench runs take 46 to 47 s, over the sign-off command's 40 s warning.
