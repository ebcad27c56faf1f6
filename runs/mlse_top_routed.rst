Top routing and sign-off
========================

The top was taken from placement to a routed, filled database on the RTL of commit de9eaa4 and on the views of the routed tile of run tile-7, by ``make top-final``. ``make top-gds`` streamed it with the eight tile GDS, ``make top-checks`` held it to the floorplan and SLVT targets, ``make top-route-image`` drew the routed picture (``mlse_top_routed.png`` in this folder now shows run top-19), and ``signoff run signoff/mlse_top.toml --out build/signoff_top`` judged it. Runs top-11 to top-14 of the runs table are the steps of this work, and run top-14 was the flow of that time. Every run used the 6 threads of the tools' make include. The tools' own lines behind the figures are kept in ``tools/logs/mlse_top_routed.txt``.

Placement
---------

``make top-place`` rebuilt the top's placement on the routed tile's abstract and slow view, whose outline and supply pins are those of the placed tile, so the floorplan, the grid and both levels' feed points did not move (``make top-sources`` wrote the same files). ``make top-report`` read the placed top of run top-14 with an ideal clock: setup 0 (+27.2 ps), hold +11.9 ps, no global-route overflow, 19,407 cells (taps apart) in 3,286.3 um2 with taps, 4.4% SLVT, 733 wires across the busiest cut of the spine (x = 201.2 um), and at planning power a worst drop of 4.4 mV at a tile pin and 11.4 mV at a cell.

Stages
------

==========  =================  ==========================================================================
Stage       Target             Work
==========  =================  ==========================================================================
9_cts       ``top-cts``        edge-column fences removed, clock tree, constraints read again on the tree, repair
10_groute   ``top-groute``     global route, repair on its parasitics, incremental route of what the repair touched
10_shift    ``top-shift``      hold repair under the scan-shift constraints, incremental route
11_route    ``top-route``      detailed route on M2 to M7, pins reached from the next track moved, wiring check
12_final    ``top-final``      fill in every row, extraction, final netlist, SPEF and SDC
GDS         ``top-gds``        the kit's cells and the tile's own GDS merged into ``build/mlse_top/final.gds``
==========  =================  ==========================================================================

Every stage behind the tree times the slow (SS) and the fast (FF) corner in one session, the tile by its slow and fast views. Setup is repaired at SS, hold at both corners with 10 ps in hand, and hold repair keeps 30 ps of setup slack. The clock is propagated from the tree on, and the port delays count from the register nearest the mean clock arrival.

Timing at each stage
--------------------

Slack is the worst at each corner in ps, with 5% derates and 28 ps (setup) and 8 ps (hold) of uncertainty, on the functional constraints unless the row says otherwise. The area is the top's own cells with taps and without fill (the tiles apart).

================================  =========  =========  =========  =========  ==========
Stage (run top-14)                SS setup   SS hold    FF setup   FF hold    Area (um2)
================================  =========  =========  =========  =========  ==========
tree built, before repair         -34.4      -52.3      +331.6     -39.5      3,313
tree, after repair (9_cts)        +42.8      +19.1      +380.2     +10.0      3,258
global route, before repair       +54.3      -51.3      +381.1     -41.3      3,258
global route, after repair        +37.5      +23.0      +380.4     +10.0      3,375
scan shift, before repair         n/a        -36.9      n/a        -35.9      3,375
scan shift, after repair          n/a        +25.3      n/a        +10.0      3,401
routed and extracted (12_final)   +34.2      +25.9      +372.6     +8.0       3,401
sign-off, extracted afresh        +54.1      +25.8      +373.2     +3.1       3,401
================================  =========  =========  =========  =========  ==========

Sign-off's FF hold is that of scan shift, and its functional FF hold is +6.6 ps. TNS is 0 at both corners from the repaired tree on. With 5 ps of hold in hand (run top-13) the extracted wires took up to 5.7 ps from the sample inputs into the framer at FF, which ended at -0.3 ps, so the margin is 10 ps. Without the setup that hold repair keeps, its delay cells on the tail estimator's adder outputs left +2 ps of setup. The worst setup path of the routed top is the tail estimator's adder chain (``u_tail_estimator.partial[9]`` to ``product[12]``, 16 full adders), and the worst hold at FF is a sample input (``smp_data`` to ``u_framer.beat_data``).

Clock tree
----------

