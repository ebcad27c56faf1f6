Top placement
=============

The top was synthesized with the tiles as black boxes, floorplanned, given its pins, power grid and scan flip-flops, placed, stitched into its 20 chains and legalized by ``make top-place`` on the RTL of commit 61fd3a9. The tile entered as the abstract and slow-corner timing view that ``make tile-views`` wrote from the placed tile of run tile-2, so all top figures rest on an ideal-clock estimate of the tile. ``make top-report`` read the timing, the free tracks of the spine, a global route and the supply drop at planning power, ``make top-image`` drew ``mlse_top_placed.png``, and ``make top-sources`` wrote both levels' feed points into ``signoff/``. Every run used 2 or 4 threads, where the tools' make include fixes 6, so a rerun at 6 threads can differ in the last digits.

Runs top-5, top-6, top-7, top-8 and top-10 are trials of the flow of their time with one setting changed, made from a copy of the flow scripts. Run top-9 was the flow of that time.

Floorplan
---------

=======================  ===========================
Figure (run top-9)       Value
=======================  ===========================
die                      541.384 x 193.590 um
tile outline             127.008 x 86.400 um
tile pitch               129.792 um (13 M7 pitches)
channels                 2.784 um, all six
spine                    20.232 um
edge columns             12.5 um
bumps                    11 x 4, 22 of each net
=======================  ===========================

Spine registers
---------------

The committed flow (run top-3) left the 2,730 spine registers to the placer. It put them far from their tiles (half of ``spine_col01_dsp`` east of x = 417 um, over column 3, although it feeds columns 0 and 1), and the global route overflowed by 225,526 tracks. The flow now fixes every ``spine_col*`` register before global placement at the x of the tile pin that it serves, and the registers of the halves at the same pin of the column nearest the centre (the floorplan chapter, section Spine). The tile's pins confirm the arrangement: ``dsp_`` from 1.2 to 59.2 um, ``cfg_`` from 59.4 to 65.8 um and ``res_`` from 66.8 to 125.8 um along its spine edge. The register placement alone brought the worst setup slack from -48.8 to +50.1 ps but left the overflow at 211,437 (run top-4), nearly all of it between x = 200 and 340 um.

Centre fence and edge columns
-----------------------------

The remaining overflow sat at the edges of the fence that held the central units. Synthesis writes a flat netlist in which only registers keep their unit's name, so the fence held 1,746 named cells at half density and none of their gates. A taller spine only thinned the overflow (68,467 at 30 um in run top-5, 23,511 at 40 um in run top-6), which placed the fault in the centre rather than in the wire count. Without the fence (run top-7) the overflow fell to 8,470 and the central units spread between x = 145 and 395 um.

What remained stood in and beside the edge columns, mostly the west one. The port buffers and the inverters behind the transmit-bus registers were not members of the fence, so the placer kept them out of it and put them at the west end of the spine. The port of ``txb_in[283]`` lies at y = 183.2 um and its buffer stood at 105.8 um, and the inverters between the north row's entry registers (y = 117 to 146 um) and ``u_tile4`` stood at y = 102 to 105 um, so each bit ran down the column and back. The buffers and inverters on each fenced register's data path now join its fence, 2,048 of them at global placement and 38 more after repair. In an earlier trial the column's chains had zig-zagged too, because a chain ran along x in a strip 10 um wide and 193 um tall. A chain now runs along the long side of its strip (fixed before run top-7).

With both fixes the route ends with no overflow (run top-9). Putting the fence back on that flow brought 200,649 back (run top-8), so it stays out.

==========  =========================================================  ============  ==========  ==========
Run         Flow                                                       Spine (um)    Overflow    WNS (ps)
==========  =========================================================  ============  ==========  ==========
top-3       as committed, spine registers free, centre fence           20.232        225,526     -48.8
top-4       spine registers fixed at their pins, centre fence          20.232        211,437     0 (+50.1)
top-5       as top-4                                                   30.216        68,467      0 (+3.7)
top-6       as top-4                                                   40.200        23,511      -81.6
top-7       no centre fence, chains along their strips                 20.232        8,470       -54.0
top-8       as top-9, centre fence again                               20.232        200,649     -36.6
top-9       as top-7, buffers and inverters join the edge fences       20.232        0           0 (+19.2)
top-10      as top-9                                                   23.976        1           0 (+16.2)
==========  =========================================================  ============  ==========  ==========

Overflow is the router's total over capacity on all layers, with its own capacities and no layer adjustment. The setup figures of the trials moved with the placement of the scan-enable tree, whose worst ends were the exit registers of the east column in runs top-6 and top-7, and of the tail estimator in run top-8, since no run repairs timing before the clock tree.

The stitching also stopped once, after the port buffers had been added, with 21 scan ports that lead to no tile instead of 20. Timing-driven placement had put five buffers on ``scan_in[303]``, more than the old search through buffers followed. The search now follows the signal through up to 12 cells.

Spine
-----

``make top-report`` counts the horizontal tracks between the tile rows that no supply shape crosses anywhere along the spine, and the wires that the global route leads across every gcell boundary.

