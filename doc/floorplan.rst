Floorplan
=========

``mlse_top`` is one rectangle with eight ``mlse_tile`` blocks in two rows of four. The south row holds ``u_tile0`` to ``u_tile3`` in orientation R0 and the north row ``u_tile4`` to ``u_tile7`` in MX, each row from west to east, so that the spine-facing edge of every tile looks at the spine between the rows. The framer, dispatcher, reassembly, tail estimator and APB registers sit at the centre of the spine, and the spine pipeline registers between them and the tiles. A narrow column at the west edge holds the transmit-bus entry registers of each row, and one at the east edge the exit registers. Every size below follows from the tile's outline, which the top's floorplan reads from the tile's abstract, so the same scripts serve whatever outline the tile reaches.

The figures in this chapter come from the top's placement run in ``build/mlse_top`` on the tile abstract written from the tile's placed database (tile outline 140.562 x 95.040 um). They are estimates until the tile has a routed abstract.

Sizes
-----

=================  ============  ===========================================================================
Quantity           Value         Derivation
=================  ============  ===========================================================================
M7 strap pitch     9.984 um      156 M7 tracks, the multiple of the 64 nm track pitch nearest to 10 um
tile pitch         149.760 um    smallest multiple of the M7 pitch that leaves a channel of at least 2 um
channel            9.198 um      tile pitch less tile width, at most 10 um
spine              20.232 um     20 um for the east-west wires, rounded up to whole rows
edge column        15.5 um       one row margin, the tile halo and one M7 pitch plus a strap width
die                620.842 x     two columns, three tile pitches and one tile across, two tiles, the spine
                   210.870 um    and a row margin at each edge upward
=================  ============  ===========================================================================

The tile pitch is a whole number of M7 pitches, so the M7 straps cross every tile at the same tile coordinates, and because 9.984 um is also a multiple of the 48 nm M5 pitch, the spine-facing pins of every tile land on the top's M5 tracks. MX mirrors a tile about its horizontal axis and leaves its x coordinates alone, so the two rows see the same strap crossings.

The tiles carry a halo of half a channel plus one site in x, which removes the rows from the channels, and 1 um toward the spine. No cell of the top stands in a channel or over a tile.

Spine
-----

The spine carries the east-west wires of one side at the cut beside the centre.

==============================================  =====
Bundle                                          Wires
==============================================  =====
dispatch beat, valid, framing, bank and mode    199
engine selects, ten for each of four tiles      40
table writes and slicer ``h0``                  23
results                                         211
the top's own scan chains, in and out           32
tile reset                                      1
total                                           506
==============================================  =====

The horizontal layers M4 and M6 give 20.8 and 15.6 tracks per micron, 729 tracks in 20 um, so the busiest cut uses 69% of them and leaves M2 to the cells' own wiring. The scan chains of the tiles cross the spine from north to south, and only the top's 20 chains run along it.

The central units are held in a region centred on the die across the spine rows. Its width is their cell area after the scan swap, at a density of one half, over the height of the spine rows (568 um2 in 62 um).

