Runs
====

Every run that decided something has a record in this folder. Timing is read at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets and 28 ps of setup uncertainty. Before clock tree synthesis the clock is ideal and wires are estimated from the placement. WNS and TNS count violations only, so the worst slack is given beside a WNS of 0. The runs of the add-compare-select unit alone are kept in the record ACS unit timing.

=======  =========  ==========  ===========  ==========  ========  =========  ========  ========  ==========  ======================
Run      Level      RTL         Stage        WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC       Area (um2)  Record
=======  =========  ==========  ===========  ==========  ========  =========  ========  ========  ==========  ======================
tile-0   mlse_tile  5 engines   synthesis    not read    not read  not read   not run   not run   7,410.6     Tile placement
tile-1   mlse_tile  56bfd3c     placed       0 (+53.3)   0         -10.4      0         not run   5,246.6     Tile placement
tile-2   mlse_tile  56bfd3c     placed       0 (+55.1)   0         -10.4      0         not run   5,253.9     Tile placement
top-0    mlse_top   56bfd3c     synthesis    not read    not read  not read   not run   not run   2,191.1     Tile placement
top-1    mlse_top   56bfd3c     floorplan    not read    not read  not read   not run   not run   not read    Tile placement
top-2    mlse_top   56bfd3c     placement    not read    not read  not read   not run   not run   not read    Tile placement
top-3    mlse_top   61fd3a9     placed       -48.8       -190.8    0 (+19.9)  225,526   not run   3,819.6     Top placement
top-4    mlse_top   61fd3a9     placed       0 (+50.1)   0         -1.8       211,437   not run   3,695.5     Top placement
top-5    mlse_top   61fd3a9     placed       0 (+3.7)    0         0 (+3.2)   68,467    not run   3,613.0     Top placement
top-6    mlse_top   61fd3a9     placed       -81.6       -5,491.8  -3.3       23,511    not run   3,604.5     Top placement
top-7    mlse_top   61fd3a9     placed       -54.0       -1,435.8  0 (+19.6)  8,470     not run   3,494.3     Top placement
top-8    mlse_top   61fd3a9     placed       -36.6       -144.6    0 (+13.0)  200,649   not run   3,597.9     Top placement
top-9    mlse_top   61fd3a9     placed       0 (+19.2)   0         0 (+11.8)  0         not run   3,485.6     Top placement
top-10   mlse_top   61fd3a9     placed       0 (+16.2)   0         0 (+11.7)  1         not run   3,471.9     Top placement
tile-3   mlse_tile  de9eaa4     routed       0 (+38.2)   0         -0.4       0         0         5,476       Tile routing and sign-off
tile-4   mlse_tile  de9eaa4     routed       0 (+32.9)   0         0 (+2.4)   0         0         5,514       Tile routing and sign-off
tile-5   mlse_tile  de9eaa4     routed       0 (+26.0)   0         0 (+4.0)   0         0         5,465       Tile routing and sign-off
tile-6   mlse_tile  de9eaa4     routed       0 (+32.1)   0         0 (+2.5)   0         0         5,468       Tile routing and sign-off
tile-7   mlse_tile  de9eaa4     routed       0 (+31.1)   0         0 (+1.8)   0         0         5,468       Tile routing and sign-off
top-11   mlse_top   de9eaa4     routed       0 (+64.0)   0         0 (+5.3)   0         4         4,590       Top routing and sign-off
top-12   mlse_top   de9eaa4     routed       0 (+62.4)   0         0 (+3.2)   0         0         4,590       Top routing and sign-off
top-13   mlse_top   de9eaa4     routed       0 (+62.1)   0         0 (+4.4)   0         0         3,440       Top routing and sign-off
top-14   mlse_top   de9eaa4     routed       0 (+34.2)   0         0 (+8.0)   0         0         3,401       Top routing and sign-off
tile-8   mlse_tile  6de99c1     routed       0 (+31.1)   0         0 (+1.8)   0         0         5,468       Sign-off at RTL freeze
top-15   mlse_top   6de99c1     routed       0 (+34.2)   0         0 (+8.0)   0         0         3,401       Sign-off at RTL freeze
tile-9   mlse_tile  30ff8b6     routed       0 (+31.1)   0         0 (+1.8)   0         0         5,468       APB link fix and hold ECO
top-16   mlse_top   30ff8b6     routed       0 (+80.0)   0         0 (+4.2)   0         0         3,503       APB link fix and hold ECO
top-17   mlse_top   30ff8b6     routed       0 (+80.0)   0         0 (+7.3)   0         0         3,511       APB link fix and hold ECO
top-18   mlse_top   30ff8b6     routed       0 (+98.1)   0         0 (+6.6)   0         0         3,455       Clock balance and clean sign-off
tile-10  mlse_tile  5f737f0     routed       0 (+31.1)   0         0 (+1.8)   0         0         5,468       Clock balance and clean sign-off
top-19   mlse_top   5f737f0     routed       0 (+98.1)   0         0 (+6.6)   0         0         3,455       Clock balance and clean sign-off
top-20   mlse_top   1.1 patch   ECO          0 (+98.1)   0         0 (+6.6)   0         0         3,458       CTRL.FREEZE as an ECO
tile-11  mlse_tile  5f737f0     speed ECO    -27.7       not kept  not kept   not kept  not kept  not kept    The 950 MHz speed grade
tile-12  mlse_tile  5f737f0     speed ECO    -14.2       not kept  0 (+2.3)   not kept  not kept  not kept    The 950 MHz speed grade
tile-13  mlse_tile  5f737f0     speed ECO    -15.9       not kept  not kept   not kept  not kept  not kept    The 950 MHz speed grade
tile-14  mlse_tile  5f737f0     speed ECO    -18.3       not kept  not kept   not kept  not kept  not kept    The 950 MHz speed grade
tile-15  mlse_tile  5f737f0     speed ECO    -1.6        not kept  not kept   not kept  not kept  not kept    The 950 MHz speed grade
tile-16  mlse_tile  5f737f0     speed ECO    -15.1       not kept  not kept   not kept  not kept  not kept    The 950 MHz speed grade
tile-17  mlse_tile  5f737f0     speed ECO    -13.3       -139      0 (+2.2)   not kept  not kept  not kept    The 950 MHz speed grade
tile-18  mlse_tile  5f737f0     speed ECO    -13.3       -139.1    0 (+2.2)   not kept  not kept  not kept    The 950 MHz speed grade
tile-19  mlse_tile  5f737f0     speed ECO    0 (+2.4)    0         0 (+2.2)   0         0         5,469       The 950 MHz speed grade
tile-20  mlse_tile  5f737f0     speed ECO    -11.5       -158.1    not kept   not kept  not kept  not kept    The 950 MHz speed grade
top-21   mlse_top   1.1 patch   speed ECO    0 (+13.6)   0         0 (+6.6)   not kept  not kept  not kept    The 950 MHz speed grade
top-22   mlse_top   1.1 patch   not run                                                                       The 950 MHz speed grade
top-23   mlse_top   1.1 patch   speed ECO    0 (+13.6)   0         0 (+6.7)   0         0         3,458       The 950 MHz speed grade
tile-21  mlse_tile  5f737f0     spare ECO    0 (+27.5)   0         0 (+1.8)   0         0         5,467.4     Spare cells
tile-22  mlse_tile  5f737f0     spare ECO    0 (+29.5)   0         0 (+1.5)   0         0         5,468.5     Spare cells
tile-23  mlse_tile  5f737f0     spare ECO    0 (+29.5)   0         0 (+1.5)   0         0         5,468.5     Spare cells
tile-24  mlse_tile  5f737f0     metal ECO    0 (+29.5)   0         0 (+1.5)   0         0         5,468.5     Spare cells
top-24   mlse_top   1.1 patch   spare ECO    0 (+98.1)   0         0 (+6.6)   0         0         3,525.8     Spare cells
top-25   mlse_top   1.1 patch   spare ECO    not kept    not kept  not kept   0         2         3,525.8     Spare cells
top-26   mlse_top   1.1 patch   spare ECO    0 (+97.1)   0         0 (+6.6)   0         0         3,525.8     Spare cells
top-27   mlse_top   1.1 patch   metal ECO    0 (+97.1)   0         0 (+6.6)   0         0         3,525.8     Spare cells
top-28   mlse_top   1.4 patch   ECO          not run     not run   not run    not run   not run   not read    Window rule and synchronisers
top-29   mlse_top   1.4 patch   ECO          0 (+87.6)   0         0 (+6.6)   0         0         3,528.7     Window rule and synchronisers
top-30   mlse_top   1.4 patch   ECO          0 (+87.7)   0         0 (+6.6)   0         0         3,528.7     Window rule and synchronisers
top-31   mlse_top   1.4 patch   950 ECO      0 (+5.5)    0         0 (+6.7)   0         0         3,460.9     The fixes in the 950 MHz grade
top-32   mlse_top   1.4 patch   950 ECO      0 (+13.6)   0         0 (+6.7)   0         0         3,460.9     The fixes in the 950 MHz grade
=======  =========  ==========  ===========  ==========  ========  =========  ========  ========  ==========  ======================

