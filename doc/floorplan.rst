Floorplan
=========

``mlse_top`` is one rectangle with eight ``mlse_tile`` blocks in two rows of four. The south row holds ``u_tile0`` to ``u_tile3`` in orientation R0 and the north row ``u_tile4`` to ``u_tile7`` in MX, each row from west to east, so that the spine-facing edge of every tile looks at the spine between the rows. The spine holds the registers of the dispatch and result trees, each at the tile pins it serves, and the framer, dispatcher, reassembly, tail estimator and APB registers between the two inner columns. A narrow column at the west edge holds the transmit-bus entry registers of each row, and one at the east edge the exit registers. Every size below follows from the tile's outline, which the top's floorplan reads from the tile's abstract, so the same scripts serve whatever outline the tile reaches.

The figures in this chapter come from run top-9 of the runs table (the top placed by ``make top-place`` and read by ``make top-report``), on the abstract that ``make tile-views`` wrote from the placed tile of run tile-2 (outline 127.008 x 86.400 um), unless they name another run. Runs top-14 to top-19 placed and routed the top on the abstract and timing views of the routed tiles of runs tile-7 to tile-10, whose outline is the same.

Sizes
-----

=================  ============  ===========================================================================
Quantity           Value         Derivation
=================  ============  ===========================================================================
M7 strap pitch     9.984 um      156 M7 tracks, the multiple of the 64 nm track pitch nearest to 10 um
tile pitch         129.792 um    smallest multiple of the M7 pitch (13) that leaves a channel of at least 2 um
channel            2.784 um      tile pitch less tile width, at most 10 um
spine              20.232 um     20 um for the east-west wires (see below), rounded up to whole rows
edge column        12.5 um       one row margin, the tile halo and one M7 pitch plus a strap width
die                541.384 x     two columns, three tile pitches and one tile across, two tiles, the spine
                   193.590 um    and a row margin at each edge upward
=================  ============  ===========================================================================

The tile pitch is a whole number of M7 pitches, so the M7 straps cross every tile at the same tile coordinates, and because 9.984 um is also a multiple of the 48 nm M5 pitch, the spine-facing pins of every tile land on the top's M5 tracks. MX mirrors a tile about its horizontal axis and leaves its x coordinates alone, so the two rows see the same strap crossings.

The tiles carry a halo of half a channel plus one site in x (1.446 um), which removes the rows from the channels, and 1 um toward the spine. No cell of the top stands in a channel or over a tile.

Outline
~~~~~~~

The outline of both levels was fixed at the RTL freeze and stands in the limits as a goal on each level's die area. The tile's core is sized so that its routed cells (taps, clock tree, repair and hold cells, no fill) fill 52% of it. In run tile-9 those cells take 5,468 um2, which needs a core of 5,468 / 0.52 = 10,516 um2. The floorplan rounds the core to whole rows and sites at an aspect of about 1.5 (124.848 x 84.240 um, 10,517 um2), and a ring of four rows' width (1.08 um) on every side brings the die to 127.008 x 86.400 um, 10,973.5 um2. The goal is at most 11,000 um2.

The top's outline follows from the tile's. Eight tiles of at most 11,000 um2 in two rows of four, channels of at most 10 um, the 20.2 um spine and the two edge columns of 12.5 um give at most about 563 x 193.6 um, so the goal is at most 109,000 um2. With channels of 2.784 um the die is 541.384 x 193.590 um, 104,806 um2. ``signoff run --only lock,placement,goals`` passed both goals on the layouts of runs tile-9 and top-18, and the whole sign-off of runs tile-10 and top-19 on the same layouts (10,973 and 104,807 um2).

Spine
-----

Register placement
~~~~~~~~~~~~~~~~~~

