# Ophiolite-MLSE

Ophiolite-MLSE is a PAM4 maximum-likelihood sequence detector with dynamic state reduction for an 800G optical DSP, in ASAP7 at 850 MHz. One block (`mlse_top`) decides every third 64-symbol block of one 106.25 Gb/s lane on 32 sequence engines in eight hardened tiles (`mlse_tile`, four engines each). Each engine runs a four-state trellis in full, reduced or DFE-aided mode, and a tail estimator at the top adapts the expected-level tables and picks the mode with hysteresis. A 512-bit transmit bus of another block passes through with a fixed latency of six cycles.

![Routed tile (run tile-7): transmit bus west to east, spine pins north](doc/layout.png)

The picture is the routed tile of run tile-7, drawn by `make tile-route-image` and scaled down.

## Status

Figures come from the RTL of commit de9eaa4, which is the current RTL, and from the runs named in `runs/README.rst`; the testbench figures from commit d9720f6. The design is **not signed off**. The tile (`mlse_tile`) is signed off: its whole sign-off run on the routed tile of run tile-7 ended SIGNOFF PASS, with its figures in `runs/signoff.csv` (commit 2a490d8). The top has no closed routing or sign-off run yet (run top-11).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | 1.176 ns | tile: +43.2 ps; top: +19.2 ps placed, ideal clock | tile-7 sign-off, top-9 |
| Hold at SS and FF, 8 ps uncertainty | met | tile: +11.9 ps at SS, +0.6 ps at FF; top: +5.3 ps at FF at global route | tile-7 sign-off, top-11 |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | bench, workload run |
| Transmit-bus latency | at most 7 cycles | 6 | bench, workload run |
| SLVT share of cells, each level | at most 28% | tile 9.1% routed, top 1.4% placed | tile-7, top-9 |
| Tile utilisation, final | 52% | 52.0% routed | tile-7 |
| Channels between tiles | at most 10 um | 2.8 um | top-9 |
| Scan chains | at most 300 flip-flops | tile 40 of 165 to 166, top 20 of 274 to 275 | tile-7, top-9 |
| Static IR drop, share at 1x power | tile 0.6%, top 1.8% | tile 0.42% at 17.7 mW, fed at the M7 crossings; top not yet run | tile-7 sign-off |
| Cells | about 200,000 | 264,515 at synthesis (4 engines a tile) | runs/sizing.rst |
| Testbench mutants, main and control draws | 85% and 70% | top 29/30 and 16/20, tile 28/30 and 16/20 | CI |
| Coverage, lines and branches | 90% | top 100% and 98.7%, tile 100% and 100% | mutant runs |

## What is closed and what is open

Closed: the specification and its review table (`doc/`); the reference model and the self-checking testbench (twelve runs, including one lane split over three copies); the full RTL at four engines a tile; the constraints of both levels and modes; the tile from synthesis through clock tree, routing, GDS and hand-off views, signed off (SIGNOFF PASS); the top through placement on the tile's views with zero global-route overflow; the project's checks of floorplan, SLVT share, scan shift through all 340 chains, and the four-state reset check.

Open:
- the top's routing, which does not close yet: global routing ends 232 tracks over capacity at the centre of the spine and detailed routing with 4 violations (run top-11);
- the top's GDS, whole sign-off run (drop at the bumps, crossings, the `levels` check), flat timing on the routed top, and its hand-off views;
- RTL freeze, which waits for the top's first whole sign-off run.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the model's own tests, the check that `tests/cases` matches its generator, the four-state reset check, the sign-off command's lock, design, bench and mutant checks at both levels, the tile's layout flow through placement, the equivalence of the placed tile with its RTL, the early sign-off checks of both levels, and the floorplan and SLVT checks of the placed tile. It took 22 minutes on a clean clone of commit 4ce3db3. `make tile-signoff` and `make scan-shift-tile`, `scan-shift-top` and `flat-timing` run the longer checks outside CI. `make tile-place`, `make top-place` and the other stage targets of the `Makefile` build each level stage by stage under `build/`, which is best made a link to a folder outside the checkout.

The project needs the installed sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`. ASAP7 comes from the installed OpenROAD flow's platform folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, detection algorithm, floorplan, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | testbench, generated vectors, four-state reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts of the tile and the top |
| `signoff/` | sign-off configurations, the specification's limits, the pending list |
| `scripts/` | floorplan, scan and SLVT checks |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
