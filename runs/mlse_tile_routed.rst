Tile routing and sign-off
=========================

The tile was taken from placement to a routed, filled database on the RTL of commit de9eaa4 (four engines a tile) by ``make tile-final``, streamed to GDS by ``make tile-gds`` and given its abstract and timing views by ``make tile-views``. ``make tile-checks`` held the routed tile to the floorplan and SLVT targets, ``make tile-equiv-routed`` proved the routed netlist against the RTL, ``make tile-route-image`` drew ``mlse_tile_routed.png``, ``make scan-shift-tile`` shifted through the chains, and ``make tile-signoff`` ran the whole sign-off into ``build/signoff_tile``. The tools' own lines behind the figures are kept in ``tools/logs/mlse_tile_routed.txt``. Runs tile-3 to tile-7 of the table of runs belong to this record. The figures below are those of tile-7, the last, unless another run is named.

Stages
------

==========  =================  ========================================================================
Stage       Target             Work
==========  =================  ========================================================================
9_cts       ``tile-cts``       clock tree from the north-edge ``clk`` pin, constraints read again on the tree, setup and hold repair
10_groute   ``tile-groute``    global route, repair on its parasitics, incremental route of what the repair touched
11_route    ``tile-route``     detailed route on M2 to M6 with the pins on M1, wiring check
12_final    ``tile-final``     fill in every row, extraction, final netlist, SPEF and SDC
GDS         ``tile-gds``       the kit's LVT and SLVT cell layouts merged into ``build/mlse_tile/final.gds``
views       ``tile-views``     abstract LEF and slow, typical and fast Liberty, one corner a session
==========  =================  ========================================================================

Every stage behind the tree times the slow (SS) and the fast (FF) corner in one session. Setup is repaired at the slow corner and hold at both, with 4 ps of hold in hand. The clock is propagated from the tree stage on, and the port delays count from the register nearest the mean clock arrival.

Timing at each stage
--------------------

Slack is the worst at each corner, in ps, with 5% derates and 28 ps (setup) and 8 ps (hold) of uncertainty. Wires are estimated from the placement up to the tree and from the global routes at global route, and extracted once the tile is routed. TNS is 0 at both corners from the repaired tree on. The area counts every cell but fill, taps included, over the 10,517 um2 core.

================================  =========  =========  =========  =========  ==========  ===========
Stage                             SS setup   SS hold    FF setup   FF hold    Area (um2)  Utilisation
================================  =========  =========  =========  =========  ==========  ===========
tree built, before repair         +14.6      -38.9      +158.5     -27.3      5,369       51.0%
tree, after repair (9_cts)        +27.5      +11.5      +121.8     +3.8       5,459       51.9%
global route, before repair       +16.9      +13.1      +122.3     +0.1       5,459       51.9%
global route, after repair        +16.9      +15.4      +122.3     +4.1       5,468       52.0%
routed and extracted (12_final)   +31.1      +14.1      +123.2     +1.8       5,468       52.0%
sign-off, extracted afresh        +43.2      +11.9      +123.7     +0.6       5,468       52.0%
================================  =========  =========  =========  =========  ==========  ===========

The worst setup path of the routed tile is the add-compare-select recursion (``g_engine[3]``, ``acs_flags[8]`` to ``u_acs.picked[47]``). The worst hold path at FF is the input ``dsp_data[141]`` to its register ``beat[141]``.

Clock tree
----------

The tree is built of LVT buffers (44 BUFx16f, 120 BUFx12f and 183 BUFx8, 347 in all) under a skew bound of 40 ps and a slew aim of 70 ps at SS. Its trunk is routed on M5 and M6 (3,684 of its 3,873 um of wire), and is estimated at their resistance. The leaf nets to the registers keep the signal layers.

=============================================  =====================  ==============================
Figure                                         Value                  Source
=============================================  =====================  ==============================
insertion delay at SS                          177 to 198 ps          tree builder, without derates
skew at SS                                     21.3 ps                tree builder
mean arrival at SS, TT and FF                  172, 128 and 104 ps    sign-off
register skew, largest of the corners          22.0 ps                sign-off
port registers off the mean                    11.7 ps                sign-off (limit 58.8 ps)
largest clock slew at TT                       42.2 ps                sign-off (limit 60 ps)
=============================================  =====================  ==============================

``scan_en`` reaches all 6,710 enable pins (6,614 scan flip-flops and 96 clock gates) through 8 levels of buffers, no net of it driving more than 101 pins. The tree stage stops if an enable pin is left out (``reports/9_cts_scan_en.txt``). The flow's own clock skew report lists the clock gates too, whose clock pins see the clock about 80 ps before the registers behind them. That is the gates' enable check and not register skew.