``clk`` enters at the north edge over the channel between ``u_tile5`` and ``u_tile6``, and its tree runs along the spine to the eight tile ``clk`` pins, all on the tiles' spine edges, and to the top's 5,347 registers in the spine and the edge columns. The tiles' pins are sinks with the insertion delay of their timing views, so the tree reaches them that much earlier than the top's own registers. The APB registers are clocked behind the clock mux, whose output got a tree of its own, hung in scan shift on the ``clk`` tree through the mux. The tree holds 137 LVT buffers (9 BUFx16f, 14 BUFx12f, 114 BUFx8) under a skew bound of 40 ps and a slew aim of 70 ps at SS.

=============================================  ============  ============  =======================
Figure (run top-14, 12_final)                  SS            FF            Source
=============================================  ============  ============  =======================
mean clock arrival at the top's registers      360.9 ps      213.3 ps      flow, midway early/late
arrival at the tiles' ``clk`` pins             185 to 193    108 to 114    flow
the tiles' own insertion delay                 169 ps        104 ps        tile views (run tile-7)
tiles' registers against the top's mean        -7 to +1 ps   -2 to +5 ps   sum of the two above
largest slew at a register                     69.5 ps                     tree builder
=============================================  ============  ============  =======================

The tree builder keeps the edge-column fences closed to its own cells. With the fences in place it put the columns' leaf buffers in the spine, 70 to 90 um from their registers, and the tree ended with 242 ps of slew at a register (the ``txb_out`` registers of the east column read 256 ps). The fences served only global placement, so the tree stage now removes them first, and the leaves stand in the columns.

::

    [INFO CTS-0901]  Latency 214.2 - 415.4 ps, skew 201.2 ps, largest slew at a register 242.1 ps, wire 8126 um
    [INFO CTS-0901]  Latency 199.7 - 382.9 ps, skew 183.2 ps, largest slew at a register 69.5 ps, wire 7835 um

The tree builder's skew figure counts the tiles' pins against the registers. Without them it read 19.6 ps.

``scan_en`` reaches its 5,500 enable pins (5,492 scan flip-flops and the eight tiles) through 18 levels of buffers and inverters, no net of it driving more than 138 pins.

Global routing
--------------

The first global route derated M2 to M7 by 20%, as the tile does, and overflowed by 1,020 tracks, 1,194 after the repairs, all on the horizontal layers of the spine. A derating of 10% left 245. The spine was sized against the router's own capacities (floorplan chapter, section Spine), so the top routes with no derating, and every global route of run top-14 ends with no overflow.

