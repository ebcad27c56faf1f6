Tile placement
==============

The tile was synthesized, floorplanned, given its pins, taps and power grid, swapped to scan flip-flops, placed, stitched into its scan chains and legalized by ``make tile-place`` on the RTL of commit 56bfd3c (four engines a tile). ``make tile-report`` read the timing and the congestion, ``make tile-image`` drew the picture, ``make tile-equiv`` proved the stitched netlist against the RTL and ``make tile-early`` ran the early sign-off checks on the placed DEF. The top's own logic was synthesized by the same script with the tile as a black box of its ports alone, to count its cells. The tools' own lines behind the figures below are kept in ``tools/logs/mlse_tile_placement.txt``.

Cell counts
-----------

============================  ===========  ===========  ===========  ======
Netlist                       Cells        Flip-flops   Area (um2)   SLVT
============================  ===========  ===========  ===========  ======
tile, five engines (tile-0)   50,557       9,650        7,410.6      4.9%
tile, synthesized             31,392       6,614        4,565.9      12.6%
tile, placed                  33,204       6,614        5,217.4      15.3%
top's own logic               13,379       5,498        2,191.1      0.4%
============================  ===========  ===========  ===========  ======

The first synthesis of the tile, at five engines, came to about twice the first estimate of 24,000 cells. The RTL now has four engines a tile, and the block holds about 8 x 33,204 + 13,379 = 279,000 cells after placement. The placed tile has 1,812 cells more than its netlist, 1,265 inverters and 548 buffers that timing-driven global placement put in, 3.5% of the cell area.

Floorplan
---------

The scan swap adds 482 um2 to the 4,565.9 um2 of the netlist, since every ``DFFHQN`` becomes an ``SDFH``. At 48% of the core after the swap, the core is 10,517 um2. At 1.5 to 1 this gives 312 rows of 0.27 um and 2,312 sites, a core of 124.848 x 84.240 um, and a die of 127.008 x 86.400 um with a margin of 1.08 um on every side. After placement the cells and taps fill 50.0% of the core.

The transmit bus enters on the west edge and leaves on the east edge on M4, bit ``i`` of both at the same height. The 256 transmit-bus registers stand in a column of 3.24 um beside the west edge, each in the row nearest its pins, and are fixed there before global placement. All other pins are on the north edge in M5, the scan pins in pairs over the 40 strips of the core that their chains cover, ``clk`` at the middle and the others spread over the free tracks in interface order (``dsp_``, ``cfg_``, the rest, ``res_``).

The scan chains hold 165 or 166 flip-flops each (26 of 165 and 14 of 166). The tile has no synchroniser, so no chain end had to move.

Transmit-bus pin layer
----------------------

The first pin stage put the even bits of the transmit bus on M4 and the odd bits on M6, clear of the M6 straps. The top's floorplan then stopped when it placed the first mirrored tile, because a pin of ``u_tile4`` on M6 could not be aligned with the top's M6 tracks. A pin at height y of a tile of height H placed in MX at height Y lands at Y + H - y. Since the tile's own pins lie on its tracks, Y + H must be 24 nm modulo 48 nm for M4 and 32 nm modulo 64 nm for M6, and no Y meets both. All transmit-bus pins are now on M4, where 256 pins take one track in 7. The bus may still cross the tile on M4 and M6, since the pin layer only fixes where each bit enters and leaves.

==================  ===================================  ============================
Pins                Top floorplan                        Top flow
==================  ===================================  ============================
M4 and M6           stops at the first north-row tile    not run
M4                  all eight tiles placed                through global placement
==================  ===================================  ============================

The top's flow then stopped at its own scan stitching, because its 5,492 scan flip-flops do not fit 16 chains of at most 300.

Timing and congestion
---------------------

