Clock balance across the levels and the clean sign-off
=======================================================

Run top-18 is the top's flow with the tree stage changed so that the tiles' registers are clocked with the top's own, on the tile of run tile-9. Runs tile-10 and top-19 are one ``make signoff`` of both levels from an empty build folder, on a clean clone of commit 48ab3c2, at the 6 threads of the tools' make include.

Tiles clocked early
-------------------

Flat timing across both levels (``make flat-timing``) now reports the clock arrival at every register of ``clk``, midway between early and late as the port budgets count it, level by level. On the layout of run top-17 the tiles' registers were clocked well before the top's own, and by a different amount in every tile:

::

    registers        count       min      mean       max   mean - top   clk pin     (SS)
    top               5349     349.3     370.7     383.5          0.0
    u_tile0           6614     346.6     358.9     369.8        -11.8     202.4
    u_tile2           6614     325.4     337.7     348.7        -33.0     179.7
    flat timing: skew across both levels 58.0 ps, tiles' mean against the top's -21.0 ps

Two causes add up. The tree builder takes a hardened block's latency from its timing view, as the ``max_clock_tree_path`` of its clock pin at zero input slew. For the tile that is the latest register with its late derate, 172.1 ps at SS, while the mean of its registers from an ideal edge is 150.8 ps. Balanced on the first figure, the tiles' mean comes about 21 ps early. The builder was also free to skew the tree on purpose within its 40 ps bound, and it reached the inner tiles (``u_tile2`` and ``u_tile6``, nearest the root) up to 23 ps earlier than the outer ones. Hold across the levels then rested on the ECO stage, which gave the input ports a margin of 22 ps (SS) and 15 ps (FF) and put 135 delay cells on the sample inputs, since flat timing counts their budget from a mean that the early tiles pull forward.

The views stage now writes, beside each timing view, the mean register latency from an ideal edge and the view's ``max_clock_tree_path``. The tree stage sets the difference at SS (21.3 ps) as a latency of each tile's ``clk`` pin, which the builder builds as skew from the rest of the tree and then removes. A pin latency also keeps the builder from skewing the tree on purpose. The ECO's separate port margin was removed with its cause.

=============================================  ====================  ====================
Flat timing, extracted                         top-17                top-18
=============================================  ====================  ====================
tiles' mean against the top's, SS              -11.6 to -33.0 ps     -2.5 to -8.5 ps
tiles' mean against the top's, FF              -0.1 to -23.0 ps      -1.7 to +4.6 ps
skew over both levels' registers, SS / FF      58.0 / 43.6 ps        36.1 / 28.0 ps
mean arrival at the top's registers, SS / FF   370.7 / 225.9 ps      391.4 / 231.5 ps
delay cells of the ECO stage                   135                   0
=============================================  ====================  ====================

=============================  ================  ================  ================  ================
Flat worst slack (ps)          top-17, SS        top-17, FF        top-18, SS        top-18, FF
=============================  ================  ================  ================  ================
setup, inside a tile           +31.1             +514.0            +31.1             +514.0
setup, top to tile             +167.9            +451.1            +166.0            +444.2
setup, tile to top             +581.0            +736.7            +632.8            +766.9
setup, tile to tile            +718.8            +918.8            +724.2            +932.9
setup, top to top              +1,012.1          +1,091.8          +935.0            +1,053.0
hold, inside a tile            +14.5             +2.3              +14.5             +2.3
hold, top to tile              +56.4             +15.9             +58.6             +20.1
hold, tile to top              +55.2             +31.2             +48.1             +21.3
hold, tile to tile             +143.5            +57.1             +156.2            +66.1
hold, top to top               +6.7              +1.1              +24.8             +6.6
=============================  ================  ================  ================  ================