The area of a synthesis run is the netlist's cell area. That of a placed run includes the tap cells. The top's area is its own logic, with the tiles as black boxes. Run tile-0 was made on an uncommitted version of the RTL at five engines a tile, and is kept only for its cell count. Run tile-1 had the transmit-bus pins on M4 and M6 and tile-2 on M4 alone. Runs top-1 and top-2 are the top's flow on the views of tile-1 and tile-2, stopped at the floorplan and at scan stitching. Runs top-3 to top-10 are the top's flow through placement on the views of tile-2, and their overflow is the global route's total over capacity on all layers.

Runs tile-3 to tile-7 are routed and timed by the flow on extracted wires. Their hold is the worse of the slow and the fast corner, their overflow is that of the global route whose guides the router followed, and their DRC count is the router's. Their area counts taps, the clock tree and every repair and hold cell, but no fill. Tile-3 had no port buffers and 3 ps of hold margin, tile-4 a BUFx2 at each bare port, tile-5 an HB1xp67 there, padded gates and 5 ps, tile-6 the clock trunk on M5 and M6 and 4 ps, and tile-7 no router wiring on M1. The sign-off figures of these runs are in their record.

Runs top-11 to top-14 are the top's flow through routing on the views of tile-7. Their hold is the worse of the slow and the fast corner, their overflow that of the global route whose guides the router followed, and their DRC count the router's. Their area is the top's own cells with taps and without fill. Run top-11 is timed at global route, the others on extracted wires. Top-11 routed on M1 to M7 and did not close, top-12 left M1 to pin access and moved the pins that the router reached from the next track, top-13 turned off the router's cures of nets over the tiles, fixed the tiles' scan port buffers in the spine and repaired hold in scan shift, and top-14 ended every chain on a register of ``clk`` and gave the rails' via stacks the cut pitch of the V6 rule. The sign-off figures of these runs are in their record.

