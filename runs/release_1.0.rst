Release 1.0
===========

Release 1.0 of Ophiolite-MLSE is commit 48ab3c2. On a clean clone of that commit, with an empty build folder, ``make signoff`` built both levels to GDS and signed them off (runs tile-10 and top-19, record Clock balance across the levels and the clean sign-off), and ``make release`` then ran the sign-off command with the release bars at both levels on the same databases. The commits after 48ab3c2 change documents and records only.

Contents
--------

``make handoff`` wrote the hand-off under ``build/handoff``. Its manifest, with the size and sha256 of every file and the sign-off verdicts it came from, is kept in this folder as ``release_manifest.txt`` (written by ``scripts/manifest.py``).

=====================================  ================================================  ========================
View                                   Top (``mlse_top/``)                               Tile (``mlse_tile/``)
=====================================  ================================================  ========================
layout                                 ``mlse_top.gds``, with the tiles and cells        ``mlse_tile.gds``
abstract                               ``mlse_top.lef``                                  ``mlse_tile.lef``
timing, SS, TT and FF                  ``mlse_top_slow.lib``, ``_typical``, ``_fast``    the same for the tile
routed netlist and parasitics          ``mlse_top.v``, ``mlse_top.spef``                 ``mlse_tile.v``, ``.spef``
constraints, functional and shift      ``mlse_top.func.sdc``, ``mlse_top.shift.sdc``     the same for the tile
static drop maps at the workload       ``VDD_drop.png``, ``VSS_drop.png``, summaries     the same for the tile
=====================================  ================================================  ========================

``ir_tiles.csv`` holds the drop of every tile and rail at 1.25 times the workload's power. The integration notes (``doc/integration.rst``) describe the views for the chip's team.

Runs and verdicts
-----------------

``make signoff`` on the clean clone took 68 minutes and ended with exit status 0. ``make release`` took 62 minutes on the same build folder and ran ``signoff run --release`` on the tile and then on the top:

::

    signoff run signoff/mlse_tile.toml --release -j 6 --out build/release_tile
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mlse_top.toml --release --out build/release_top
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands in ``signoff/pending``. A release counts only the design's own bench, so the tile's scores there are those of the top's bench, which tests the tile in place: 28 of 30 mutants in the main draw and 16 of 20 in the control draw (bars 26 and 14), and 100% of lines and branches. The tile's own bench catches two more (102 and 110) in the runs without ``--release``. The top's scores are 29 of 30 and 17 of 20, with 100% of lines and branches. The figures of the release runs equal those of tile-10 and top-19.

The project's own checks in the same ``make signoff`` all passed: the four-state reset check, the floorplan and SLVT checks of both levels, scan shift through the tile's 40 and the top's 340 chains, flat timing at SS and FF, the view check at SS, TT and FF, the LEF-against-GDS check of both levels, the drop of every tile at 1.25x, and the manifest.

Figures against the targets
---------------------------

=================================================  ======================  ====================================================
Target                                             Specification           Release 1.0 (runs tile-10 and top-19)
=================================================  ======================  ====================================================
setup at SS, 5% OCV, 28 ps uncertainty             met at 1.176 ns         tile +43.2 ps, top +113.9 ps, flat +31.1 ps
hold at SS and FF, 8 ps uncertainty                met                     tile +11.9 / +0.6 ps, top +4.7 / +5.9 ps,
                                                                           flat +14.5 / +2.3 ps
input delay: samples, transmit bus, APB            470, 650, 4,000 ps      met in both modes at SS, TT and FF
output delay: decisions, transmit bus, APB         530, 590, 4,000 ps      met in both modes at SS, TT and FF
SLVT share of cells                                at most 28%             tile 9.1%, top 4.4%
tile utilisation                                   52%                     52.0%
channels between tiles                             at most 10 um           2.784 um
static drop in every tile, 1.25x workload power    at most 3% a rail       worst 1.55% (``u_tile2``, VSS)
transmit-bus latency                               at most 7 cycles        6
scan chains                                        at most 300             tile 165 to 166, top 274 to 275 flip-flops
decided symbols a cycle                            at least 21             25.6
outline at RTL freeze                              11,000 / 109,000 um2    10,973 / 104,807 um2
DRC and LVS                                        no class beyond stock   0 markers beyond stock, no open or short
=================================================  ======================  ====================================================

Not checked, and known limitations
----------------------------------

* The DRC deck looks at a sample of windows in each run (220 of the top's 1,100 and 36 of the tile's 117).
* The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins and extracts no device, and the antenna check does not apply to the kit.
* The per-tile drop at 1.25x takes the top's drop at each copy's supply terminal and a copy's current from its feed vias, because sign-off reports no power for each copy. Both err high.
* The view check gives the top's views the flat reference register's clock arrival, so the views' clock-tree-path tables are not judged by it, and the views have not served a level above.
* The tile's hold at FF is met by 0.6 ps on its own, and by 35.1 ps across both levels.
* Six clock-gate enable mutants stay survivors of the sign-off's draw, which simulates no assertion, and two of the top's survivors are unreachable from its ports.
* The bench's twelve runs took 40.05 s together in the top's sign-off of run top-19, just over the 40 s above which the sign-off command warns that its gate-level and mutant runs slow down.
* The block is about 32% over the 200,000 cells first planned.