The tightest hold across the levels is now a scan link inside a tile (``sample[3]`` into the next flip-flop's ``SI``), which the tile's own sign-off holds, and no longer depends on the top's tree. The top's tree is 21 ps longer at SS, because the tiles' pins are reached later and the rest of the tree is balanced to them. Port budgets count from the mean arrival, so the longer tree costs none. The tile's layout is unchanged (the DEF of tile-10 has the same sha256 as that of tile-9).

Tile input budgets
------------------

The tile's minimum input delay is 0 ps from its mean register arrival. On top-18 the earliest data at any tile input arrives after that mean at both corners (``make flat-timing``, FF):

::

    dsp_*          14.1  u_tile4/dsp_other[0]
    cfg_*          19.7  u_tile4/cfg_h0[0]
    scan_in*        9.6  u_tile6/scan_in[11]
    txb_in*        13.5  u_tile4/txb_in[122]

The tile's budget is therefore no kinder than what the top delivers, and it stays. The tile's tightest hold, +0.6 ps at FF from ``dsp_data[141]`` into ``beat[141]`` in its own sign-off, reads +35.1 ps in flat timing (``u_tile4``).

A stale abstract
----------------

The commit of the tree change also cut the abstract's line from the views stage, so both levels kept the LEF of an earlier run. The hand-off's new LEF-against-GDS check (``scripts/check_lef_gds.py``) failed on its first run, on five pins of the top that the router had moved by one track:

::

    pin dec_data[31]: M7 (241.1520, 0.0000, 241.1840, 0.0700) has no pin shape in the GDS
    check_lef_gds: 20 differences between build/handoff/mlse_top/mlse_top.lef and build/handoff/mlse_top/mlse_top.gds

With the line back the check passes at both levels (top: 2,051 pins, 2,264 rectangles on M4, M7 and M9).

Tests
-----

The surviving mutants in clock-gate enables showed that no run checked the gating of idle survivor slots. Assertions in the engine and the tile now hold every gate to the rule that the specification states (simulation only, commit 5f737f0), and each of the six survivors' changes, applied to a copy of the RTL, fails the benches. Sign-off's mutant runs simulate a flattened netlist without assertions, so those six stay survivors of its draw. Each only opens a gate more often, or closes one in reset on registers that have no reset and whose contents no output reads.

The engines run of the bench now reaches the three branches of the tail estimator that no run reached: the window length written above 12 and below 7, and the saturation of the error energy and of the tail energy, each checked against the model through the APB status registers (commit 3cae5d3). The top's branch coverage rose from 98.7% to 100%.

The clean sign-off
------------------

``make signoff`` ran from an empty build folder on a clean clone of commit 48ab3c2 in 67 minutes and 32 seconds, with ``make ci`` running beside it for its first 19 minutes, which passed in 19 minutes 14 seconds. It rebuilt both levels to GDS, the top's ECO stage included, ran the sign-off command on the tile and then on the top, the four-state reset check, the floorplan and SLVT checks of both levels, scan shift through every chain, flat timing at SS and FF, the view check at SS, TT and FF and ``make handoff``, and ended with exit status 0. The layouts are those of tile-9 and top-18, byte for byte.

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    XCHECK PASS: 240 decision beats, control outputs known after reset
    FLOORPLAN PASS tile: 0 faults
    SLVT PASS build/mlse_tile/12_final.v: 3235 of 35534 cells, 9.1% (limit 28%)
    FLOORPLAN PASS top: 0 faults
    SLVT PASS build/mlse_top/12_final.v: 987 of 22502 cells, 4.4% (limit 28%)
    SCAN SHIFT PASS: 40 chains of 165 to 166 flip-flops
    SCAN SHIFT PASS: 340 chains of 165 to 275 flip-flops
    flat timing: setup worst slack     31.1 ps, tns        0.0 ps     (SS)
    flat timing: hold  worst slack      2.3 ps, tns        0.0 ps     (FF)
    view check: slow: every group within 5 ps, input hold within 8 ps
    build/handoff/mlse_top/mlse_top.lef agrees with build/handoff/mlse_top/mlse_top.gds
    worst u_tile2 VSS 1.550% at 1.25 times the workload's power, limit 3%
    build/handoff/MANIFEST.txt: 31 files, commit 48ab3c2d1bd8, tree clean

Both outline goals passed (tile 10,973 um2 of at most 11,000, top 104,807 um2 of at most 109,000), and the top's levels check read the tile's run on the same GDS.

=====================================================  ====================  ====================
Top, sign-off                                          top-17                top-19
=====================================================  ====================  ====================
setup, SS                                              +95.6 ps              +113.9 ps
hold, SS (functional / shift)                          +24.2 / +24.2 ps      +23.6 / +4.7 ps
hold, FF                                               +7.5 ps               +5.9 ps
registers at the ports, farthest from the mean         23.3 ps               17.5 ps
mean clock arrival at the top's registers, SS          370.7 ps              397.7 ps
largest clock slew at a register                       51.2 ps               50.6 ps
power at the workload                                  158.08 mW             157.99 mW
static drop VDD / VSS at the bumps' power              0.79% / 0.97%         0.81% / 0.88%
placed cells of the top                                23,147                22,502
delay cells of the ECO stage                           135                   0
bench branches covered                                 98.7%                 100%
mutants caught, main and control draws                 29/30, 17/20          29/30, 17/20
=====================================================  ====================  ====================

The ECO stage added or resized 27 cells on nets near their slew limit and added no delay cell. The tightest hold at SS is now a scan link in shift mode, from an APB status register clocked behind the clock mux to a spine register, which the tree of the APB registers reaches earlier than the longer ``clk`` tree. The tile's figures are those of tile-9: setup +43.2 ps, hold +11.9 ps (SS) and +0.6 ps (FF), 17.66 mW, drop 0.42% (VDD) and 0.39% (VSS), utilisation 52.0%, mutants 28 of 30 and 18 of 20 (28 of 30 and 16 of 20 by the top's bench alone, which is what a release counts), coverage 100% of lines and branches.

