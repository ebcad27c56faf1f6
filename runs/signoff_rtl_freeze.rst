Sign-off at RTL freeze
======================

Runs tile-8 and top-15 took both levels from an empty build folder to GDS on the RTL of commit 6de99c1 and signed off each one with the whole sign-off run. The tile's run ended ``SIGNOFF PASS mlse_tile`` and the top's ``SIGNOFF PASS mlse_top``, which makes commit 6de99c1 the frozen RTL. All runs used the 6 threads of the tools' make include.

Gate-level runs of the top
--------------------------

The top's sign-off of run top-14 failed ``gatesim`` alone. From one or two of the three random power-up states, the tile's dispatch checks fired 3 to 4 ns into every bench run, while the bench still held ``rst_n`` low:

::

    fail synth/test=workload: fails from seed2: %Error: mlse_tile.sv:259: Assertion failed in mlse_tb.dut.u_u_tile0: engine selects 0111 1000 are not one-hot

The core reset reaches a tile through four flip-flops without a reset of their own: the two plain stages of the reset synchroniser, the spine stage ``spine_colN_rst_n`` and the tile's input register. Their power-up values can give the tile a low pulse of up to four cycles before the real reset arrives. The checks were armed by any low cycle of the tile's reset, so they then judged the random beats of the spine's unreset registers. The bench's reset clears every tile long before it ends, so no decision was touched. The synthesised netlist failed the same way, so the layout was not involved.

The checks now start once the tile's reset has been low for eight cycles in a row, longer than those four stages can fake (commit 6de99c1). The change is inside the simulation-only part of ``mlse_tile``, so synthesis gave the same netlist and the layout of both levels did not move.

=====================  =============================  ============================
Run                    gatesim, top                   Reason
=====================  =============================  ============================
top-14                 0 of 24 runs                   checks armed by a power-up pulse
top-15                 24 of 24 runs, every start     checks armed after 8 reset cycles
=====================  =============================  ============================

Build
-----

The build folder of runs tile-7 and top-14 no longer existed, so both levels were built again from commit 6de99c1 with ``make tile-gds tile-views top-gds``. The tile took about 2 minutes to GDS and the top about 4. Their flow figures equal those of tile-7 and top-14: the tile's final stage reports +31.1 ps of setup at SS, +1.8 ps of hold at FF and 5,468 um2 at 52% utilisation, and the top's +34.2 ps and +8.0 ps with 0 router violations. The shared steps of both levels' stage scripts were then moved into ``flow/common`` (commit 58a01c3), and a second build from an empty folder gave the same DEF, netlist, SPEF, views and stage reports of both levels byte for byte. Sign-off ran on that second build.

Sign-off
--------

``make tile-signoff`` took 31 minutes and ``signoff run signoff/mlse_top.toml --record --out build/signoff_top`` 33 minutes, one after the other, since the top's ``levels`` check reads the tile's report:

::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's ``record`` check compared its figures with the row that run tile-7 left in ``runs/signoff.csv`` and passed. The top had no row yet, so its run wrote one.

=====================  ================================  ==================================================
Figure                 mlse_tile (tile-8)                mlse_top (top-15)
=====================  ================================  ==================================================
setup, SS              +43.2 ps                          +54.1 ps (tail estimator adder)
hold, SS               +11.9 ps                          +25.8 ps
hold, FF               +0.6 ps                           +6.6 ps functional, +3.1 ps in scan shift
port registers         11.7 ps off the mean clock        21.3 ps off the mean clock (at most 58.8)
clock slew, TT         42.2 ps                           49.7 ps (at most 60)
power, workload        17.66 mW                          157.98 mW, of which 141.27 in the tiles
static drop            0.42% VDD, 0.39% VSS (0.6%)       0.92% VDD, 0.86% VSS (1.8%)
DRC, LVS               0 markers beyond stock, clean     0 markers beyond stock, no open or short
mutants                28 of 30, 16 of 20                29 of 30, 16 of 20
coverage               100% lines, 100% branches         100% lines, 98.7% branches
gate-level runs        24 of 24                          24 of 24
=====================  ================================  ==================================================

The top's worst setup path is ``u_tail_estimator.partial[9]`` to ``product[12]``, and its worst hold in scan shift at FF the shift link from ``spine_col01_tile1_select[4]`` into ``u_apb_regs.slicer_apb[11]``. The drop of the top was fed at its 352 bump points a net, and the tile's at the 208 VDD and 192 VSS points where the top's M7 straps cross its M6. The two levels add up to 1.34% on VDD at the workload's power, so about 1.7% at 1.25 times that power against 3%. The tile's mutant survivors are four clock-gate enables of power only and two configuration terms that the top always drives one way. The top's are one dispatch term and two clock-gate enables. The three branches that the benches leave unreached are in the tail estimator (lines 94, 211 and 213). The engines run reaches them since commit 3cae5d3 (run top-19).

Drop maps
---------

``make handoff`` drew the maps of each net from sign-off's voltage files with ``scripts/ir_map.py``, each bin the worst drop of the pins in 1 um, from dark blue at 0 to red at the worst. The tile's maps are ``mlse_tile_VDD_drop.png`` and ``mlse_tile_VSS_drop.png``, and the top's ``mlse_top_VDD_drop.png`` and ``mlse_top_VSS_drop.png`` (2.9 and 6.4 mV at the red end for VDD in this run; the maps now in this folder are those of runs tile-10 and top-19). The top's drop analysis sees each tile through its supply pins, so its maps show the spine, the edge columns and the tiles' pins, and the tile's own maps show the inside of a tile. The script failed as it should on a missing folder, a wrong header, a truncated file, a short line and a non-numeric value.

Project checks
--------------

On the routed netlists of tile-8 and top-15, with the parasitics that the flow extracted:

::

    SCAN SHIFT PASS: 40 chains of 165 to 166 flip-flops
    SCAN SHIFT PASS: 340 chains of 165 to 275 flip-flops
    flat timing: setup worst slack     31.1 ps, tns        0.0 ps    (SS)
    flat timing: hold  worst slack     14.5 ps, tns        0.0 ps    (SS)
    flat timing: hold  worst slack      2.3 ps, tns        0.0 ps    (FF)

The flat timing of the eight tiles in the top finds its worst paths inside tiles, as alone (``u_tile6`` ACS at SS, and at FF a sample register of ``u_tile3``), and +18.2 ps of hold at FF on the worst path through a tile pin. ``tests/xcheck.sh`` (four-state reset check) and ``make tile-checks top-checks`` (utilisation, chains, layers, channels and SLVT share) passed as well.

Hand-off
--------

``make handoff`` writes, for each level under ``build/handoff``, the GDS, the abstract LEF, a Liberty view each of the slow, typical and fast corner (each written in a session of its own corner, from the constraints without the port drivers), the routed netlist, its SPEF, the SDC of both modes as the routed layout reads them, and the drop maps. The top's timing views hold the tiles through their views of the same corner.

Not run
-------

The top's three Liberty views were read back by the timer (2,058 pins in each), but neither they nor its LEF have served a level above. The DRC deck looked at 220 of the top's 1,100 windows and 36 of the tile's 117. The top's ``faults`` and ``rebuilt`` checks have nothing to judge, since no fault is planted and no view is committed.