=================  =====================  ================================
Derating           Overflow, first/final  Tightest area (router's estimate)
=================  =====================  ================================
20% (run top-11)   1,020 / 1,194          110% / 114%
10% (trial)        339 / 245              112% / 118%
none (top-14)      0 / 0                  114% / 113%
=================  =====================  ================================

The repair on the global routes first added 12,367 buffers in 10,627 nets, a quarter of the top's own cell area. The router's repairs buffer every net into or over a hardened block against switching neighbours, which no limit asks for, and those cures are now turned off (``tools/pnr_top_hooks.tcl``). The same repair then adds 23 buffers.

Detailed routing
----------------

The first detailed route (run top-11) left 36 violations, and a second pass over it 18. Most were V6 cut spacing at the die edge on output pins of the north and south edges:

::

    violation type: Cut Spacing
        srcs: net:scan_out[161]
        bbox = (18.6560, 193.4080) - (18.6880, 193.4400) on Layer V6

The router runs a net's M7 wire over a tile up the track nearest the cell that it starts from. Where that track is next to the pin's own, it jogs by one track at the die edge on M6, and the two V6 cuts of the jog stand 32 nm apart where 34 are needed. No pass of the router mends it, since it treats the pin as fixed. Edge spacing off (52 left), a higher router effort (36), the output nets routed first (27), pins 0.16 um wide (2,068, against the width table) and longer pins (288, on a new placement) did not help, and OpenROAD's own detailed router, tried on the same guides, still had 32,873 violations after its first iteration and 35 minutes. Where the first route leaves violations, the route stage now moves every pin reached from the next track onto the wire's track, once, and routes its net again. A net whose pin moved a second time was left open, so later rounds only route again. Two shorts among packed repair buffers in the spine, whose pins the router reported walled in, outlasted every round while M1 was a routing layer, and did not come back once M1 was left to pin access.

================================================  ==============  ===========
Route (first / after the rounds)                  Bottom layer    Violations
================================================  ==============  ===========
first pass, and a second over it (top-11)         M1              36 / 18
pins moved once (top-11)                          M1              36 / 4
pins moved once (top-12)                          M2              3 / 0
final flow (top-14)                               M2              25 / 0
================================================  ==============  ===========

In run top-14 the router moved 25 pins by one track, routed 438,885 um of wire with 281,693 vias and no violation, and the wiring check found no open or dead end.

Port nets over the tiles
------------------------

The sign-off of run top-12 found 79 pins over the slew limit of 320 ps at SS, worst 514 ps, all on the nets of the tiles' ``scan_in`` ports. Their port buffers had been placed in the top corners of the edge columns, the nearest free rows to a pin over a tile, so each port net ran along the die edge for up to 80 um on the thin layers. Global placement now fixes the buffers of the 641 ports that lead to a tile's scan pins in the six spine rows below their pins, and holds those nets, since the repairs' repeaters for them could stand only in the columns again. A straight crossing of the tile reads about 140 ps at SS. A last net of the spine read 335 ps once extracted, against the global routes' estimate, and the repairs now keep 10% of each slew limit in hand.

=====================  ======================  ==============================================
Run                    Pins over 320 ps (SS)   Worst
=====================  ======================  ==============================================
top-12                 79                      514 ps, ``scan_in[20]`` into a column corner
top-13, buffers fixed  36                      698 ps, repeaters placed in the corners
top-13, nets held      1                       335 ps, ``spine_col01_dsp[158]/D``
top-14                 0                       sign-off electrical passes
=====================  ======================  ==============================================

Scan shift
----------

In scan shift the APB registers take ``clk`` through the clock mux, a branch that the functional constraints never compare with the rest of the tree, since ``pclk`` is asynchronous there. The shift links between the APB registers and their neighbours on a chain, and both resets, which are plain inputs in shift, missed hold and removal in the sign-off of run top-12:

::

    fail removal/shift/FF: -0.018641 ns (at least 0), presetn to u_apb_regs.u_apb_reset_sync.u_stage2/SETN; 4 of 4 endpoints miss
    fail hold/shift/FF: -0.006893 ns (at least 0), u_tail_estimator.taps[2]$_DFFE_PP_/QN to u_apb_regs.status_copy[34]$_DFFE_PP_/SI; 33 of 15197 endpoints miss

The stage 10_shift now repairs hold under the shift constraints on the global routes. With 5 ps in hand the shift links still missed by 2 ps once extracted, and with 15 ps it padded 1,547 functional paths that the functional repair had closed, which cost the tail estimator 38 ps of setup. Both repairs now keep 10 ps, and the shift repair adds 338 delay cells.

Area
----

=======================================  ======  ==========
Cells (run top-14)                       Count   Area (um2)
=======================================  ======  ==========
logic and scan flip-flops                13,299  2,594.5
port buffers                             1,874   145.0
repair buffers                           3,817   291.7
clock tree                               137     26.5
hold delay cells                         2,950   243.1
taps                                     3,450   100.6
total                                    25,527  3,401.4
=======================================  ======  ==========

351,699 filler cells fill the rows. ``make top-checks`` passed: channels of 2.784 um, die 541.384 x 193.590 um, 20 chains of 274 to 275 flip-flops, signals up to M7, supply alone on M8 and M9, and 824 SLVT cells of 22,077 (3.7%).

GDS
---

``flow/mlse_top/stream.py`` reads the final DEF with the platform's layer map, fills the cells from the kit's LVT and SLVT GDS, and reads the tile's ``final.gds`` into the eight ``mlse_tile`` instances. The tile's GDS carries the kit's cells and vias of its own. A name that both hold keeps the top's cell, which the script first proves drawn the same, so no cell is doubled. The result holds 197 cells. The drc check of run top-13 found 27,208 V6 spacing markers in the grid's via stacks from the rails to the M7 straps, whose V6 arrays stood at the default cut pitch. These stacks now take a cut pitch of 78 nm, as the M6 to M7 vias on the tiles already did, and the grid's feed points did not move.

Sign-off
--------

``signoff run signoff/mlse_top.toml --out build/signoff_top`` took 38 minutes on 6 cores (run top-14). It passed 28 checks, failed ``gatesim`` and could not judge ``record``:

::

    SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, faults

Both stand in ``signoff/pending``, which was written after the run, so the same run now reads OPEN.

=============================  =======  =========================================================================================
Check                          Verdict  Figure
=============================  =======  =========================================================================================
slack                          pass     setup +54.1 ps (SS), hold +25.8 ps (SS) and +6.6 ps (FF), +3.1 ps in shift (FF)
clocks                         pass     skew 36.5 ps, port registers 21.3 ps off the mean (at most 58.8), clock slew 49.7 ps at TT
electrical, sdc, constrained   pass     every port behind a buffer, 37,811 timed endpoints, 10 exceptions
placement, macros, grid        pass     22,077 cells, 3,300.8 um2 without taps, the tiles' LEF and views agree
routing                        pass     0 router violations, 438,886 um of wire and 281,693 vias, none above M7
drc, lvs                       pass     0 markers beyond a stock block's on 220 of 1,100 windows, no open or short
power, ir                      pass     157.98 mW, 0.92% on VDD and 0.86% on VSS (at most 1.8%)
bench, coverage, mutants       pass     25.6 decided symbols a cycle, latency 6, 29 of 30 mutants caught
design, equiv, rtl, structure  pass     final netlist proved equal to the synthesised one and to the RTL
crossings                      pass     207 crossings, each of its listed scheme
levels, goals                  pass     the tile's whole run passed on the same GDS and RTL
gatesim                        fail     0 of 24 runs, each failed from one or two random starts
record                         error    no row for ``mlse_top`` in ``runs/signoff.csv``
=============================  =======  =========================================================================================

The checks see the tiles through their views. The drop analysis takes each tile at the 17.66 mW of its own run, and drc and lvs trace the top's metal to the tiles' pins without looking inside them. The flat timing of both levels' routed netlists with their own parasitics (``make flat-timing``) found +31.1 ps of setup and +14.5 ps of hold at SS and +2.3 ps of hold at FF, the worst inside ``u_tile3``, and +18.2 ps at FF on the worst path through a tile pin. The scan shift simulation through all 340 chains of the routed top with the tile's routed netlist in each tile passed (``make scan-shift-top``, 573 shift cycles at 10 ns).

The gate-level runs fail at the tile's dispatch checks, 3 to 4 ns after one of the three random power-up states on the synthesised netlist and two of them on the final one, at the same time in all 12 runs of a state, while the bench still holds ``rst_n`` low. All-ones starts pass, and so do the RTL runs:

::

    fail synth/test=workload: fails from seed2: %Error: mlse_tile.sv:259: Assertion failed in mlse_tb.dut.u_u_tile0: engine selects 0111 1000 are not one-hot
    [3000] %Error: mlse_tile.sv:261: Assertion failed in mlse_tb.dut.u_u_tile2: other block at phase 4

The spine stages that carry the core reset to the tiles (``spine_colN_rst_n``) have no reset of their own. From a random start a tile can see its reset fall and rise before the bench's reset arrives, which arms its checks on a beat that the spine's unreset registers make up. The bench's reset then clears the tile long before it is released, so no decision is touched, but the checks stop the run. The synthesised netlist fails as well, so the layout is not involved. The mend belongs to the RTL, in the checks' arming or in a reset on those stages.

The run before (top-13) failed three more checks, which the layout and the sign-off configuration now meet:

=============  ==========================================================================  ========================================================
Check          Run top-13                                                                  Change for run top-14
=============  ==========================================================================  ========================================================
structure      10 unread inputs not listed (``apb_addr[1:0]``, ``apb_wdata[31:24]``)       listed under ``[[allow]]`` with the register map's reason
crossings      ``scan_out[326] takes u_apb_regs.tail_th_apb`` with no synchroniser          every chain ends on a register of ``clk``
drc            27,208 markers of ``V6.S.1-2-3`` (45 nm) in the grid's via stacks            cut pitch of 78 nm on the rails' stacks to M7
=============  ==========================================================================  ========================================================

A top scan chain had ended on an APB register, whose ``pclk`` data then reached a port timed on ``clk``. The stitching now ends every chain on a register of ``clk`` that is no first stage of a synchroniser.

Power and drop
--------------

The workload run (``+test=workload``, 3,984 ns at the signed-off period) gives the top 157.98 mW at the typical corner: 141.27 mW for the eight tiles at the power of their own run, and 16.71 mW for the top's own cells (10.09 internal, 6.58 switching, 0.04 leakage, of which 2.10 in the clock tree). The static drop, fed at the 352 bump points of each net:

::

    pass drop/VDD: 0.91529 % (at most 1.8), 6.41 mV at clkbuf_leaf_61_clk (308.718, 95.58)
    pass drop/VSS: 0.86071 % (at most 1.8), 6.03 mV at txb_out[34]$_DFF_P_ (531.603, 11.61)

Both lie within the top's share of 1.8%, and with the tile's own 0.40% the two levels reach 1.32% at the workload's power, against 2.4%.

Not run
-------

The top's own equivalence job was not run on the routed netlist, where sign-off's equiv and rtl checks stand in, and the flow of that time wrote no hand-off views of the top (abstract, Liberty, netlist and SPEF for chip integration). The ``record`` check waits for the top's row in ``runs/signoff.csv``. The figures of the flow come from run top-14 and its build folder, and those of sign-off from its run in ``build/signoff_top``.