The tile puts its ``dsp_`` pins between 1.2 and 59.2 um from its west edge, its ``cfg_`` pins between 59.4 and 65.8 um and its ``res_`` pins between 66.8 and 125.8 um, all on M5 at its spine edge (abstract of run tile-2). Before global placement the flow finds, for every register named ``spine_col*``, the tile pin that it drives or that drives it, and fixes the register in the spine rows nearest the middle of the spine, as near that pin's x as the rows allow. A column register (``spine_colN_*``) stands at the pins of its own column. A register of a half (``spine_col01_*``, ``spine_col23_*``) drives or reads only column registers, so it stands at the same pin of the column nearest the centre on its side, column 1 or column 2. The result half of the west side therefore lies at the east end of column 1, beside the centre, and the dispatch and table half of the east side at the west end of column 2. Every bit of a bus crosses one tile pitch from stage to stage, and every east-west cut of the spine carries exactly one dispatch bus, one table bus and one result bus. In run top-9 the 2,730 registers fill 17 rows across the middle of the spine.

The framer, dispatcher, reassembly, tail estimator, APB registers and ``spine_center_res`` are not fenced. A fence holds only the cells that carry a unit's name, and flat synthesis leaves the gates nameless, so a fence at the centre held the registers at half density while their gates spread around it, and the global route overflowed at the fence's edges (runs top-4 and top-8). Placed freely, these units stand between x = 145 and 395 um (run top-9, 5% and 95% of their registers), between column 1's dispatch registers and column 2's result registers.

East-west wires
~~~~~~~~~~~~~~~

The busiest cut lies in column 1, just east of its engine select pins, where the dispatch bus to the west half, the engine selects of four tiles, the table bus and the result bus of the west half all cross. The RTL gives that cut these wires.

==============================================================  =====
Bundle                                                          Wires
==============================================================  =====
dispatch beat (data 192, phase 3, bank 1, mode 2) and valid     199
engine selects, 8 for each of ``u_tile0``, 1, 4 and 5           32
table write (bank 1, address 5, data 8), valid and slicer h0    23
result (decisions 128, sums 64, energy 18) and valid            211
the top's own scan chains, in and out, at most                  20
core reset, scan enable, test mode and clock                    4
total                                                           489
==============================================================  =====

The scan chains of the tiles cross the spine from north to south, and only the top's 20 chains run along it. Each of those chains starts and ends near the centre, so a cut is crossed by two wires of every chain that lies wholly beyond it (six chains at the busiest cut of run top-9).

The global route of run top-9 leads 777 wires across this cut (x = 199.5 um), counted on each layer in the spine usage report of ``make top-report``. Beyond the 489 of the RTL they are the central units' own wiring, the scan-enable tree and bus gates placed away from their registers. In the placement of run top-14 the busiest cut lies at x = 201.2 um with 733 wires.

Spine height
~~~~~~~~~~~~

The supply rails run on every row boundary, and every rail meets an M7 strap of its own net every 9.984 um through a via stack that closes M4 and M6 tracks beside the rail. A long east-west wire can use only the tracks that no supply shape crosses anywhere along the spine. ``make top-report`` counts them between the tile rows.

=====  ======  =========  ============
Layer  Tracks  Free       Free per um
=====  ======  =========  ============
M2     525     457        22.6
M4     422     294        14.5
M6     316     156        7.7
total  1,263   907        44.8
=====  ======  =========  ============

The RTL's wires may take at most 60% of the free tracks. The remaining 40% is left to the spine's own cells, above all to the wiring of the central units and to the gates of the buses, which take 288 more tracks at the busiest cut of run top-9. The spine height H must therefore meet

    H >= 489 / (0.6 x 44.8 per um) = 18.2 um

The floorplan keeps a spine of 20 um, which becomes 20.232 um once the die is rounded to whole rows and the north row is put on its tracks. There the RTL's wires take 54% of the free tracks and all wires at the busiest cut 86% (777 of 907).

Routability
~~~~~~~~~~~