Runs tile-8 and top-15 are the flows of tile-7 and top-14 run again from an empty build folder on the RTL of commit 6de99c1, whose only change arms the tile's dispatch checks later in simulation, and on the layout scripts of commit 58a01c3, whose shared steps moved into ``flow/common``. Their flow figures equal those of tile-7 and top-14, a second build after the scripts were folded gave the same DEF, netlist, SPEF and views byte for byte, and both levels signed off.

Runs tile-9, top-16 and top-17 are on the RTL of commit 30ff8b6, whose APB register crossing changed after the freeze. The tile's RTL and layout are those of tile-8, and it was signed off again with its own bench added. The top was routed anew and then mended by the ECO stage on its routed database, so its figures are those after the ECO: top-16 repaired slew and the hold ends under 3 ps, and top-17 also gave the input ports' paths the hold that timing across both levels asks for.

Run top-18 is the top's flow with the tree stage that balances the tiles' mean register arrival to the top's, on the views of tile-9. Runs tile-10 and top-19 are one ``make signoff`` from an empty build folder on a clean clone of commit 48ab3c2, on the RTL of commit 5f737f0, which differs from 30ff8b6 only by assertions for simulation. Their layouts are byte for byte those of tile-9 and top-18 (the same DEF sha256). The top's area is the flow's design area less the eight tiles' outlines.