================================================  ==============
Figure                                            Value
================================================  ==============
worst setup slack                                 +55.1 ps
setup WNS and TNS                                 0 and 0
worst hold slack (scan ``SI`` paths)              -10.4 ps
transmit-bus crossing, register to ``txb_out``    +600.3 ps
``txb_in`` to its register                        +175.7 ps
global route usage, M2 to M6                      22.3%
global route overflow                             0
================================================  ==============

The hold misses are the shift paths from one flip-flop's ``QN`` straight into the next one's ``SI``, which clock tree synthesis and hold repair still have to cover. The global route found its tightest spot at (52.4, 29.6) um, a square of 2.3 um filled to 109% of what detailed routing can take, with 0.3% of the die above 100%. The picture (``mlse_tile_placed.png``) shows the cells drawn toward the spine pins on the north edge, the transmit-bus column along the west edge, and empty space in the two southern corners.

Worst paths
-----------

Fifteen of the twenty worst endpoints are the add-compare-select recursion of one engine, from a step flag or a path metric to a pick select of the survivor exchange. The other five run from a path metric to the error magnitude of ``u_error_corr``. Levels count the cells between the two flip-flops.

=====  ============================================  ==================================================  ======
Slack  Start                                         End                                                 Levels
=====  ============================================  ==================================================  ======
55.1   ``g_engine[0].u_engine.acs_flags[8]``         ``g_engine[0].u_engine.u_acs.picked[53]``           31
57.4   ``g_engine[3].u_engine.acs_flags[8]``         ``g_engine[3].u_engine.u_acs.picked[5]``            33
61.8   ``g_engine[3].u_engine.acs_flags[8]``         ``g_engine[3].u_engine.u_acs.picked[1]``            32
67.1   ``g_engine[3].u_engine.u_acs.metric[11]``     ``g_engine[3].u_engine.u_error_corr.magnitude[3]``  29
67.6   ``g_engine[1].u_engine.acs_flags[8]``         ``g_engine[1].u_engine.u_acs.picked[82]``           34
=====  ============================================  ==================================================  ======

The worst path carries ten full adders and a majority gate ahead of the select logic. Its largest load is 11.8 fF, where an ``INVx6`` spreads the step flag. The path is logic depth in the RTL, not wire.

Equivalence
-----------

The first proof of a stitched netlist, made on the five-engine RTL, named no reset and ended after 12 minutes without an answer (exit 2). It found no relation between the registers and asked for the reset to be named. The datapath registers have no reset, so an arbitrary power-up state of the netlist need not match one of the RTL. The job now holds ``rst_n`` and ``test_mode`` at 0 for 8 clocks before it compares, with ``scan_en`` held at 0 throughout. With the reset named, the placed netlist of this run was proved equal to its RTL.

===================  =========================  ==========================
Job                  Verdict                    Time
===================  =========================  ==========================
no reset named       no answer, exit 2          12 min 3 s (five engines)
reset named          equal, exit 0              10 s (four engines)
===================  =========================  ==========================

Early sign-off
--------------

``signoff run signoff/mlse_tile.toml --early build/mlse_tile/8_placed.def`` ended ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, constrained and sdc passed in both modes (34,372 timed endpoints, three exceptions, all case analysis). The same check on the top's synthesized netlist, with the tile's views from this placement, passed lock, exceptions, constrained and sdc (21,295 timed endpoints, ten exceptions) once the configuration gave the functional budgets of the top's scan ports.

Not checked
-----------

Clock tree synthesis, hold repair, routing, DRC, LVS, power and drop were not run. The tile's abstract and its slow, typical and fast timing views for the top (``make tile-views``) come from this placement with an ideal clock, so they are estimates. The tile's drop feed points in ``signoff/mlse_tile.power.toml`` were written from an earlier, larger tile outline and must be written again by ``make top-sources``. The top's crossing entries name registers of the present ``mlse_apb_regs`` and are unchecked until a layout of the top exists. Placement added 2.0% of the core in timing repair, so the final utilisation after the clock tree and hold repair has to be read before the 48% of the floorplan can be confirmed against the 52% target.
