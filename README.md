# Ophiolite-MLSE

Ophiolite-MLSE is a PAM4 maximum-likelihood sequence detector with dynamic state reduction for an 800G optical DSP, in ASAP7 at 850 MHz. One block (`mlse_top`) decides every third 64-symbol block of one 106.25 Gb/s lane on 32 sequence engines in eight hardened tiles (`mlse_tile`, four engines each). Each engine runs a four-state trellis in full, reduced or DFE-aided mode, and a tail estimator at the top adapts the expected-level tables and picks the mode with hysteresis. A 512-bit transmit bus of another block passes through with a fixed latency of six cycles.

![Routed top (run top-15): eight tiles, the spine between the rows, the transmit bus west to east](doc/layout.png)

The picture is the routed top of run top-15, drawn by `make doc-image`.

## Status

Both levels are **signed off**: the whole sign-off run of the routed tile (run tile-8) ended SIGNOFF PASS, and then that of the routed top (run top-15), with the tile's GDS and views inside it, ended SIGNOFF PASS. The RTL is frozen at commit 6de99c1. The figures below come from that RTL, the layout scripts of commit 58a01c3 and the runs named, whose records are in `runs/`; the sign-off figures of both levels stand in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | 1.176 ns | tile +43.2 ps, top +54.1 ps; flat across both levels +31.1 ps | sign-off, tile-8 and top-15 |
| Hold at SS and FF, 8 ps uncertainty | met | tile +11.9 ps at SS, +0.6 ps at FF; top +25.8 ps at SS, +3.1 ps at FF (scan shift); flat +2.3 ps at FF | sign-off, tile-8 and top-15 |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | bench, workload run |
| Transmit-bus latency | at most 7 cycles | 6 | bench, workload run |
| SLVT share of cells, each level | at most 28% | tile 9.1%, top 3.7% | tile-8, top-15 |
| Tile utilisation, final | 52% | 52.0% routed | tile-8 |
| Channels between tiles | at most 10 um | 2.8 um | top-15 |
| Scan chains | at most 300 flip-flops | tile 40 of 165 to 166, top 20 of 274 to 275 | tile-8, top-15 |
| Static IR drop at 1x power, share of each level | tile 0.6%, top 1.8% | tile 0.42% (17.66 mW), top 0.92% (157.98 mW); 1.34% together, about 1.7% at 1.25x against 3% | sign-off, tile-8 and top-15 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short, at both levels | sign-off, tile-8 and top-15 |
| Cells | about 200,000 | 264,626 at synthesis (8 x 31,392 + 13,490), 4 engines a tile | sign-off, tile-8 and top-15 |
| Testbench mutants, main and control draws | 85% and 70% | tile 28/30 and 16/20, top 29/30 and 16/20 | sign-off, tile-8 and top-15 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 98.7% | sign-off, tile-8 and top-15 |

Die 541.384 x 193.590 um with a 20.232 um spine; tile 127.008 x 86.4 um, placed at a pitch of 129.792 um.

## What is closed and what is open

Closed: the specification and its review table (`doc/`), every finding covered by a run; the reference model and the self-checking testbench (twelve runs, including one lane split over three copies); the RTL at four engines a tile, frozen at commit 6de99c1; the constraints of both levels and modes; both levels from synthesis through clock tree, routing, fill and GDS, signed off; flat timing across both levels, scan shift through all 340 chains, the four-state reset check, the floorplan and SLVT checks; the hand-off views of both levels (`make handoff`).

Open, and weaknesses:
- The tile's fast-corner hold is met by 0.6 ps (`dsp_data[141]` into its input register) and its utilisation is 52.0%, so both targets are met with little to spare, and a hold margin that buys more costs area.
- The block is about 32% over the planned 200,000 cells at the smallest accepted engine count (`runs/sizing.rst`).
- Mutant survivors: four clock-gate enables of power only and two configuration terms that the top always drives one way in the tile's draw, and one dispatch term and two clock-gate enables in the top's.
- The three tail-estimator branches that no bench run reaches (`rtl/mlse_tail_estimator.sv`, lines 94, 211 and 213).
- The DRC deck looks at a sample of windows (220 of the top's 1,100 and 36 of the tile's 117).
- The top's LEF and Liberty views were read back by the timer (2,058 pins at each of the three corners) but have not served a level above.
- `rtl/mlse_top.sv` instantiates its eight tiles one by one, with their own spine connections, rather than in a loop.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the model's own tests, the check that `tests/cases` matches its generator, the four-state reset check, the sign-off command's lock, design, bench and mutant checks at both levels, the tile's layout flow through placement, the equivalence of the placed tile with its RTL, the early sign-off checks of both levels, and the floorplan and SLVT checks of the placed tile. It took 15 minutes (922 s) in CI on commit 1884044.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then on the top, the project's own checks (four-state reset, floorplan and SLVT at both levels, scan shift through every chain at both levels, flat timing at SS and FF) and `make handoff`, which collects each level's GDS, LEF, Liberty of the three corners, netlist, SPEF, SDC of both modes and drop maps under `build/handoff`. It takes a little over an hour on six threads. `make tile-place`, `make top-place` and the other stage targets build each level stage by stage under `build/`, which is best made a link to a folder outside the checkout, and a stage is made again only when the content of its inputs changes.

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
| `signoff/` | sign-off configurations, the specification's limits, the drop analyses' feed points |
| `scripts/` | floorplan, SLVT, scan shift and flat timing checks, drop maps |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
