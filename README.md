# Ophiolite-MLSE

Ophiolite-MLSE is a PAM4 maximum-likelihood sequence detector with dynamic state reduction for an 800G optical DSP, in ASAP7 at 850 MHz. One block (`mlse_top`) decides every third 64-symbol block of one 106.25 Gb/s lane on 32 sequence engines in eight hardened tiles (`mlse_tile`, four engines each). Each engine runs a four-state trellis in full, reduced or DFE-aided mode, and a tail estimator at the top adapts the expected-level tables and picks the mode with hysteresis. A 512-bit transmit bus of another block passes through with a fixed latency of six cycles.

![Placed tile (run tile-2): transmit-bus pins west and east, spine pins north](doc/layout.png)

The picture is the placed tile of run tile-2, drawn by `make tile-image` and scaled down.

## Status

Figures are from commit 56bfd3c of the RTL unless a row says otherwise, and from the runs named in `runs/README.rst`. The design is **not signed off**: no level has a routed database or a complete sign-off run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 1.176 ns | tile placed: WNS 0, worst slack +55 ps (ideal clock) | tile-2 |
| Hold at SS and FF, 8 ps uncertainty | met | not yet run (clock tree not built) | |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | bench, workload run |
| Transmit-bus latency | at most 7 cycles | 6 | bench, workload run |
| SLVT share of cells, each level | at most 28% | tile 15.3% placed, top 0.4% synthesized | tile-2, top-0 |
| Tile utilisation, final | 52% | 50.0% placed (final not yet measured) | tile-2 |
| Channels between tiles | at most 10 um | 9.2 um (floorplan on an earlier tile outline) | top-2 |
| Scan chains | at most 300 flip-flops | tile 40 chains of 165 or 166 | tile-2 |
| Static IR drop at 1.25 x peak power | 3% (0.6% tile, 1.8% top at 1x) | not yet run | |
| Cells | about 200,000 | 264,515 at synthesis (4 engines) | runs/sizing.rst |

## What is closed and what is open

Closed: the specification and its review table (`doc/`), the reference model and the self-checking testbench (ten runs passing on the RTL, coverage above 90%), the full RTL at four engines a tile, the constraints of both levels and modes, the tile's flow through placement with its chains stitched and its netlist proved equal to the RTL, and the early sign-off checks of both levels.

Open: the mutant figure of the testbench (25 of 30 caught, 26 needed; listed in `signoff/pending`), the top's placement on the tile's current views and the spine's routability, clock trees, routing, GDS, hand-off views, power and IR drop, and the complete sign-off runs of both levels.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the tile's layout flow through placement, the equivalence of the placed tile with its RTL, the early sign-off checks of both levels, and the project's own checks. `make tile-place`, `make top-place` and the other stage targets of the `Makefile` build each level stage by stage under `build/`, which is best made a link to a folder outside the checkout.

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
