# Ophiolite-MLSE

Ophiolite-MLSE is a PAM4 maximum-likelihood sequence detector with dynamic state reduction for an 800G optical DSP, in ASAP7 at 850 MHz. One block (`mlse_top`) decides every third 64-symbol block of one 106.25 Gb/s lane on 32 sequence engines in eight hardened tiles (`mlse_tile`, four engines each). Each engine runs a four-state trellis in full, reduced or DFE-aided mode, and a tail estimator at the top adapts the expected-level tables and picks the mode with hysteresis. A 512-bit transmit bus of another block passes through with a fixed latency of six cycles.

![Routed top (run top-17): eight tiles, the spine between the rows, the transmit bus west to east](doc/layout.png)

The picture is the routed top of run top-17, drawn by `make doc-image`.

## Status

Both levels are **signed off** on the RTL of commit 30ff8b6: the whole sign-off run of the routed tile (run tile-9) ended SIGNOFF PASS, and then that of the routed top with the tile's GDS and views inside it (run top-17) ended SIGNOFF PASS, and the project's own checks passed on the same databases. The RTL was frozen at commit 6de99c1, and one change with its reason followed (the specification, section RTL freeze). The figures below come from the layout scripts of commit bb9f213 and the runs named, whose records are in `runs/` (APB link fix and hold ECO); the sign-off figures of both levels stand in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | 1.176 ns | tile +43.2 ps, top +95.6 ps; flat across both levels +31.1 ps | sign-off, tile-9 and top-17 |
| Hold at SS and FF, 8 ps uncertainty | met | tile +11.9 ps at SS, +0.6 ps at FF; top +24.2 ps at SS, +7.5 ps at FF; flat +6.7 ps at SS, +1.1 ps at FF | sign-off, tile-9 and top-17 |
| Decided symbols a cycle | at least 21 | 25.6 at full input rate | bench, workload run |
| Transmit-bus latency | at most 7 cycles | 6 | bench, workload run |
| SLVT share of cells, each level | at most 28% | tile 9.1%, top 4.6% | tile-9, top-17 |
| Tile utilisation, final | 52% | 52.0% routed | tile-9 |
| Channels between tiles | at most 10 um | 2.8 um | top-17 |
| Scan chains | at most 300 flip-flops | tile 40 of 165 to 166, top 20 of 274 to 275 | tile-9, top-17 |
| Static IR drop at 1x power, share of each level | tile 0.6%, top 1.8% | tile 0.42% (17.66 mW), top 0.97% (158.08 mW); 1.36% together, about 1.7% at 1.25x against 3% | sign-off, tile-9 and top-17 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond stock, no open or short, at both levels | sign-off, tile-9 and top-17 |
| Cells | about 200,000 | 264,646 at synthesis (8 x 31,392 + 13,510), 4 engines a tile | sign-off, tile-9 and top-17 |
| Testbench mutants, main and control draws | 85% and 70% | tile 28/30 and 18/20, top 29/30 and 17/20 | sign-off, tile-9 and top-17 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 98.7% | sign-off, tile-9 and top-17 |

Die 541.384 x 193.590 um with a 20.232 um spine; tile 127.008 x 86.4 um, placed at a pitch of 129.792 um.

## What is closed and what is open

Closed: the specification and its review table (`doc/`), every finding covered by a run; the reference model and the self-checking testbenches (twelve runs of the block, including one lane split over three copies and an APB reset with `clk` stopped, and a bench of the tile's own ports); the RTL at four engines a tile, frozen; the constraints of both levels and modes; both levels from synthesis through clock tree, routing, the top's ECO on its routed database, fill and GDS, signed off; flat timing across both levels, scan shift through all 340 chains, the four-state reset check, the floorplan and SLVT checks; the hand-off views of both levels and the drop maps (`make handoff`).

Open, and weaknesses:
- The tile's fast-corner hold is met by 0.6 ps (`dsp_data[141]` into its input register) and its utilisation is 52.0%, so both targets are met with little to spare, and a hold margin that buys more costs area.
- Across both levels the sample inputs keep 1.1 ps of hold at FF. The tiles' registers are clocked up to 20 ps before the top's own on this tree, and the top's ECO stage makes up for it with 135 delay cells on those inputs rather than a better balanced tree.
- `make signoff` was last run in two parts on one clean clone: the tile's part on commit a3945e6, and the top's part, the own checks and the hand-off on commit bb9f213, which changed only the top's ECO stage.
- The block is about 32% over the planned 200,000 cells at the smallest accepted engine count (`runs/sizing.rst`).
- Mutant survivors, each argued from the RTL to change no output (the tile's four also in a lockstep simulation over 40 seeds): four clock-gate enables of power only in the tile's draw, and two of the same kind, one dispatch term of a tile that never takes another block, and one spine valid bit read only with an engine select in the top's.
- The three tail-estimator branches that no bench run reaches (`rtl/mlse_tail_estimator.sv`, lines 94, 211 and 213).
- The DRC deck looks at a sample of windows (220 of the top's 1,100 and 36 of the tile's 117 a run, and a second and third draw passed as well).
- The top's LEF and Liberty views were read back by the timer (run top-15) but have not served a level above.
- `rtl/mlse_top.sv` instantiates its eight tiles one by one, with their own spine connections, rather than in a loop.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the model's own tests, the check that `tests/cases` matches its generator, the four-state reset check, the sign-off command's lock, design, bench and mutant checks at both levels, the tile's layout flow through placement, the equivalence of the placed tile with its RTL, the early sign-off checks of both levels, and the floorplan and SLVT checks of the placed tile. It took 17 minutes on a clean clone of commit bb9f213, and 15 minutes in CI on commit 1884044.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then on the top, the project's own checks (four-state reset, floorplan and SLVT at both levels, scan shift through every chain at both levels, flat timing at SS and FF) and `make handoff`, which collects each level's GDS, LEF, Liberty of the three corners, netlist, SPEF, SDC of both modes and drop maps under `build/handoff`. Its first run took 65 minutes on a clean clone, with other runs beside it. `make tile-place`, `make top-place` and the other stage targets build each level stage by stage under `build/`, which is best made a link to a folder outside the checkout, and a stage is made again only when the content of its inputs changes.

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