::

    spine 20.232 um high, tracks between the tile rows
    M2 525 tracks, 457 free of the grid
    M4 422 tracks, 294 free of the grid
    M6 316 tracks, 156 free of the grid

The busiest cut is at x = 199.5 um, just east of column 1's engine select pins, with 777 wires on 907 free tracks (M2 307, M4 292, M6 178). Outside columns 1 and 2 no cut carries more than 490. The nets that cross that cut were sorted by the registers and pins that they reach through buffers, which counts a net once where it uses two layers.

===============================================  ====  ======
Nets across x = 199.5 um                         RTL   Routed
===============================================  ====  ======
dispatch beat, valid and engine selects          231   251
table writes                                     23    42
results                                          211   272
the top's own scan chains and their links        20    47
scan enable, test mode, core reset and clock     4     32
central units' own wiring                        0     102
total                                            489   746
===============================================  ====  ======

The derivation in the floorplan chapter keeps the spine at 20 um. The fullest place that the router reports lies at the engine select pins of ``u_tile1``, where six select registers share each pin's x, with 1.8% of the die above what it expects detailed routing to fill. A spine of 24 um (run top-10) did not improve either figure.

Timing
------

Timing is read at SS with ideal clocks and wires estimated from the placement (run top-9).

=====================  ==============
Figure                 Value
=====================  ==============
setup WNS and TNS      0 and 0
worst setup slack      +19.2 ps
worst hold slack       +11.8 ps
cells (taps apart)     20,980
cell area              3,385.0 um2
with taps              3,485.6 um2
SLVT                   1.4%
=====================  ==============

Synthesis gave 13,377 cells and 2,190.5 um2. The scan swap added 400 um2, and placement added 1,996 port buffers, 5,306 buffers of timing-driven global placement and 527 of design repair, because most of the top's nets run a tile pitch from stage to stage. Together they grew the area by 55%.

=====  =============================================  ===================================================  ======
Slack  Start                                          End                                                  Levels
=====  =============================================  ===================================================  ======
19.2   ``u_tail_estimator.sum_snapshot[0][0]``        ``u_tail_estimator.partial[30]``                     30
22.0   ``u_tail_estimator.sum_accumulator[1][0]``     ``u_tail_estimator.sum_snapshot[2][25]``             28
34.4   ``u_tail_estimator.sum_snapshot[0][0]``        ``u_tail_estimator.partial[22]``                     28
39.0   ``scan_en``                                    ``u_tile0`` pin ``scan_en``                          15
41.4   ``spine_center_res[66]``                       ``u_tail_estimator.sum_snapshot[0][25]``             29
=====  =============================================  ===================================================  ======

The tail estimator's paths are logic depth: the worst carries 13 full adders, and its largest load is 4.7 fF. The ``scan_en`` path is the functional-mode budget of 235 ps on a tree that reaches all 5,492 scan flip-flops and the eight tiles, so it comes back after the clock tree.

Chains
------

The 20 chains hold 274 or 275 flip-flops (8 of 274, 12 of 275), within the limit of 300. Chains 320 and 321 cover the west column and end at its north end, chains 338 and 339 the east column, and the other 16 run along the spine with both ends toward the centre.

Supply drop and feed points
---------------------------

``make top-report`` analysed the grid with the bump points as sources, each tile at 30.7 mW (4 uA/um2 at 0.7 V) and the top's cells at their vectorless power.

::

    worst tile supply pin 4.4 mV (u_tile2)
    worst cell 11.6 mV (_20345_ at 358.8840, 104.2200)
    average of the top's cells 3.0 mV

The worst cell belongs to the tail estimator in the top rows of the spine above column 2, at 1.66% against the top's 1.80%. ``make top-sources`` wrote 352 bump points for each net into ``signoff/mlse_top.power.toml`` and 208 VDD and 192 VSS points into ``signoff/mlse_tile.power.toml``, the same in tile coordinates for all eight tiles, which the script checks before it writes them. Both files now match the outline of 127.008 x 86.400 um, and ``signoff validate`` reads both configurations.

Checks
------

=========================================  =====================================================
Check                                      Result
=========================================  =====================================================
floorplan, tile of run tile-2              PASS, 50.0% of the core, 40 chains of 165 to 166
SLVT, tile of run tile-2                   PASS, 5,088 of 33,204 cells (15.3%)
floorplan, top of run top-9                PASS, channels 2.784 um, 20 chains of 274 to 275
SLVT, top of run top-9                     PASS, 293 of 20,980 cells (1.4%)
early sign-off, top of run top-9           PARTIAL, lock, placement, exceptions, constrained, sdc
=========================================  =====================================================

The early sign-off ran on ``build/mlse_top/8_placed.def`` with 37,811 timed endpoints and 10 exceptions, and its placement item judged only the taps. The tile's placement has since been rebuilt by a newer tile flow, and that placement passes both checks too (50.3% of the core, 15.1% SLVT).

Not run
-------

Clock tree synthesis, hold repair, detailed routing, DRC, LVS, the sign-off drop analysis and the equivalence of the top's netlist with its RTL were not run. The tile's views are placement estimates with an ideal clock, and the top's figures rest on them. The drop figures use the planning current rather than the peak workload's power.