The edge columns are wider than their 256 registers a row need (about 9% of the column's rows), because each column's rows must be crossed by one M7 strap of each net to be fed.

Routability
~~~~~~~~~~~

The spine is not yet shown to route. A global route of the placed top (layer adjustment 0.2) finds 14% of the die over capacity, all of it within 110 um of the centre of the spine. The router sees 13 horizontal tracks in a spine gcell of 0.57 um, about half of the M2, M4 and M6 tracks, because the rails and the via stacks from the rails to every M7 strap close the rest. Near the centre the wiring of the central units adds to the bundles, and the result merge, which joins four tiles' results in one gate, can bring up to four result buses to one place. A trial with a 30 um spine halved the share to 7%, with the rest at the central region. The count above holds only for a result merge that joins each column's two tiles first.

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

Ports that lead to a tile are found by tracing each port through buffers and the edge registers to the tile pin.

Power grid
----------

The supply enters only from a 50 um bump array over the block, VDD and VSS alternating in both directions. The array is centred on the die (13 by 4 bumps, 26 of each net), and each bump pad is taken as 20 um across.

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

The planning current density is the design review's 4 uA/um2 over a tile (DR-10), which gives 53.4 mA a tile. With 30 mA for the top's own cells the block draws 457 mA, so one bump carries 17.6 mA.

M8 and M9 carry no signals, so they are laid as wide as the kit allows. A wire of these layers is at most 2 um wide and keeps 1 um from a long neighbour, so at a pitch of 5 um for each net the widest strap is 1.5 um. The pitch is a tenth of the bump pitch, and every pad lands on four straps of its own net. At 0.4 ohm a square the mesh has a sheet resistance of 0.4 x 5 / 1.5 = 1.33 ohm a square for each net in each direction.

A bump feeds a cell of 5000 um2 of its own net (a checkerboard of 50 um), of radius 39.9 um. The drop across that cell from a pad of 10 um radius is

    V = I R / (2 pi) (ln(39.9 / 10) - 0.5) = 17.6 mA x 1.33 ohm / (2 pi) x 0.88 = 3.3 mV

An M7 strap is fed by M8 every 5 um and draws the current of a 9.984 um wide band, so its own drop is J p7 p8^2 r / (8 w) = 0.09 mV. The widest M7 strap of the kit's width table (0.544 um) is used. The largest drop in the top is therefore at its own cells, whose rails reach an M7 strap of their net every 9.984 um through single-cut via stacks.

Check
~~~~~

The grid was analysed on the placed top with the bumps as sources, each tile drawing 37.4 mW (the planning current at 0.7 V) and the top's cells their vectorless power (21 mW).

=========================================  ===========  ========
Point                                      Drop         Share
=========================================  ===========  ========
worst tile supply pin (``u_tile1``)        5.0 mV       0.72%
worst cell of the top (a port buffer)      9.1 mV       1.30%
average                                    2.3 mV       0.33%
budget of the top                          12.6 mV      1.80%
=========================================  ===========  ========

These figures are estimates. The peak workload's own power decides, through the sign-off drop analysis at both levels. If the top's own cells at the centre of the spine come near the budget, M5 and M6 straps in the spine rows are the remedy, at the price of M6 tracks along the spine.

Feed points
~~~~~~~~~~~

Both levels' drop analyses are fed at points, never along whole straps. The top is fed at the bumps, by points on the M9 straps of each bump's net under its pad, one every 5 um along the strap (16 a bump). The tile is fed at the centres of the M6 to M7 via arrays on its supply pins, in tile coordinates. Every tile is fed at exactly the same points, which the generating script checks for all eight tiles before it writes them. ``make top-sources`` writes both lists from the top's power grid into ``signoff/mlse_top.power.toml`` and ``signoff/mlse_tile.power.toml``, to be included by the sign-off configurations. They must be written again whenever the tile's outline or supply pins change.

Floorplan and scan checks
-------------------------

``make check-floorplan`` holds the placed tile and top to these rules, and ``make check-slvt`` counts SLVT cells at each level. A file that is missing or has a line they cannot read fails the check.

=====================  =====================================================================================
Rule                   Check
=====================  =====================================================================================
utilisation            placed tile between 45% and 51% of its core (52% once routed, fill excluded)
keep-outs              no cell in a placement blockage, over a tile or in a channel
pin sides              as in the pin table for the top; for the tile ``txb_in`` west, ``txb_out`` east, others north
orientation            ``u_tile0`` to ``u_tile3`` R0 in the south row, ``u_tile4`` to ``u_tile7`` MX in the north row
channels               at most 10 um
scan chains            40 in the tile and 16 of the top's own, each of at most 300 flip-flops, every scan flip-flop on one
routing layers         signals up to M6 in the tile and M7 in the top, M8 and M9 only for supply nets
SLVT                   at most 28% of the cells of each level, taps and fill excluded
=====================  =====================================================================================