Drop at 1.25 times the workload's power
---------------------------------------

``scripts/ir_tiles.py`` adds, for each copy and rail, the top's drop at the copy's supply terminal to the tile's own worst drop scaled to the copy's current, and multiplies by 1.25. Sign-off reports no power for each copy, so a copy's current is the sum of the M6 to M7 via currents at its feed points in the top's analysis (209.2 mA for VDD over the eight copies, 1.7 to 4.5% above the tile's own run). The top's drop is read at the copy's terminal, where the analysis draws the copy's whole current at one node, so both the top share and the scaling err high.

=======  ======  ===========  ============  ================
Tile     Rail    Top share    Tile share    Sum at 1.25x
=======  ======  ===========  ============  ================
u_tile2  VSS     0.831%       0.408%        1.550%
u_tile6  VSS     0.821%       0.404%        1.532%
u_tile1  VSS     0.789%       0.408%        1.496%
u_tile1  VDD     0.671%       0.430%        1.377%
u_tile7  VDD     0.434%       0.435%        1.086%
=======  ======  ===========  ============  ================

Every one of the 16 rows (``build/handoff/ir_tiles.csv``) is under the 3% limit, the worst with 1.45% to spare. The drop maps of the run, drawn from the sign-off voltage files with the feed points marked:

.. image:: mlse_top_VSS_drop.png

.. image:: mlse_tile_VDD_drop.png

Views
-----

The LEF-against-GDS check passed at both levels (top: 541.384 x 193.59 um, 2,051 pins; tile: 127.008 x 86.4 um, 1,039 pins). The view check passed at SS, TT and FF: setup and hold of every port group agree with flat timing within 3.3 ps, except input hold of ``smp_*``, which reads 5.1 to 5.6 ps better in the view because the view lumps the input's net into its pin capacitance. The check takes the flat reference register's early and late arrival as the view's clock latency, so it does not judge the views' clock-tree-path tables.

Not run or not closed
---------------------

* The twelve runs of the bench took 40.05 s together in the top's sign-off of this run, just over the 40 s above which the sign-off command warns that its gate-level and mutant runs slow down. The check passed.
* The run was not recorded (``--record``), so ``runs/signoff.csv`` keeps the figures of tile-9 and top-17, against which its record check passed.
* The six clock-gate enable survivors stay survivors of the sign-off's draw, since its mutant runs carry no assertion. The top's survivors 10 and 99 are unreachable from the top's ports: ``dsp_other`` of an even tile is zero at every phase-2 beat, since the second block of such a beat is odd-numbered and goes to an odd tile, and a spine valid bit stuck high writes nothing without an engine select.
* The DRC deck samples windows, as in earlier runs.
* The tile's hold at FF is still met by 0.6 ps on its own, and by 35.1 ps in flat timing.