Run top-20 is the ECO of release 1.1 on the routed database of top-19, with the RTL of 5f737f0 and the patch ``eco/freeze.patch``. Its figures are those of the ECO stage's own timing after routing and extraction, and its area is that of top-19 with the patch's 41 cells added and 8 removed.

Runs tile-11 to tile-20 and top-21 to top-23 are the speed grade of 950 MHz, timed at 1,052 ps: speed ECOs on the routed databases of tile-10 and top-20, on their RTL, synthesis and pins. Their figures are those of the flow's own timing on extracted wires after its last routing round, their overflow is that of the incremental global route, and their DRC count is the router's. Figures marked not kept were read from a run's log, and its layout was not kept. The tile's area is that of tile-10 with the ECO's resized and added cells, and the top's that of top-20, since slvt cells have the lvt cells' footprint. Run top-22 was to be the top on the views of tile-18 in a ``make signoff`` from a clean clone, which was stopped before the top's speed ECO.

The release runs of commit 48ab3c2 (``make release``, the sign-off command with the release bars at both levels on the databases of tile-10 and top-19) are recorded in Release 1.0, beside the hand-off's manifest (``release_manifest.txt``).

Runs tile-19 and top-23 were built again by one ``make signoff`` from an empty build folder on a clean clone of commit 4198d20, with the same DEF sha256 as their working builds, and the release runs of that commit (the sign-off command with the release bars on both levels of the grade) are recorded in Release 1.2, beside the grade's hand-off manifest (``release_1.2_manifest.txt``).

Runs tile-21 to tile-24 and top-24 to top-27 are the spare cells of release 1.3: ECOs on the routed databases of tile-10 and top-20, on their RTL, synthesis and pins. Their figures are those of the flow's own timing on extracted wires after the last routing round, their overflow is that of the incremental global route, and their DRC count is the router's (top-25 ended with two markers). The area is the routed level's cell area without fill, the top's being its own cells. Tile-24 and top-27 are the rehearsals of a metal-only change on copies of tile-23 and top-26, which use spares that are already placed, so their area is that of the level they copy. Tile-23 and top-26 were built again, with the same DEF sha256 (``9d64d47b...`` and ``6cd2f2bc...``), by a ``make signoff`` from an empty build folder on the tree of commit c779c93 and by one on a clean clone of commit e0755c1, and the release runs of that commit (the sign-off command with the release bars on both spare levels) are recorded in Release 1.3, beside the hand-off's manifest (``release_1.3_manifest.txt``).

Runs top-28 to top-30 are release 1.4: the window patch and the plain first stages of the synchronisers as one ECO on the routed database of the spare top (top-27 as make rebuilds it), with the RTL of release 1.1 and the patches ``eco/freeze.patch`` and ``eco/window.patch``. Top-28 stopped in the ECO stage on a patch of 820 copied cells. The figures of top-29 and top-30 are those of the final stage's own timing on extracted wires, their DRC count is the router's, and their area is top-27's with the patch's cells and the six smaller first stages.

Runs top-31 and top-32 are release 1.5, timed at 1,052 ps: the window patch and the plain first stages of the synchronisers as one ECO on the routed database of the grade's top (top-23 as make rebuilds it), with the RTL of release 1.4 and the grade's tile of tile-19. Top-31 wrote the patch's gates in lvt and top-32 in slvt. Their figures are those of the final stage's own timing on extracted wires, their overflow is that of the ECO stage's incremental global route, and their DRC count the router's. The area is that of top-23 with the patch's 23 cells added and the six first stages made plain.