The global route of the placed top (``make top-report``, with the router's own capacities and no layer adjustment) ends with no overflow in run top-9, and its fullest place is at the engine select pins of ``u_tile1``. A spine of 24 um (run top-10) left one overflowing gcell edge at the north-east corner and no less crowded place, so a taller spine buys nothing at placement. The runs record Top placement keeps the overflow of every step that led here.

The layout flow routes on the same capacities. A derating of 20% on M2 to M7, which the tile uses, overflowed the spine's horizontal layers by 1,194 tracks. Signals are routed on M2 to M7 and M1 is left to pin access, since with M1 routed two shorts among packed repair buffers in the spine outlasted every round of the router. In run top-14 every global route ends with no overflow and the detailed route with no violation.

Pins
----

Pins are placed on every fourth track. On the north and south edges they stay clear of the M7 straps.

==================================  ========  =====  ==================================================
Ports                               Edge      Layer  Place
==================================  ========  =====  ==================================================
``smp_*``, ``dec_*``                south     M7     centred on the die, reaching the spine over the tiles
``apb_*``, clocks, resets, test     north     M7     centred on the die
the top's scan chains 320 to 339    north     M7     centred on the die
a tile's scan chains                north     M7     over that tile, nearest the tile pin they join
``txb_in[255:0]``, ``[511:256]``    west      M4     beside ``u_tile0`` and ``u_tile4``, at the row of the tile pin they feed
``txb_out[255:0]``, ``[511:256]``   east      M4     beside ``u_tile3`` and ``u_tile7``
==================================  ========  =====  ==================================================

Ports that lead to a tile are found by tracing each port through buffers and the edge registers to the tile pin. In run top-9 the 258 sample and decision ports lie within 39 um of the centre, and the 127 ports of the north edge's centre within 31 um.

A tile's scan ports cross the north tile of their column on M7. Their port buffers are fixed before global placement in the six spine rows below the north tiles, at the x of their pin, and the nets from those buffers to the pins are kept from the repairs. Left free, the buffers and the repairs' repeaters went to the top corners of the edge columns, the nearest rows to a pin over a tile, and the nets ran along the die edge on the thin layers at up to 514 ps of slew (the record Top routing and sign-off).

After the first detailed route, a pin that the router reaches from the next M7 track moves onto that track, once, and its net is routed again. The router jogs to the pin's own track at the die edge otherwise, where the two V6 cuts of a one-track jog stand 32 nm apart. Such a pin is still on a track and as far from the straps as the wire beside it, but no longer on every fourth track. Run top-14 moved 25 of them and run top-19 moved 26.

Edge columns
------------

Fences hold the transmit-bus entry and exit registers of each row beside the tile that they feed or that feeds them. The port buffers, the inverters behind the registers' ``QN`` outputs and any repair buffer on those paths join the fence of their register, at global placement and again after repair. Left outside it, they were placed at the end of the spine and sent every bit up and down the column (run top-7). The columns are wider than their 256 registers a row need, because each column's rows must be crossed by one M7 strap of each net to be fed.

The fences serve global placement alone, and the clock tree stage removes them. The tree builder keeps its own cells out of a fence, and with the fences in place it put the columns' leaf buffers in the spine, 70 to 90 um from their registers, at up to 256 ps of clock slew.

Clock tree
----------

``clk`` enters at the north edge over the channel between ``u_tile5`` and ``u_tile6`` and drops to the spine, where its tree runs along the spine to the eight tile ``clk`` pins, all on the tiles' spine edges, and to the top's registers in the spine and the edge columns. The APB registers are clocked behind the clock mux, whose output has a tree of its own. In scan shift that tree hangs on the ``clk`` tree through the mux, and its shift links get their hold repair under the shift constraints. The tree is built of LVT buffers under a skew bound of 40 ps and a slew aim of 70 ps at SS.

A tile's ``clk`` pin is a sink whose latency the tree builder takes from the tile's slow timing view, as its ``max_clock_tree_path`` at zero input slew. That figure belongs to the tile's latest register and carries the late derate, so it lies above the mean latency of the tile's registers, from which every port budget counts:

=======================================================  ========  ========
Tile latency from an ideal edge at ``clk`` (run tile-9)  SS        FF
=======================================================  ========  ========
``max_clock_tree_path`` of the view, rise and fall mean  172.1 ps  105.6 ps
mean of the tile's registers, early and late             150.8 ps  94.2 ps
=======================================================  ========  ========

Balanced on the view's figure, and with the builder free to spend skew within its bound, the tree of run top-17 clocked the tiles' registers 12 to 33 ps before the top's own at SS and up to 23 ps before at FF, and the inner tiles earliest. Hold across the levels then rested on 135 delay cells of the ECO stage. The tree stage now gives every tile pin the difference between the two figures at SS (21.3 ps) as a latency of its own, which the builder builds as skew from the rest of the tree and then removes, so that the tiles' mean meets the top's. A pin latency also keeps the builder from skewing the tree on purpose. The views stage writes both figures beside each timing view, and the tree stage reads them from there.

Flat timing across both levels (``make flat-timing``) measures the arrival at every register of ``clk``:

=============================================  ====================  ====================
Figure (extracted, flat)                       run top-17            run top-18
=============================================  ====================  ====================
mean arrival at the top's registers, SS / FF   370.7 / 225.9 ps      391.4 / 231.5 ps
each tile's mean against the top's, SS         -11.6 to -33.0 ps     -2.5 to -8.5 ps
each tile's mean against the top's, FF         -0.1 to -23.0 ps      -1.7 to +4.6 ps
skew over both levels' registers, SS / FF      58.0 / 43.6 ps        36.1 / 28.0 ps
delay cells of the ECO stage                   135                   0
=============================================  ====================  ====================

The tree's latency grew by 21 ps at SS, since the tiles' pins are now reached later and the rest of the tree is balanced to them. Port budgets count from the mean arrival, so the longer tree costs no budget.

Power grid
----------

The supply enters only from a 50 um bump array over the block, VDD and VSS alternating in both directions. The array is centred on the die (11 by 4 bumps, 22 of each net), and each bump pad is taken as 20 um across.

=====  ==========  ===========  ======================================================================
Layer  Width (um)  Pitch (um)   Placement
=====  ==========  ===========  ======================================================================
M1     0.018       0.54         rails on the cell rows of the spine and the columns
M2     0.018       0.54         rails, joined to M7 by via stacks
M7     0.544       9.984        VDD a quarter pitch into every tile, VSS half a pitch further
M8     1.5         5.0          VDD a quarter pitch below each bump row, VSS a quarter pitch above
M9     1.5         5.0          VDD a quarter pitch west of each bump column, VSS a quarter pitch east
=====  ==========  ===========  ======================================================================

Pitches are for one net. The supply pins of the block are its M9 straps. The M7 straps join the tiles' M6 supply pins wherever they cross them. The via cut pitches are 78 nm from M6 to M8 and 114 nm from M8 to M9, which keep the kit's via spacing.

Drop budget
~~~~~~~~~~~

The limit is 3% of the supply at 1.25 times the peak workload's power, which is 2.4% at the workload's own power. The tile is given 0.6% (4.2 mV at 0.7 V) and the top 1.8% (12.6 mV). The top's share covers the bumps, M9, M8, M7 and the vias down to the tiles' M6 pins, and the tile's share covers everything below those vias, the M6 between the M7 straps included.

Derivation
~~~~~~~~~~

The planning current density is the design review's 4 uA/um2 over a tile (DR-10), which gives 43.9 mA for a tile of 10,973 um2. With 30 mA for the top's own cells the block draws 381 mA, so one of the 22 VDD bumps carries 17.3 mA.

M8 and M9 carry no signals, so they are laid as wide as the kit allows. A wire of these layers is at most 2 um wide and keeps 1 um from a long neighbour, so at a pitch of 5 um for each net the widest strap is 1.5 um. The pitch is a tenth of the bump pitch, and every pad lands on four straps of its own net. At 0.4 ohm a square the mesh has a sheet resistance of 0.4 x 5 / 1.5 = 1.33 ohm a square for each net in each direction.

A bump feeds a cell of 5000 um2 of its own net (a checkerboard of 50 um), of radius 39.9 um. The drop across that cell from a pad of 10 um radius is

    V = I R / (2 pi) (ln(39.9 / 10) - 0.5) = 17.3 mA x 1.33 ohm / (2 pi) x 0.88 = 3.2 mV

An M7 strap is fed by M8 every 5 um and draws the current of a 9.984 um wide band, so its own drop is J p7 p8^2 r / (8 w) = 0.09 mV. The widest M7 strap of the kit's width table (0.544 um) is used. The largest drop in the top is therefore at its own cells, whose rails reach an M7 strap of their net every 9.984 um through single-cut via stacks.

Check
~~~~~

``make top-report`` analyses the grid of the placed top with the bump points of ``make top-sources`` as sources, each tile drawing 30.7 mW (the planning current at 0.7 V) and the top's cells their vectorless power (18.0 mW). M8 and M9 take the sign-off figure of 0.4 ohm a square, since the kit gives them no resistance.

=========================================  ===========  ===========  ========
Point                                      Run top-9    Run top-14   Budget
=========================================  ===========  ===========  ========
worst tile supply pin (``u_tile2``)        4.4 mV       4.4 mV
worst cell of the top (tail estimator)     11.6 mV      11.4 mV
average of the top's cells                 3.0 mV       3.0 mV
budget of the top                                                    12.6 mV
=========================================  ===========  ===========  ========

These figures are estimates at planning power. The worst cell stands in the top rows of the spine above column 2, where the tail estimator is densest, and it comes within 1.2 mV of the budget. The peak workload's own power decides, through the sign-off drop analysis at both levels. On the routed top of run top-14 that analysis, with the tiles at the 17.66 mW of their own run and the top at 157.98 mW in all, found 6.41 mV (0.92%) on VDD at a clock buffer of the spine and 6.03 mV (0.86%) on VSS, and on that of run top-19 (157.99 mW) 5.68 mV (0.81%) on VDD and 6.14 mV (0.88%) on VSS, against the top's 1.8%. M5 straps in the spine rows are therefore not needed. M6 straps would close the M6 tracks that the spine height counts on.

Feed points
~~~~~~~~~~~

Both levels' drop analyses are fed at points, never along whole straps. The top is fed at the bumps, by points on the M9 straps of each bump's net under its pad, one every 5 um along the strap (16 a bump, 352 for each net). The tile is fed at the centres of the M6 to M7 via arrays on its supply pins, in tile coordinates (208 VDD and 192 VSS points). Every tile is fed at exactly the same points, which the generating script checks for all eight tiles before it writes them. ``make top-sources`` writes both lists from the top's power grid into ``signoff/mlse_top.power.toml`` and ``signoff/mlse_tile.power.toml``, to be included by the sign-off configurations. They must be written again whenever the tile's outline or supply pins change.

Floorplan and scan checks
-------------------------

``make check-floorplan`` holds the placed tile and top to these rules, and ``make check-slvt`` counts SLVT cells at each level. A file that is missing or has a line they cannot read fails the check.

=====================  =====================================================================================
Rule                   Check
=====================  =====================================================================================
utilisation            placed tile between 45% and 51% of its core, and between 50% and 52% once routed (fill excluded)
keep-outs              no cell in a placement blockage, over a tile or in a channel
pin sides              as in the pin table for the top; for the tile ``txb_in`` west, ``txb_out`` east, others north
orientation            ``u_tile0`` to ``u_tile3`` R0 in the south row, ``u_tile4`` to ``u_tile7`` MX in the north row
channels               at most 10 um
scan chains            40 in the tile and 20 of the top's own, each of at most 300 flip-flops, every scan flip-flop on one but the unused spares, whose count is printed
routing layers         signals up to M6 in the tile and M7 in the top, M8 and M9 only for supply nets
SLVT                   at most 28% of the cells of each level, taps and fill excluded
=====================  =====================================================================================

Spare cells
-----------

The spare levels of release 1.3 carry groups of spare cells, so that a later fix of either level can be made in the metal layers alone. Each group stands on free sites of the released layout with two tie cells of its own (``TIELOx1``). The first tie holds every input of the group's flip-flops, clock included, and the second every input of its gates, so a fix that frees a flip-flop's clock leaves the gates tied. Outputs are open. Every spare and tie instance is named ``spare_NN_K`` or ``spare_NN_tieJ`` for group ``NN`` (the tie's net ``spare_NN_lowJ``), is kept from repair and sizing, and is on no scan chain. The spare levels' lists of spare cells (instance, kind, place and tie net) are part of the hand-off of release 1.3.

Kinds
~~~~~

The kinds follow the cells that each level's logic uses most, in the sizes and threshold voltage that the flow places there (LVT, and the weakest drive that the flow allows). A fix most often adds or changes a register, an inversion, a gate on an enable or a select, or a bit of arithmetic.

=============  ====  ====  ==================================================================================
Kind           Tile  Top   Reason
=============  ====  ====  ==================================================================================
``SDFHx1``     36    90    the level's scan flip-flop (6,376 in the tile, 5,035 in the top), so a fix can add a register and stitch it into a chain
``NAND2x1``    18    54    general logic, and with ``NOR2x1`` any function of two inputs
``NOR2x1``     18    54    general logic
``INVx1``      36    108   inversions and inverter pairs, the most used cell of both levels
``AOI22x1``    18    36    AND-OR selects, which stand in for the multiplexers that the tile builds from ``AO32``, ``AO221`` and ``OA332``
``OAI22x1``    18    36    OR-AND selects and enables
``XOR2x2``     18    36    the engines' metric and correlation arithmetic (``FAx1``, ``XNOR2``, ``XOR2``)
``BUFx2``      18    36    a repeater for a fix that lengthens a wire, the top's most used buffer (3,247)
``TIELOx1``    36    36    two ties a group
total          216   486
=============  ====  ====  ==================================================================================

A tile group holds two flip-flops, one of each gate, two inverters and a buffer (1.604 um2 with its ties), and a top group five flip-flops, three NAND2 and NOR2, six inverters, two of each other gate and two buffers (3.747 um2). The tile's spares and ties take 28.87 um2, 0.53% of its released cell area of 5,468 um2, and the top's 67.45 um2, 1.95% of its own 3,458 um2.

Spread
~~~~~~

Every standard cell of the tile must have a group within 30 um (Manhattan distance from the cell's centre to the centre of the group's cells), and every cell of the top's own logic within 40 um. The groups stand at the centres of a grid of equal cells over each area, and a grid of ``c`` columns and ``r`` rows over a ``w`` by ``h`` area puts every point within ``w/(2c) + h/(2r)`` of a centre. The flow takes the grid with the fewest cells whose bound is at most the reach less a margin of 3.9 um in the tile and 4 um in the top, since the legaliser spreads a group over the nearest free sites. That gives 6 by 3 groups over the tile's core (24.4 um), and over the top one column of four groups in each edge column and a row of ten along the spine, where all of the top's own cells stand. In the tile's densest rows a group's cells take the nearest free sites, which may lie a few rows away.

The spares go into the free sites of the released routed layouts. No released cell moves. The tile fills 52% of its core with its released cells, so the area of its spares and ties and an allowance of 0.4 um2 for hold repair is freed first by smaller drives of cells with setup slack to spare (the run record Spare cells). The top's own cells fill a small share of the spine and edge columns, so its spares cost no recovery.