Hold repair
-----------

Hold binds at the input ports and on the scan paths. An input has a minimum delay of 0 from the mean clock arrival, while its register's clock is derated late and the reference's early, so each of the 528 input paths needs about 50 ps at SS. A shift path from one flip-flop's ``QN`` straight into the next one's ``SI`` misses by up to 6 ps at FF. The kit's delay cells (HBxp67) are barred with the weakest cells, and are freed for hold repair alone, since they give that delay for less area than buffers.

The first routed run (tile-3) kept 3 ps of hold in hand and left the ports as placement had them. Its sign-off timing (``--only slack,clocks,electrical``) found one hold miss at FF and 42 ports without a buffer:

::

    fail hold/func/FF: -0.000193 ns (at least 0), dsp_data[177] to beat[177]$_DFF_P_/D; 1 of 20034 endpoints miss
    fail port_buffers: 42 ports meet logic with no buffer or pad between: cfg_valid, dsp_valid, scan_out[0], ...

The routed wires take a few ps of hold from what the global routes promise (2.3 ps in the flow and 3.5 ps at sign-off on the worst path of tile-7). A repair of hold on the routed tile was tried, but its delay cells did not route (about 7,000 router violations each round), so it took every round back. The margin is therefore set before routing. Placement now gives every port that meets logic a cell of its own, an HB1xp67, which also starts the input paths' hold delay. A BUFx2 there (tile-4) met hold but took the tile to 52.4%. With the HB1xp67, 5 ps of margin held 2.4 ps at sign-off (tile-5). Moving the clock trunk onto M5 and M6 changed the tree, and at that margin the tile came out 20 um2 larger (52.2%), so tiles 6 and 7 keep 4 ps.

=============================  ============  ===========  ==============  ===========
Run                            Port buffers  Hold margin  FF hold         Utilisation
=============================  ============  ===========  ==============  ===========
tile-3, sign-off timing        none          3 ps         -0.2 ps         52.1%
tile-4, flow                   BUFx2         3 ps         +2.4 ps         52.4%
tile-5, sign-off               HB1xp67       5 ps         +2.4 ps         52.0%
tile-7, sign-off               HB1xp67       4 ps         +0.6 ps         52.0%
=============================  ============  ===========  ==============  ===========

The fast-corner hold of tile-7 is met by 0.6 ps, on the input ``dsp_data[141]`` to ``beat[141]``, and its utilisation is 51.995%. Both targets are met with little to spare, and a margin that buys hold costs area. Hold repair pads, by default, also the ends that meet the margin narrowly. On one tree it inserted 2,103 delay cells at a margin of 0 ps, and 1,653 at 3 ps with that padding left out, which the flow now does.

Global routing
--------------

Global routing derates every layer from M2 to M6 by 20%. On the placement of tile-3 it overflowed by 1 to 4 tracks in one gcell column at x = 49.6 um, y = 21 to 34 um, and the router's own estimate put that square at 108% of what detailed routing can fill. The cells there are mostly wide AND-OR gates of the table read path (AO32, AO332, OA332), with 18 signal pins per um2 against 13 over the tile, and the column holds an M5 strap whose via stacks down to the rails close part of its M4 tracks. A lower placement density (0.55) and padding the table-bank registers moved the overflow only within the scatter between runs. Padding the widest gates (AO331 to AO333, OA331 to OA333, AO222, OA222) by one site on each side during global placement spread them out.

=============================  ===============  ================  ========================
Placement                      Top 1% routing   Tightest square   Overflow, first / final
=============================  ===============  ================  ========================
unpadded (tile-3 settings)     1.057            108 to 109%       1 / 4 tracks
widest gates padded (tile-7)   1.043            105%              2 / 0 tracks
=============================  ===============  ================  ========================

The repair at global route routes again only the nets that it touched, so the routes of the first pass stand. The first pass of tile-7 left 2 tracks over the derated capacity, both with free tracks beside them, and the incremental route after the repair, whose guides the router follows, left none.

Detailed routing and fill
-------------------------

The router finished with 0 violations and no open or dead end, in 239,066 um of wire, none on M1 and none above M6. 178,585 filler cells of both threshold flavours fill every gap in the rows. Up to tile-6 the router was allowed on M1, and in the sign-off of tile-6 one router jog on M1 had merged with a cell pin around its contact:

::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (117.15, 33.62) in mlse_tile; stock blocks have none

The router now starts at M2, as the global router always did, and reaches the M1 pins by their vias. The deck runs on 36 of the tile's 117 windows, so the M1 wiring of tile-5, which passed, had not been looked at everywhere either.

