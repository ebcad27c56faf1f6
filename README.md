# Ophiolite-MLSE

Ophiolite-MLSE is a PAM4 maximum-likelihood sequence detector with dynamic state reduction for an 800G optical DSP, in ASAP7 at 850 MHz. One block (`mlse_top`) decides every third 64-symbol block of one 106.25 Gb/s lane on 32 sequence engines in eight hardened tiles (`mlse_tile`, four engines each). Each engine runs a four-state trellis in full, reduced or DFE-aided mode, and a tail estimator at the top adapts the expected-level tables and picks the mode with hysteresis. A 512-bit transmit bus of another block passes through with a fixed latency of six cycles. Release 1.2 adds a speed grade at 950 MHz in the same outline and on the same pins, release 1.3 the 850 MHz block with spare cells at both levels for later fixes in the metal layers alone, release 1.4 mends two faults of that block's top, and release 1.5 mends the same two faults in the 950 MHz grade's top.

![Routed top (run top-19): eight tiles, the spine between the rows, the transmit bus west to east](doc/layout.png)

The picture is the routed top of run top-19, drawn by `make doc-image`.

## Release 1.5

Release 1.5 makes the two fixes of release 1.4 in the 950 MHz grade's top of release 1.2, in one ECO on its routed database at 1.052 ns, with the grade's tile as released (the run record The fixes in the 950 MHz grade):
- A lowered WINDOW_LOG2 takes over a window only while it holds fewer than `2^W` blocks, so every window divides by exactly the blocks it holds (review row W-3). The RTL is release 1.4's, `eco/window.patch` after the release 1.1 patch.
- The six first stages of the APB register crossing's synchronisers are the plain flip-flops of the RTL on no chain (review row W-4).

The layout (`flow/mlse_top_950_fix`) writes release 1.4's window patch from the grade's routed netlist with its 19 gates in slvt, places and routes it with release 1.1's ECO stage at the grade's period, makes the six first stages plain with release 1.4's synchronisers stage, and fills the top with plain filler as the grade's final stage does. The mended grade is signed off by `signoff/mlse_top_950_fix.toml`, with the grade's locked limits, a `[frozen]` table on the grade's top and goals on the ECO's size. Its bench runs on vectors written at 1.052 ns by release 1.4's generator with the grade's patch and `eco/grade_window.patch`, which holds the last beat of each short window of `window_lowered` until its TAPS read is done, since at 1.052 ns the read outlasts a window of 128 blocks at full rate.

Which releases carry each fix: release 1.4 (850 MHz) and release 1.5 (950 MHz) carry both. Releases 1.0 to 1.3 and the grade of release 1.2 keep the old window rule and the scanned first stages, and their layouts rebuild as released; the chip takes the hand-offs of releases 1.4 (`build/handoff_1.4`) and 1.5 (`build/handoff_1.5`). Every earlier ECO is part of one of the mended tops, so none has left the build. The rehearsal of a metal-only change of release 1.3 (`make tile-rehearsal-signoff`, `make top-rehearsal-signoff`) is not part of releases 1.4 and 1.5; it stays outside `make signoff` and CI and runs on the spare levels that commit e0755c1 builds (the run record Spare cells).

Release 1.5 is commit 5465f1e. On a clean clone of it, with an empty build folder, `make signoff` rebuilt releases 1.0 to 1.4 (the eight released routed DEFs, release 1.4's mended top now among them, equal to their checksums), made the mended grade and signed off all nine configurations: SIGNOFF PASS for `mlse_tile` (28 checks), `mlse_tile_950` (29), `mlse_tile_spare` (29), `mlse_top_950` (31), `mlse_top` (30), `mlse_top_freeze` (31), `mlse_top_spare` (31), `mlse_top_fix` (31) and `mlse_top_950_fix` (31), with every own check and the six hand-offs passing. It ended with exit status 0 after 156 minutes, with `make ci` and the release run beside it for part of it. The mended grade's routed DEF is that of run top-32, on which the record row was written and the release bars passed (31 checks, nothing open). The record is in `runs/` (The fixes in the 950 MHz grade, and Release 1.5). Later commits change documents and records only. The figures below come from the sign-off of the mended grade on the layout of run top-32 and from `make grade-fix-checks` on it, beside those of release 1.2.

| Target | Specification | Release 1.5 (mended grade, run top-32) | Release 1.2 (grade, run top-23) |
|---|---|---|---|
| Clock period at SS | 1.052 ns | 1.052 ns | 1.052 ns |
| Setup at SS, 5% OCV, 28 ps uncertainty | met | top +21.8 ps (the window patch's path not among the ten worst); flat across both levels +4.2 ps | top +21.8 ps; flat +4.2 ps |
| Hold at SS and FF, 8 ps uncertainty | met | top +5.1 ps at SS (a shift link), +5.9 ps at FF; flat +11.4 ps at SS, +2.1 ps at FF | top +4.9 and +5.9 ps; flat +11.4 and +2.1 ps |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | 25.6 |
| Transmit-bus latency | at most 7 cycles | 6 | 6 |
| Static IR drop in every tile at 1.25 times the grade's workload power | at most 3% a rail | worst 1.75% (`u_tile2`, VSS); top at 1x 0.98% | 1.75%; top 0.98% |
| SLVT share of the top's cells | at most 28% | 4.8% (1,090 of 22,558) | 4.8% (1,071 of 22,535) |
| Scan chains of the top | at most 300 flip-flops | 20 chains of 272 to 278, all 340 shifted; the 6 first stages on none | 274 to 276, the 6 first stages on chains |
| Estimates of a window cut by a lowered WINDOW_LOG2 (bench run `window_lowered` at 1.052 ns) | taps of the channel, no decision error | every window end within 2 quarter LSB of 31, 6, 2; 28,672 decisions equal to the sent symbols | 72, 14, 5 after the cut; 4,187 of 10,240 symbols wrong in the window, 290 of 28,672 after it (release 1.1 RTL) |
| Pins, pin order, outline, placement and clock tree against release 1.2 | kept, LEF equal | 0 changes beyond the four new flip-flops as sinks of an existing leaf; LEF equal to release 1.0's | |
| Size of the ECO (goals) | added 23, removed 0, moved 0, resized 6, nets 1,000 | 23, 0, 0, 6 and 76 | |
| Clock arrival at the released registers | as released, within 5 ps | within 4.47 ps at SS and 3.91 ps at FF | |
| Top's views against release 1.2 | LEF equal, every port within the view check's tolerances | LEF equal; every port group within 3.04 ps; `clk` minimum period 1,038.4, 775.4 and 642.6 ps at SS, TT and FF under the 1,052 ps period; `clk` high pulse 75.5 ps at TT, under half the period | minimum period 1,038.4, 753.0 and 602.7 ps; high pulse 69.6 ps at TT |
| Power at the peak workload, TT | | block 179.86 mW | 179.85 mW |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short | the same |
| Testbench mutants, main and control draws; coverage, lines and branches | 85% and 70%; 90% | 28/30 and 17/20; 100% and 99.2% | 28/30 and 17/20; 100% and 100% |

Closed in release 1.5: both faults in the grade's top, with the bench run `window_lowered` written at 1.052 ns, which fails on the RTL of release 1.1 (`make grade-window-fault`) and passes on release 1.4's; the synchronisers' rule on the grade, which fails on the grade's top of release 1.2 (`make grade-synchroniser-fault`) and passes on the mended grade; the ECO on the grade's top with SIGNOFF PASS of `mlse_top_950_fix` (30 checks) and every own check (`make grade-fix-checks`); its hand-off under `build/handoff_1.5` (`make grade-fix-handoff`).

Open, and weaknesses of release 1.5:
- CI builds no top layout, so the synchronisers' rule runs on the grade's top only in `make signoff`.
- The high pulse that the mended grade's typical view asks of `clk` is 5.8 ps wider than release 1.2's, since the four new flip-flops and the ECO's routes slowed the clock slew on the estimator's leaf from 47.7 to 53.5 ps at TT. The hand-off judges each clock's minimum pulse width against half the period, not against release 1.2's views.
- Release 1.1's ECO stage moved clock arrivals on the estimator's leaves by up to 4.47 ps at SS, against a tolerance of 5 ps.
- The final stage of the mended grade repeats the released top's but for the database that it reads, and its rules repeat those of the mended top with other folders (`duplicates` lists them).
- The aimed FREEZE window ends were traced on release 1.1's RTL only; the mended grade's vectors of those runs are the same bytes.

## Release 1.4

Release 1.4 mends two faults of the top of release 1.3 in one ECO on its routed database, with the spare tile as released (the run record Window rule and synchronisers):
- A WINDOW_LOG2 lowered below the count of the window in progress ended that window with the next result but divided its sums by the lowered `2^W`, so the taps came out scaled and the tables built from them decided a clean channel wrongly for a whole window (review row W-1). A lowered WINDOW_LOG2 now takes over a window only while it holds fewer than `2^W` blocks, so every window divides by exactly the blocks it holds (the interface specification, section APB registers, and the algorithm chapter, section Tail estimator).
- The six first stages of the APB register crossing's synchronisers were scan flip-flops on the top's chains (review row W-2). They are now the plain flip-flops of the RTL on no chain, and the floorplan and chain check fails on a first stage that is a scan flip-flop or on a chain.

The RTL, model and bench changes are `eco/window.patch`, which make applies after the release 1.1 patch to a copy under `build/mlse_top_fix`, and `rtl/`, the bench and the layout scripts of the earlier releases stay as they are. The layout (`flow/mlse_top_fix`) puts the window patch (19 gates and the four flip-flops of the window length) into the spare top with release 1.1's ECO stage, makes the six first stages plain and passes their chain links on, and fills and checks the top as the spare top's final stage does. The mended top is signed off by `signoff/mlse_top_fix.toml`, with the locked limits of the top, a `[frozen]` table on the spare top and goals on the ECO's size.

Release 1.4 is commit 426e54c. On a clean clone of it, with an empty build folder, `make signoff` rebuilt releases 1.0 to 1.3 (the seven released routed DEFs, both spare levels now among them, equal to their checksums), made the mended top and signed off all eight configurations: SIGNOFF PASS for `mlse_tile` (28 checks), `mlse_tile_950` (29), `mlse_tile_spare` (29), `mlse_top_950` (31), `mlse_top` (30), `mlse_top_freeze` (31), `mlse_top_spare` (31) and `mlse_top_fix` (31), with every own check and the five hand-offs passing. It ended with exit status 0 after 115 minutes, with `make ci` beside it for its first 30. The mended top's routed DEF is that of run top-30, and the release bars passed on it in the working build and again on the clean build (31 checks, nothing open). The record is in `runs/` (Window rule and synchronisers, and Release 1.4). The commits after it up to release 1.5 change documents and records only, and release 1.5 leaves the mended top's routed DEF as it was (its checksum is now among the released ones).

The figures below come from the sign-off of the mended top on the layout of run top-30 and from `make fix-checks` on it, beside those of release 1.3.

| Target | Specification | Release 1.4 (mended top, run top-30) | Release 1.3 (spare top, run top-26) |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | met | top +105.2 ps; flat across both levels +30.1 ps | top +113.9 ps; flat +30.1 ps |
| Hold at SS and FF, 8 ps uncertainty | met | top +5.0 ps at SS (a shift link), +5.8 ps at FF; flat +13.9 ps at SS, +1.7 ps at FF | top +4.5 and +5.8 ps; flat +13.9 and +1.7 ps |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | 25.6 |
| Transmit-bus latency | at most 7 cycles | 6 | 6 |
| Static drop of the top at the workload's power | 1.8% (its share) | 0.93% | 0.93% |
| SLVT share of the top's cells | at most 28% | 4.3% | 4.3% |
| Scan chains of the top | at most 300 flip-flops | 20 chains of 272 to 278, all 340 shifted; the 6 first stages on none | 274 to 276, the 6 first stages on chains |
| Estimates of a window cut by a lowered WINDOW_LOG2 (bench run `window_lowered`) | taps of the channel, no decision error | 31, 6, 2 at every window end; 28,672 decisions equal to the sent symbols | 72, 14, 5 after the cut; 4,465 of 16,320 symbols wrong (release 1.1 RTL) |
| Pins, pin order, outline, placement and clock tree against release 1.3 | kept, LEF equal | 0 changes beyond the four new flip-flops as sinks of an existing leaf; LEF equal to release 1.0's | |
| Size of the ECO (goals) | added 23, removed 0, moved 0, resized 6, nets 1,000 | 23, 0, 0, 6 and 126 | |
| Clock arrival at the released registers | as released, within 5 ps | within 3.88 ps at SS and 3.67 ps at FF | |
| Top's views against release 1.3 | LEF equal, every port within the view check's tolerances | LEF equal; every port group within 3.69 ps; `clk` minimum period 1,088.7, 808.8 and 662.4 ps at SS, TT and FF, under the 1,176 ps period | minimum period 1,078.9, 763.5 and 603.1 ps |
| Power at the peak workload, TT | | block 157.94 mW | 157.93 mW |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short | the same |
| Testbench mutants, main and control draws; coverage, lines and branches | 85% and 70%; 90% | 28/30 and 17/20; 100% and 99.2% | 28/30 and 17/20; 100% and 100% |

The branch coverage of the patched top is below release 1.1's because the estimator's saturations of the error energy, the tail energy and the taps can no longer be reached once every window divides by its own count (at most 3,845, 4,178 and 77 against 65,535 and 127). They stay in the RTL.

Closed: both faults in the RTL, the model, the bench and the documents; the bench run `window_lowered`, which fails on the RTL of release 1.1 and passes on the patched RTL; the chain check's rule for the first stages of the synchronisers, which fails on the spare top of release 1.3 (`make synchroniser-fault`); the ECO on the spare top with SIGNOFF PASS of `mlse_top_fix` (30 checks) and every own check of the mended top (`make fix-checks`); its hand-off under `build/handoff_1.4` (`make fix-handoff`).

Open, and weaknesses of release 1.4:
- The released scan stage of the top still swaps and chains every flip-flop with a scan twin, since the layout scripts of releases 1.0 to 1.3 stay as they are. A new run of the top from synthesis would need the synchronisers stage of release 1.4 as well. The same holds for the grade of release 1.5.
- Release 1.1's ECO stage, which places the window patch, does not hold the clock nets' wiring, and the estimator's registers are clocked up to 3.88 ps later at SS than in release 1.3.
- The estimator's saturations are left in the RTL though no window can reach them, so their branches stay uncovered.
- The final stage of the mended top repeats the spare top's but for the database that it reads.
- The window patch leads the top's worst internal path, and the minimum period of its views at TT and FF is 45 and 59 ps longer than release 1.3's. The hand-off judges it against the clock period, not against release 1.3's views.

## Release 1.3

Release 1.3 puts spare cells into both levels of the 850 MHz block, so that a later fix can be made in the metal layers alone (the specification, section Spare cells of release 1.3, and the floorplan chapter, section Spare cells). The function is release 1.1's and `clk` stays at 1.176 ns. Each level is an ECO on its released routed database, the tile on release 1.0's and the top on the ECO'd top of release 1.1, in the released outline and on the released pins (`flow/mlse_tile_spare`, `flow/mlse_top_spare`): 18 groups a level of spare cells with two tie cells each, in free sites, routed with the wiring of the clock nets and the input ports' nets held as it was, decap in the fill, and in the tile smaller drives off the critical paths to pay for the spares within 52%. The spare levels are signed off by `signoff/mlse_tile_spare.toml` and `signoff/mlse_top_spare.toml`, which include the locked limits of `mlse_tile` and `mlse_top`, with a `[frozen]` table on release 1.0's tile and release 1.1's top and goals on the ECO's size. A rehearsal of a metal-only change on a copy of each spare level (`make tile-rehearsal`, `make top-rehearsal`) reconnects spares into a net and a spare flip-flop into a chain by wires alone. The record is in `runs/` (Spare cells).

Release 1.3 is commit e0755c1. On a clean clone of it, with an empty build folder, `make signoff` rebuilt releases 1.0, 1.1 and 1.2 (every released routed DEF equal to the checksum its release recorded), made both spare levels and signed off all seven configurations: SIGNOFF PASS for `mlse_tile` (28 checks), `mlse_tile_950` (29), `mlse_tile_spare` (29), `mlse_top_950` (31), `mlse_top` (30), `mlse_top_freeze` (31) and `mlse_top_spare` (31), with every own check and the four hand-offs passing. It ended with exit status 0 after 107 minutes, with other runs beside it for its first 30 minutes. The release bars ran on the same build: SIGNOFF PASS for `mlse_tile_spare` (29) and `mlse_top_spare` (31), with their lock, `[frozen]`, goals and record checks passing and nothing open. The record is in `runs/` (Spare cells, and Release 1.3). Later commits change documents, records, a reader of DRC windows that no build step uses, and two test targets run by hand (`make spare-faults-top`, `make top-rehearsal-arrivals`). The figures below come from that run (runs tile-23 and top-26), beside those of release 1.1.

| Target | Specification | Release 1.3 (spare levels, tile-23 and top-26) | Release 1.1 (tile-10 and top-20) |
|---|---|---|---|
| Clock period at SS | 1.176 ns | 1.176 ns | 1.176 ns |
| Setup at SS, 5% OCV, 28 ps uncertainty | met | tile +42.8 ps, top +113.9 ps; flat across both levels +30.1 ps | tile +43.2 ps, top +113.9 ps; flat +31.1 ps |
| Hold at SS and FF, 8 ps uncertainty | met | tile +9.7 ps at SS, +0.6 ps at FF; top +4.5 ps at SS (a shift link), +5.8 ps at FF; flat +13.9 ps at SS, +1.7 ps at FF | tile +11.9 and +0.6 ps; top +4.9 and +5.9 ps; flat +14.5 and +2.3 ps |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | 25.6 |
| Transmit-bus latency | at most 7 cycles | 6 | 6 |
| Static IR drop in every tile at 1.25 times the workload's power | at most 3% a rail | worst 1.53% (`u_tile2`, VSS); each level at 1x: tile 0.43%, top 0.93% | 1.55%; tile 0.42%, top 0.88% |
| SLVT share of cells, each level | at most 28% | tile 9.0%, top 4.3% | tile 9.1%, top 4.4% |
| Tile utilisation, routed, spares counted | 52% | 52.0% (51.996%) | 52.0% (51.995%) |
| Scan chains | at most 300 flip-flops | tile 40 of 165 to 166, top 20 of 274 to 276, all 340 shifted; 36 and 90 unused spare flip-flops on none | the same, without spares |
| Spares: reach of every cell to a group | tile 30 um, top's own logic 40 um | 24.89 um and 35.21 um | no spares |
| Spares: area | about 0.5% of the tile, about 2% of the top's own | 28.87 um2 (0.53%) and 67.45 um2 (1.95%), 216 and 486 cells with ties | |
| Pins, pin order, outline, placement and clock tree against releases 1.0 (tile) and 1.1 (top) | kept, LEF equal | 0 changes beyond the new `spare_` cells, both LEFs equal to release 1.0's byte for byte | |
| Size of the ECO (goals) | tile: added 250, removed 0, moved 0, resized 2,000, nets 11,000; top: 486, 0, 0, 0, 1,000 | tile 216, 0, 0, 1,200 and 2,609; top 486, 0, 0, 0 and 687 | |
| Clock arrival at the released registers | as released | tile within 4.66 ps at SS and 2.90 ps at FF, top within 1.49 and 0.86 ps | |
| Power at the peak workload, TT | | tile 17.650 mW, block 157.93 mW | tile 17.659 mW, block 158.00 mW |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short, at both levels, with decap in the fill | the same, plain fill |
| Testbench mutants, main and control draws; coverage, lines and branches | 85% and 70%; 90% | the released RTL and bench, run again by both spare sign-offs: tile 28/30 and 18/20, top 28/30 and 17/20; 100% and 100% | tile 28/30 and 18/20, top 28/30 and 17/20; 100% and 100% |

The block's 157.93 mW are 90.40 mW internal, 66.93 mW switching and 0.606 mW leakage, against 90.32, 67.06 and 0.615 mW of release 1.1. The spares leak 233.64 nW in a tile and 561.29 nW in the top, and their ties 0.076 nW at each level, at TT (`make spare-leakage`); the tile's smaller drives saved more leakage than its spares add.

Closed: the spares and their check at both levels (S-1, S-2), the tile's recovery within 52% and hold at FF with the clock and input ports' wiring held (S-3), SIGNOFF PASS of both spare levels with their `[frozen]` tables and goals, every own check on the spare levels, the rehearsal of a metal-only change at both levels (S-5), the decap fill, the hand-off under `build/handoff_1.3` with a spare list per level, built twice with the same bytes, `make signoff` over every level of every release with the released routed DEFs compared with their checksums (S-4), releases 1.0, 1.1 and 1.2 rebuilt byte for byte, release 1.3 with the release bars passed on both spare levels, the kept FREEZE window check (`make freeze-windows`), and the hand-off GDS's stream date from each level's layout inputs.

Open, and weaknesses of release 1.3:
- `make spare-faults`, which `make signoff` runs, makes its bad copies of the spare tile only. Those of the spare top (`make spare-faults-top`, added after release 1.3) each fail their check, but `make signoff` does not run them.
- The spare tile's registers are clocked up to 4.66 ps later at SS than in release 1.0 (the tree's wiring is as released, so the change comes from the new routes beside it), against an arrival tolerance of 5 ps that was set after the first comparison read 4.7 ps. Its hold at SS fell from +11.9 to +9.7 ps, and at FF it is +0.6 ps, as released.
- The decap cells have no Liberty model in the kit: the sign-off's power leaves their leakage out, and the spare levels' netlists leave them out.
- In the top's rehearsal the router rerouted part of the clock leaf that it was asked to keep; the registers' arrivals moved by at most 1.20 ps against the spare top (`make top-rehearsal-arrivals`, added after release 1.3). The rehearsals' chains, one flip-flop longer, were not shifted in simulation.
- The spare top's static drop at the workload rose from 0.88% to 0.93%, for a cause not looked into.
- The spare stages repeat the opening lines of the speed ECO stages and of each other (`duplicates` lists them), since folding them would run the released stages again.

## Release 1.2

Release 1.2 is a second speed grade: the function of release 1.1 with `clk` at 1.052 ns (950 MHz) at SS, in the outline and on the pins of release 1.0, so that the chip takes it without a change to its floorplan (the specification, section Speed grade of 950 MHz). The RTL, the synthesis and the release 1.1 patch are unchanged. Each level is a speed ECO on its released routed database: slvt for lvt by path within the 28% share, resizing paid for by downsizing off the critical cones and repair on the routes, and, in the tile, an earlier clock at the four pipeline registers that launch the add-compare-select loop's last misses (`flow/mlse_tile_950`, `flow/mlse_top_950`). The grade is signed off by `signoff/mlse_tile_950.toml` and `signoff/mlse_top_950.toml`, with the locked limits of their names and a `[frozen]` table on release 1.0's routed DEF of each level. Its bench runs on vectors written at 1.052 ns by the same generator (`tests/cases/grade_950`, and `eco/grade_950.patch` after the release 1.1 patch for the patched top). The record is in `runs/` (The 950 MHz speed grade).

Release 1.2 is commit 4198d20. On a clean clone of it, with an empty build folder, `make signoff` rebuilt releases 1.0 and 1.1 byte for byte (routed DEF sha256 of the tile `3279e369...`, the top `15e5e4d7...` and the ECO'd top `12783f70...`), made the grade and signed off all five configurations: SIGNOFF PASS for `mlse_tile` (28 checks), `mlse_tile_950` (29), `mlse_top_950` (31), `mlse_top` (30) and `mlse_top_freeze` (31), with every own check and the three hand-offs passing. `make signoff` ended with exit status 0 after 225 minutes, with the release runs below beside it for two hours of it, over the three hours aimed at. The release bars ran on the same build: SIGNOFF PASS for `mlse_tile_950` (29) and `mlse_top_950` (31), with their lock, `[frozen]` and record checks passing and nothing open. `mlse_tile` passed the release bars too (28); that of the ECO'd top was not run again on this commit, whose routed DEF is that of release 1.1, on which it passed. The record is in `runs/` (Release 1.2). Later commits change documents and records only. The figures below come from that run (runs tile-19 and top-23), beside those of release 1.1, and the README's figures of the other releases from the runs that their sections name.

| Target | Specification | Release 1.2 (950 MHz, tile-19 and top-23) | Release 1.1 (tile-10 and top-20) |
|---|---|---|---|
| Clock period at SS | 1.052 ns (1.176 ns for releases 1.0 and 1.1) | 1.052 ns | 1.176 ns |
| Setup at SS, 5% OCV, 28 ps uncertainty | met | tile +11.8 ps, top +21.8 ps, and the tiles' minimum period met by 2.2 ps; flat across both levels +4.2 ps | tile +43.2 ps, top +113.9 ps; flat +31.1 ps |
| Hold at SS and FF, 8 ps uncertainty | met | tile +10.4 ps at SS, +1.5 ps at FF; top +4.9 ps at SS (a shift link), +5.9 ps at FF; flat +11.4 ps at SS, +2.1 ps at FF | tile +11.9 and +0.6 ps; top +4.9 and +5.9 ps; flat +14.5 and +2.3 ps |
| Port budgets of the top | samples 470 ps, decisions 530 ps, transmit bus 650 and 590 ps, APB 4 ns | met in sign-off at these figures | met |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | 25.6 |
| Transmit-bus latency | at most 7 cycles | 6 | 6 |
| Static IR drop in every tile at 1.25 times the grade's workload power | at most 3% a rail | worst 1.75% (`u_tile2`, VSS); each level at 1x: tile 0.46%, top 0.98% | 1.55% (`u_tile2`, VSS) |
| SLVT share of cells, each level | at most 28% | tile 27.7% (9,850 of 35,591), top 4.8% (1,071 of 22,535) | tile 9.1%, top 4.4% |
| Tile utilisation, routed | 52% | 52.0% | 52.0% |
| Scan chains | at most 300 flip-flops | tile 40 of 165 to 166, top 20 of 274 to 276, all 340 shifted | the same |
| Pins, pin order and outline against release 1.0 | unchanged, LEF equal | 0 changes at both levels, both LEFs equal byte for byte | top: 0 changes, LEF equal |
| Power at the peak workload, TT | | tile 20.15 mW, block 179.85 mW, of which 161.20 mW in the tiles | tile 17.66 mW, top 157.99 mW |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short, at both levels | the same |
| Testbench mutants, main and control draws | 85% and 70% | tile 28/30 and 18/20, top 28/30 and 17/20 | tile 28/30 and 18/20, top 28/30 and 17/20 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% |

The power is that of the workload at the grade's clock, so switching and internal power rise with the frequency (950/850 = 1.118). Of the tile's 2.49 mW more than release 1.0's, internal power is 1.54 mW, switching 0.89 mW and leakage 0.055 mW, and the 9,850 slvt cells leak 0.095 mW of the tile's 0.126 mW. The block's 179.85 mW (tiles and the top's own cells) are 103.84 mW internal, 74.95 mW switching and 1.06 mW leakage, against 90.32, 67.06 and 0.62 mW of release 1.1, so the added slvt cells cost the block 0.44 mW of leakage at TT.

## Release 1.1

Release 1.1 adds CTRL bit 3, FREEZE, which holds the detector's tables and mode while the estimates can still be read (the interface specification, section Frozen tables). It is an ECO on the routed top of release 1.0: the tiles, the RTL in `rtl/` and the layout scripts of release 1.0 stay as they are, so `make` rebuilds the released database, and the RTL, model and bench changes are the patch `eco/freeze.patch`, which make applies to a copy under `build/mlse_top_freeze`. A scripted stage copies the changed cones of the patched synthesis into the released routed top and routes the nets that they touch (`flow/mlse_top_freeze/`, `flow/eco/cones.py`). The ECO'd top is signed off by `signoff/mlse_top_freeze.toml`, with the locked limits of the top, a `[frozen]` table whose start is the released routed DEF and goals on the patch's size. The record is in `runs/` (CTRL.FREEZE as an ECO, and Release 1.1).

Release 1.1 is commit 8c9ada2. On a clean clone of it, with an empty build folder, `make signoff` rebuilt release 1.0 (its routed top with the same DEF sha256, `15e5e4d7...d036`, as the build that release 1.0 was handed off from), signed off its tile and top again, made the ECO and signed off the ECO'd top: SIGNOFF PASS for `mlse_tile` (27 checks, its lock check not applicable because the lock's folder was not yet beside that clone; it passed in the tile's release run), `mlse_top` (30) and `mlse_top_freeze` (31), with every own check of both tops and both hand-offs passing. The two commands of `make release` ran on the same build and ended SIGNOFF PASS for `mlse_tile` (28) and `mlse_top_freeze` (31) under the release bars, with nothing open. Two builds of that commit, the clean one and the working one with GDS streamed apart, handed off the same 31 files of release 1.0 byte for byte, GDS and drop maps included. Later commits change documents and records only. The figures below come from that run (run top-20), beside those of release 1.0.

| Target | Specification | Release 1.1 (ECO'd top, run top-20) | Release 1.0 (top-19) |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | 1.176 ns | top +113.9 ps; flat across both levels +31.1 ps | +113.9 ps; flat +31.1 ps |
| Hold at SS and FF, 8 ps uncertainty | met | top +4.9 ps at SS (a shift link), +5.9 ps at FF; flat +14.5 ps at SS, +2.3 ps at FF | +4.7 and +5.9 ps; flat +14.5 and +2.3 ps |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | 25.6 |
| Transmit-bus latency | at most 7 cycles | 6 | 6 |
| Static IR drop in every tile at 1.25 times the workload's power | at most 3% a rail | worst 1.55% (`u_tile2`, VSS); the top at 1x 0.88% | 1.55%; 0.88% |
| SLVT share of the top's cells | at most 28% | 4.4% | 4.4% |
| Scan chains of the top | at most 300 flip-flops | 20 chains of 274 to 276, all 340 shifted | 274 to 275 |
| Frozen from release 1.0: pins, pin order, outline, placement, clock tree | kept | 0 changes beyond the 8 swept gates and the 3 new flip-flops as sinks of existing leaves | |
| Size of the patch (goals) | cells added at most 41, removed at most 8, moved 0, resized 0, nets rerouted at most 1,000 | 41, 8, 0, 0 and 662 | |
| Clock arrival at the released registers | as released | within 2.83 ps at SS and 2.23 ps at FF | |
| Top's views against release 1.0 | LEF equal, Liberty within the view check's tolerances | LEF equal; worst arc of every port group within 3.98 ps (SS), 3.59 ps (TT), 3.76 ps (FF) | |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short | the same |
| Testbench mutants of the top, main and control draws | 26/30 and 14/20 | 28/30 and 17/20 on the patched top | 29/30 and 17/20 |
| Coverage of the top, lines and branches | 90% | 100% and 100% on the patched top | 100% and 100% |
| Cells | about 265,000 (the sizing record) | 264,663 at synthesis (8 x 31,392 + 13,527) | 264,646 |

## Release 1.0

Release 1.0 is commit 48ab3c2. On a clean clone of it, `make signoff` ended SIGNOFF PASS at both levels with every own check passing (runs tile-10 and top-19), and `make release` of that commit (now `make release-1.0`) ended SIGNOFF PASS at both levels under the release bars, with nothing open. The record is in `runs/` (Release 1.0), with the hand-off's manifest. Its figures, below, are those of that run; `runs/signoff.csv` keeps the sign-off figures recorded by runs tile-9 and top-17, and the record check of that run passed against them within its tolerances.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | 1.176 ns | tile +43.2 ps, top +113.9 ps; flat across both levels +31.1 ps | sign-off and flat timing, tile-10 and top-19 |
| Hold at SS and FF, 8 ps uncertainty | met | tile +11.9 ps at SS, +0.6 ps at FF; top +4.7 ps at SS, +5.9 ps at FF; flat +14.5 ps at SS, +2.3 ps at FF | sign-off and flat timing, tile-10 and top-19 |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | bench workload run in sign-off, top-19 |
| Transmit-bus latency | at most 7 cycles | 6 | bench workload run in sign-off, top-19 |
| SLVT share of cells, each level | at most 28% | tile 9.1%, top 4.4% | tile-10, top-19 |
| Tile utilisation, final | 52% | 52.0% routed | tile-10 |
| Outline at RTL freeze | tile at most 11,000 um2, top at most 109,000 um2 | 10,973 um2 and 104,807 um2 | sign-off goals, tile-10 and top-19 |
| Channels between tiles | at most 10 um | 2.8 um | top-19 |
| Scan chains | at most 300 flip-flops | tile 40 chains of 165 to 166 flip-flops, top 20 chains of 274 to 275 | tile-10, top-19 |
| Static IR drop in every tile at 1.25 times the workload's power | at most 3% a rail | worst 1.55% (`u_tile2`, VSS); each level at 1x: tile 0.42%, top 0.88% | sign-off and `scripts/ir_tiles.py`, tile-10 and top-19 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short, at both levels | sign-off, tile-10 and top-19 |
| Cells | about 265,000 (the sizing record) | 264,646 at synthesis (8 x 31,392 + 13,510), 4 engines a tile | sign-off, tile-10 and top-19 |
| Testbench mutants, main and control draws | 26/30 and 14/20 | tile 28/30 and 18/20 (28/30 and 16/20 by the top's bench alone), top 29/30 and 17/20 | sign-off, tile-10 and top-19 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off, tile-10 and top-19 |

The die is 541.384 x 193.590 um with a 20.232 um spine. The tile is 127.008 x 86.4 um and is placed at a pitch of 129.792 um. Across both levels the tiles' registers are clocked within -8.5 to +4.6 ps of the top's own (flat timing, SS and FF), and the top's ECO stage adds no delay cell. The planned size of about 200,000 cells is replaced by the sizing record's figure (the specification, section Rates and sizes).

## What is closed and what is open

Closed: the specification and its review table (`doc/`), every finding covered by a run; the reference model and the self-checking testbenches (twelve run entries of the block, including one lane split over three copies, an APB reset with `clk` stopped and the tail estimator's saturations, and a bench of the tile's own ports), with assertions of the clock-gating rule; the RTL at four engines a tile, frozen; the constraints of both levels and modes; both levels from synthesis through clock tree, routing, the top's hold ECO on its routed database, fill and GDS, signed off in one clean run; flat timing across both levels, the top's Liberty views against flat timing, scan shift through all 340 chains, the four-state reset check, the floorplan and SLVT checks; the hand-off views of both levels, the drop maps, the drop of every tile at 1.25 times the workload's power, the LEF-against-GDS check and the manifest (`make handoff`); the integration notes (`doc/integration.rst`); release 1.0, with the release bars passed at both levels.

Closed in release 1.1: CTRL.FREEZE in the interface specification, the model and the bench (six directed runs, which share one run entry); the ECO stage on the released routed top, with 41 cells added, 8 swept and no released cell moved; the ECO'd top's sign-off under its `[frozen]` table and goals; every own check on the ECO'd top, with the clock arrival at every released register against the released top; its hand-off beside the released tile's views, with the abstract equal to the released one and the timing views within the view check's tolerances of the released ones (`make freeze-handoff`); hand-off GDS and pictures that repeat byte for byte on a rebuild.

Closed in release 1.2: the 950 MHz grade's specification, its plan review in the review table, and its run record with the released layouts' violations by class; vectors written at 1.052 ns by the same generator, with the aimed FREEZE window ends shown to hit at that period; the speed ECOs of both levels on their released routed databases (slvt by path within the share, repair on the routes and, in the tile, an earlier clock at four launching pipeline registers); SIGNOFF PASS of both levels at 1.052 ns with their `[frozen]` pins, pin order and outline; every own check of the grade (four-state reset, floorplan and SLVT of both levels, scan shift through all 340 chains, flat timing at SS and FF, the top's views against flat timing at SS, TT and FF); its hand-off under `build/handoff_1.2`, with both abstracts equal to release 1.0's and the drop of every tile at 1.25 times the grade's own power; releases 1.0 and 1.1 rebuilt byte for byte beside it; release 1.2, with the release bars passed on both levels of the grade.

Closed in release 1.3: spare cells at both levels of the 850 MHz block, with the reasoning of their kinds and counts in the floorplan chapter; their own check from the routed DEF, and the chain check and the final step's check of unclocked registers, each seen to fail on bad copies; the tile's recovery by smaller drives within 52% and hold at FF with the clock and input ports' wiring held; SIGNOFF PASS of both spare levels with their `[frozen]` tables on releases 1.0 and 1.1 and their goals; every own check of the spare levels; decap in the fill; the rehearsal of a metal-only change at both levels with the routing, equivalence, timing, DRC and LVS groups; the hand-off under `build/handoff_1.3` with the spare lists, repeated byte for byte; `make signoff` over every level of every release with the comparison of the released routed DEFs; the kept trace of the aimed FREEZE window ends; hand-off GDS dated by their levels' layout inputs.

Closed in release 1.4: the window rule and the plain first stages of the synchronisers in the RTL, the model, the bench, the checks and the documents, with the mended top signed off and handed off (section Release 1.4); the interface specification's figures for when an APB reset reaches the `clk` side, when STATUS.MODE and STATUS.BANK change, which decision beats a core reset lets out, when each kind of write completes, how long the first access after an APB reset waits and a cancelled clear of STATUS.FALLBACK, each measured in simulation over the phase between the clocks. Its open items are listed in section Release 1.4.

Closed in release 1.5: the window rule and the plain first stages of the synchronisers in the 950 MHz grade's top, with `window_lowered` written at 1.052 ns, the mended grade signed off and handed off, and the interface specification's and integration notes' sentences on a cancelled clear of STATUS.FALLBACK, the first access after an APB reset and the hand-off that the chip takes (section Release 1.5). Its open items are listed there.

Open, and weaknesses:
- `make signoff` took 156 minutes on a clean clone of commit 5465f1e (release 1.5), with `make ci` and a release run beside it, against 115 minutes on one of commit 426e54c (release 1.4). Its tops' sign-offs run one after the other, because two of them beside the tiles' ran the machine out of memory. The release runs of the tile and the ECO'd top of release 1.1, of the grade, of the spare levels and of the mended top were not repeated on commit 5465f1e, whose routed DEFs of those levels are the released ones.
- The grade's tile has 11.8 ps of setup at SS on the path-metric recursion, with every cell of its worst path slvt and 27.7% of its cells slvt against the 28% allowed, so no lever is left there without a change of the loop's RTL. The router's timer reads the tile 9 to 11 ps worse than sign-off, and flat timing on the router's own gate model reads -2.7 ps inside a tile, where the sign-off's model, which the flat check follows, reads +4.2 ps.
- The grade's tile meets hold at FF by 1.5 ps in its sign-off and by 2.1 ps in flat timing (scan links between engines).
- The grade's bench runs took 46 to 47 s, over the sign-off command's 40 s warning. Its aimed FREEZE window ends were traced in a zero-delay RTL simulation with a probe that is not kept (the run record The 950 MHz speed grade).
- The router moved wires of about 600 nets near the new cells that the patch did not touch (662 rerouted nets in sign-off's count, against the 120 that the patch touched). The registers' clock arrivals moved by at most 2.83 ps (SS), and one arc of the top's slow view (`scan_in[327]` setup) by 5.47 ps, while every port group's worst arc stays within 3.98 ps.
- A frozen window end writes no table entry, which the top's ports do not show; the bench sees only the bank, the mode and the decisions. The cycle in which a window end samples the configuration is not fixed by the specification, so the bench's runs of a FREEZE write that meets a window end accept either outcome of each.
- The bench's twelve run entries took 46 s in the sign-off of the patched top, over the 40 s above which the sign-off command warns that its gate-level and mutant runs slow down. The checks passed.
- The tile's fast-corner hold is met by 0.6 ps on its own (`dsp_data[141]` into its input register), and by 35.1 ps in flat timing, where the top delivers its inputs at least 14.1 ps after the tile's mean clock. A larger hold margin in the tile would cost area, since its utilisation is already 52.0%.
- The block is about 32% over the 200,000 cells first planned, at the smallest accepted engine count (the run record Engines per tile).
- Mutant survivors: six clock-gate enables of power only (four in the tile's draw, two in the top's), which the new assertions catch in the benches but which the sign-off's mutant runs, carrying no assertion, cannot; one dispatch term of a tile that never takes another block, and one spine valid bit read only with an engine select, neither reachable from the top's ports; on the patched top, the copy of FREEZE on every transfer rather than on CTRL writes alone, which differs only inside an APB reset that clears both sides.
- The per-tile drop at 1.25x takes the top's drop at each copy's supply terminal and a copy's current from its feed vias, both of which err high, because sign-off reports no power for each copy.
- The DRC deck looks at a sample of windows (220 of the top's 1,100 and 36 of the tile's 117 a run; further draws passed in earlier runs).
- The view check gives the view the flat reference register's clock arrival, so it does not judge the views' clock-tree-path tables; the top's views have not served a level above.
- `rtl/mlse_top.sv` instantiates its eight tiles one by one, with their own spine connections, rather than in a loop.
- A reading of the scripts after release 1.0 found comments that break the team's style (second sentences in capitals, opening docstrings of the Python checks) and one stale figure in a hook's comment (`tools/pnr_hooks.tcl`, the delay cells that padding cost). They stay as released, since any change to a layout script reruns its stages. The top's views stage counts the eight tile pins among the 5,357 registers whose mean latency it writes beside each view (5,349 registers of its own).

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the model's own tests, the check that every folder of vectors matches its generator, the four-state reset check, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, its lock, design and bench checks on the patched top of release 1.1 (`make freeze-source` applies the patch to a copy first), the lock, design and bench checks of both levels of the 950 MHz grade on its own vectors (the same RTL and bench, so their coverage and mutants are not run twice), the aimed FREEZE window ends at both periods (`make freeze-windows`), the lock and design checks of both spare levels of release 1.3 (the same RTL and bench again), the lock, design, bench, coverage and mutant checks of the mended top of release 1.4 on its patched copy (`make fix-source`), whose RTL holds release 1.1's patch too, the lock, design and bench checks of the mended grade of release 1.5 on its own vectors at 1.052 ns (the RTL of release 1.4, so its coverage and mutants run in `make signoff`), `window_lowered` at 1.052 ns on release 1.1's RTL, which must fail (`make grade-window-fault`), the tile's layout flow through placement, the equivalence of the placed tile with its RTL, the early sign-off checks of both levels, and the floorplan and SLVT checks of the placed tile. It took 39 minutes on a clean clone of commit e0755c1, beside two sign-off runs and, later, a `make signoff` on the same machine, and 27 minutes on a clean clone of commit 85277b7 with nothing beside it. The patched tops' mutant runs make it longer than the 20 minutes aimed at. With those of both patched tops it took 45 minutes on a clean clone of commit ecaa3f0 beside two sign-off runs, so release 1.1's patched top now gets its coverage and mutants in `make signoff` alone, and `make ci` then took 30 minutes on a clean clone of commit 3043960 beside a `make signoff`, and 29 minutes on one of commit 438b35d beside a sign-off run. With the mended grade's bench and `make grade-window-fault` it took 35 minutes on a clean clone of commit 5465f1e, through `.ci/run` with an empty home, beside a `make signoff`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then on the top of release 1.0, the project's own checks (four-state reset, floorplan and SLVT at both levels, scan shift through every chain at both levels, flat timing at SS and FF, the top's Liberty views against flat timing at SS, TT and FF) and `make handoff`, which collects each level's GDS, LEF, Liberty of the three corners, netlist, SPEF, SDC of both modes and drop maps under `build/handoff`, checks each LEF against its GDS, tabulates the drop of every tile at 1.25 times the workload's power and writes a manifest. It then makes the ECO of release 1.1 on the released top (the patched synthesis, the ECO stage, fill, GDS and views), signs off the ECO'd top, runs every own check on it with the clock arrival against the released top (`make freeze-checks`), and writes its hand-off beside the released tile's views under `build/handoff_1.1` (`make freeze-handoff`). Beside these it makes the 950 MHz grade: the tile's speed ECO on the released tile, the top's on the ECO'd top, both levels' GDS and views, their sign-off, the grade's own checks (`make top-950-checks`) and its hand-off under `build/handoff_1.2` (`make grade-handoff`). It makes the spare levels of release 1.3 too: the spare tile on the released tile and the spare top on the ECO'd top, their GDS, views and sign-off, every own check of both (`make top-spare-checks`, which runs `make tile-spare-checks`, and `make spare-faults`) and their hand-off under `build/handoff_1.3` (`make spare-handoff`). It then makes the mended top of release 1.4 on the spare top (the patched copy, the window patch, the ECO and synchronisers stages, fill, GDS and views), signs it off, runs its own checks (`make fix-checks`) and the synchronisers' rule on the spare top (`make synchroniser-fault`), and writes its hand-off under `build/handoff_1.4` (`make fix-handoff`). Last it makes the mended grade of release 1.5 on the grade's top (the window patch, the ECO and synchronisers stages, fill, GDS, views and vectors), signs it off, runs its own checks (`make grade-fix-checks`), the synchronisers' rule on the grade's top (`make grade-synchroniser-fault`) and `window_lowered` on release 1.1's RTL (`make grade-window-fault`), and writes its hand-off under `build/handoff_1.5` (`make grade-fix-handoff`). The two tiles' sign-offs run side by side with the tops' layouts, the spare tile's beside the grade's top, and then the sign-offs of the top of release 1.0, the ECO'd top, the spare top, the mended top and the mended grade one after the other, each beside the checks of the one before, since a sign-off of a tile took up to 16 GB and one of a top up to 20 GB of the machine's 47 GB. Last, `make released-checksums` compares the routed DEF of every released level with the checksum that its release recorded (`runs/released_defs.sha256`) and fails on any difference. Each hand-off GDS carries as its stream date the time of the last commit that changed its level's layout inputs, and its pictures no time, so two builds hand off the same bytes and a commit of documents alone leaves them as they were. It took 156 minutes on a clean clone of commit 5465f1e, with `make ci` and a release run beside it (the record Release 1.5). It ran out of memory with four sign-offs side by side, two of them of a top, before the lanes were ordered so. `make release` then runs the sign-off command with the release bars on the tile and the ECO'd top of release 1.1, on both levels of the grade, on both spare levels, on the mended top and on the mended grade, and `make release-1.0` on both levels of release 1.0. `make tile-rehearsal-signoff` and `make top-rehearsal-signoff` build and sign off the rehearsal of a metal-only change on a copy of each spare level. `make tile-place`, `make top-place`, `make freeze-eco` and the other stage targets build each level stage by stage under `build/`, which is best made a link to a folder outside the checkout, and a stage is made again only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`. ASAP7 comes from the installed OpenROAD flow's platform folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, detection algorithm, floorplan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, as frozen for release 1.0 |
| `eco/` | the patches of releases 1.1 and 1.4 to the RTL, the model and the bench, and the grade's patches to the vectors' generator on the patched copies |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | testbench, generated vectors, four-state reset check, the FREEZE window trace, the bad copies of a spare layout |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts of the tile and the top, the ECO of release 1.1 on the top, the speed ECOs of the 950 MHz grade on both levels, the spare levels of release 1.3 and the rehearsal of a metal-only change on each, and the mended tops of releases 1.4 and 1.5 |
| `signoff/` | sign-off configurations, the specification's limits, the drop analyses' feed points |
| `scripts/` | floorplan, SLVT, scan shift, flat timing and view checks, drop maps and the drop of every tile, LEF against GDS, hand-off manifest and GDS dates, the ECO's comparisons of views and clock arrivals and its picture, the spare check, the spare list, the held nets' wiring against a released DEF and which nets a DRC run drew |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