Area
----

=======================================  ======  ==========  ======
Cells                                    Count   Area (um2)  Core
=======================================  ======  ==========  ======
logic and scan flip-flops                31,222  5,072.0     48.2%
repair buffers of placement and routing  1,837   141.1       1.3%
port buffers                             567     33.1        0.3%
clock tree                               347     77.6        0.7%
hold delay cells                         1,561   108.1       1.0%
taps                                     1,252   36.5        0.3%
total                                    36,786  5,468.4     52.0%
=======================================  ======  ==========  ======

Placement itself, with the padded gates and the port buffers, now ends at 50.3% of the core, against 50.0% in the record of the tile placement. ``make tile-checks`` passed: utilisation 52.0% (the floorplan allows 50% to 52% once routed), 40 chains of 165 to 166 flip-flops, signals up to M6, and 3,235 SLVT cells of 35,534 (9.1%, at most 28%).

Views for the top
-----------------

``build/mlse_tile/mlse_tile.lef`` is the abstract of the routed tile with its supply pins on the M6 straps. ``mlse_tile_slow.lib``, ``mlse_tile_typical.lib`` and ``mlse_tile_fast.lib`` are written each in a session of its own corner, on extracted wires and with the tree propagated, from the constraints without their driving cell. At the smallest load the clock-to-output of ``res_valid`` is 226, 167 and 133 ps (slow, typical, fast), and the clock's insertion delay 169, 126 and 104 ps.

Equivalence and scan
--------------------

The routed netlist (``12_final.v``, without taps and fill) was proved equal to the RTL with the reset named and ``scan_en`` held at 0, ``EQUIVALENT (exit 0)`` in 11 s. ``make scan-shift-tile`` shifted through all 40 chains of the same netlist and passed (``SCAN SHIFT PASS: 40 chains of 165 to 166 flip-flops``).

Sign-off
--------

``make tile-signoff`` (``signoff run signoff/mlse_tile.toml -j 6 --out build/signoff_tile``) took 26 minutes and ended ``SIGNOFF OPEN``. Every check of the layout, the decks, timing, power and function passed, and the one that did not stands in ``signoff/pending``.

==========================  =======  ===============================================================
Check                       Verdict  Figure
==========================  =======  ===============================================================
placement, grid, routing    pass     0 router violations, 0 opens or shorts, no cell over 12.4 um from a tap
drc, lvs                    pass     0 markers outside the rules that stock blocks break, 0 opens, shorts or untapped wells
slack                       pass     setup +43.2 ps (SS), hold +0.6 ps (FF), in both modes at all three corners
clocks, electrical          pass     skew 22.0 ps, clock slew 42.2 ps at TT, every port behind a buffer
power, ir                   pass     17.7 mW on the workload, drop 0.42% on VDD and 0.39% on VSS (limit 0.6%)
bench, gatesim, equiv, rtl  pass     all bench runs on the RTL and on the final netlist, from three random starts and from all ones
mutants                     pass     28 of 30 caught (93.3%, at least 85%), 16 of 20 in control logic
record                      open     no row for mlse_tile in ``runs/signoff.csv``
==========================  =======  ===============================================================

The drop run was fed at the 208 VDD and 192 VSS points where the top's M7 straps cross the tile's M6 pins (``signoff/mlse_tile.power.toml``), never along the straps. The worst drop, 2.92 mV, lies at the clock buffer at (90.3, 51.6) um.

::

    error run: runs/signoff.csv has no row for mlse_tile: run once with --record, and commit it [open: runs/signoff.csv has no row ...]

The figures of this run are not recorded yet, because ``runs/signoff.csv`` does not exist. The first whole run of tile-7, made before the benches of commit d9720f6, caught 22 of 30 mutants (73.3%), and the row that listed that miss was taken off the pending list once the benches caught 28. Sign-off of tile-5 (trunk on M4 to M6, 5 ps of margin) had passed the same checks of the layout, and that of tile-6 failed only ``drc`` on the M1 jog above.

Recorded run
------------

The figures of the run above were written to ``runs/signoff.csv`` with ``--record``, and the pending list was emptied. The next whole run of the same layout and RTL (``signoff run signoff/mlse_tile.toml -j 6 --out build/signoff_tile``) ended::

    PASS  mutants      2 of 2 items passed, 1103 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Not run
-------

The top has not been run on the new views, so flat timing across the two levels and the top's drop analysis were not run. The typical corner is timed by sign-off alone, and the flow repairs only the slow and the fast one. The DRC deck looked at 36 of the tile's 117 windows.
