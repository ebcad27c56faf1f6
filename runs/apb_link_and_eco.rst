APB link fix and hold ECO
=========================

Runs tile-9, top-16 and top-17 are the sign-off of both levels on the RTL of commit 30ff8b6, which changes the APB register crossing after the RTL freeze, with a new ECO stage of the top on its routed database. The tile's part of ``make signoff`` ran on a clean clone of commit a3945e6, and the top's parts on the same clone brought to commits d2042f3 (top-16) and bb9f213 (top-17). Every run used the 6 threads of the tools' make include.

APB reset with clk stopped
--------------------------

A directed simulation of ``mlse_apb_regs`` alone, outside the bench, stopped ``clk``, reset the APB half and kept ``clk`` stopped for 6 or more ``pclk`` cycles after ``presetn`` rose. An access then completed at once, and a write of CTRL completed after 4 ``pclk`` cycles, while the interface specification says that a write never completes while ``clk`` is stopped and that the first access after ``presetn`` waits until both halves are out of reset. The ``clk`` half takes its reset only while ``clk`` runs, so it kept its ``alive`` level and its acknowledge from before, and the APB half took them for a finished reset. With an odd number of writes since the ``clk`` half's last reset, its acknowledge stood high and matched the next request at once. The value landed once ``clk`` ran again.

The bench run apb_reset now makes a third APB reset with ``clk`` stopped, after a write of SLICER, and offers a write of CTRL while ``clk`` stays stopped (commit 5c51cd3). On the RTL of the freeze it fails:

::

    fail run/test=apb_reset: BENCH FAIL APB write to 004 completes while clk is stopped (cycle 2801, run apb_reset)

The APB half now opens the link only after it has seen the ``clk`` half in reset (``link_down``), and the ``clk`` half leaves that state only once it has seen the link open (``link_open``), so the APB half cannot miss a short reset of the ``clk`` half either (commit 30ff8b6). The run then passes. The same run catches the top's mutant survivor 96, an inverted stage of the status request synchroniser, whose status reads stay 0 after such a reset.

Hold at the sample inputs
-------------------------

The new crossing registers moved the top's placement. Its flow ended with a hold miss at FF on extracted wires, and sign-off's own timing read a little more:

::

    fail hold/func/FF: -0.000886 ns (at least 0), smp_data[20] to u_framer.beat_data[20]$_DFF_P_/D; 1 of 20325 endpoints miss, by 0.000886 ns in all
    fail hold/shift/FF: -0.000954 ns (at least 0), smp_data[20] to u_framer.beat_data[20]$_DFF_P_/D; 1 of 15204 endpoints miss, by 0.000954 ns in all

The sample inputs into the framer are the ends whose hold the extracted wires shorten most against the global routes, and on this placement the 10 ps kept in hand before routing fell short by 0.3 ps in the flow. A larger margin before routing pads every other path of the top too, so the miss is mended by an ECO on the routed database. Stage ``11_eco`` extracts the routed top, puts an HB1xp67 delay cell beside each register input that is under 3 ps of hold at either corner, moves no other cell, and routes only the nets that it split. It stops when an end is a port or when more than 20 ends miss, since the repair before routing should then be mended instead. On run top-16 it found three ends, ``u_framer.beat_data[20]``, ``[28]`` and ``[29]``, and the router left no violation.

=================================  =========  =========  =========  =========
Top, flow (ps)                     SS setup   SS hold    FF setup   FF hold
=================================  =========  =========  =========  =========
routed, before the ECO             +80.0      +3.5       +363.0     -0.3
routed, after the ECO (12_final)   +80.0      +14.5      +363.0     +4.2
=================================  =========  =========  =========  =========

The worst setup path of the flow is now the reset input into its synchroniser's first stage, which is bounded by a maximum delay of one period.

Slew on long repair nets
------------------------

The first sign-off of this layout, by ``make signoff`` on a clean clone of commit a3945e6, passed the tile and every timing item of the top, but failed one slew limit, and the ``record`` check, since the top's figures had moved from those of top-15:

::

    fail slew/func/SS: 1 pins over; worst remap8656/B 0.3494 ns (at most 0.32)

The net runs 126 um along the spine, from a BUFx2 that repair had put at x = 366 um to a NAND2 at x = 240 um, with 37 fF of wire. The flow's extraction put its slew at 325 ps, 7% under sign-off's, and the repairs before routing keep 10% of each limit in hand on estimated wires only. The ECO stage now also repairs every net that the extracted wires take within 10% of its slew limit, before it places the hold cells (commit d2042f3). On run top-16 it split 16 nets with a BUFx2 each and resized 16 of their drivers, and the router again ended with no violation. Sign-off's electrical and slack checks then passed on the same database.

Hold at the input ports across both levels
------------------------------------------

Run top-16 ended ``SIGNOFF PASS mlse_top`` (29 passed, record written), but the flat timing of both levels' routed netlists (``make flat-timing``) then missed hold on sample inputs into the framer:

::

    flat timing: hold  worst slack     -5.0 ps, tns       -7.9 ps    (SS)
    flat timing: hold  worst slack     -5.6 ps, tns      -50.0 ps    (FF, smp_data[60] to u_framer.beat_data[60])

The input budgets count from the mean clock arrival at the registers. Sign-off times the top with the tiles as macros, so its mean is that of the top's own registers (370.7 ps at SS). Flat timing also counts the tiles' registers, nine in ten of the whole, and on the tree of this layout these are clocked up to 33 ps (SS) and 23 ps (FF) before the top's own (as measured later, in the record Clock balance across the levels and the clean sign-off), so the reference falls earlier and the input paths lose that much hold. The framer's registers stand late in the tree as well (398.6 ps), so those paths had the least hold to give. In run top-14 the tiles' registers lay within 7 ps of the top's mean, and flat hold read +2.3 ps.

The ECO stage then gave paths from input ports a margin of their own, until the tree change of run top-18 removed its cause, 22 ps at SS and 15 ps at FF, and a delay cell each below it (commit bb9f213). On the same routed layout that took 135 sample inputs, with the 16 slew repairs and no router violation.

======================================  =========  =========  =========  =========
Top (ps)                                SS setup   SS hold    FF setup   FF hold
======================================  =========  =========  =========  =========
top-16, flow after the ECO              +80.0      +14.6      +363.0     +4.2
top-16, sign-off                        +95.6      +14.7                 +4.4
top-16, flat timing                     +31.1      -5.0       +372.2     -5.6
top-17, flow after the ECO              +80.0      +24.5      +363.0     +7.3
top-17, flat timing                     +31.1      +6.7       +372.2     +1.1
======================================  =========  =========  =========  =========

The setup figures of flat timing are those of the tiles' own ACS paths. Its FF hold is still a sample input (``smp_data[20]``), with 1.1 ps in hand.

Sign-off
--------

The tile's whole run (``make tile-signoff``, within the clone's first ``make signoff``) and the top's, with its figures recorded (``signoff run signoff/mlse_top.toml --record --out build/signoff_top``, about 30 minutes), ended:

::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's ``record`` check compared its figures with those of tile-7 and passed. The top's figures moved with the new RTL and the ECO, so the run wrote them to ``runs/signoff.csv``, as run top-16 had before it.

=====================  ================================  ==================================================
Figure                 mlse_tile (tile-9)                mlse_top (top-17)
=====================  ================================  ==================================================
setup, SS              +43.2 ps                          +95.6 ps (tail estimator adders)
hold, SS               +11.9 ps                          +24.2 ps
hold, FF               +0.6 ps                           +7.5 ps, in both modes
port registers         11.7 ps off the mean clock        23.3 ps off the mean clock (at most 58.8)
clock slew, TT         42.2 ps                           51.2 ps (at most 60)
power, workload        17.66 mW                          158.08 mW, of which 141.27 in the tiles
static drop            0.42% VDD, 0.39% VSS (0.6%)       0.79% VDD, 0.97% VSS (1.8%)
DRC, LVS               0 markers beyond stock, clean     0 markers beyond stock, no open or short
cells, placed          35,534                            23,147, with 3,410.5 um2 of cells
mutants                28 of 30, 18 of 20                29 of 30, 17 of 20
coverage               100% lines, 100% branches         100% lines, 98.7% branches
gate-level runs        24 of 24                          24 of 24
=====================  ================================  ==================================================

The two levels' drops add up to 1.36% on VSS at the workload's power, about 1.7% at 1.25 times that power against 3%. The tile's bench of its own ports lifts its control draw from 16 to 18 of 20, and the APB run lifts the top's from 16 to 17. The survivors left are the tile's four clock-gate enables of power only, the top's two of the same kind, the top's ``dsp_other`` term of tile 4, to which the dispatch order never sends another block, and the top's ``spine_col23_dsp_valid`` stuck high out of reset, which a tile reads only with an engine select.

The project's checks on the same clone, after sign-off:

::

    XCHECK PASS: 240 decision beats, control outputs known after reset
    FLOORPLAN PASS tile: 0 faults
    SLVT PASS build/mlse_tile/12_final.v: 3235 of 35534 cells, 9.1% (limit 28%)
    FLOORPLAN PASS top: 0 faults
    SLVT PASS build/mlse_top/12_final.v: 1058 of 23147 cells, 4.6% (limit 28%)
    SCAN SHIFT PASS: 40 chains of 165 to 166 flip-flops
    SCAN SHIFT PASS: 340 chains of 165 to 275 flip-flops
    flat timing: setup worst slack     31.1 ps, tns        0.0 ps    (SS)
    flat timing: hold  worst slack      6.7 ps, tns        0.0 ps    (SS)
    flat timing: hold  worst slack      1.1 ps, tns        0.0 ps    (FF)

``make handoff`` then wrote both levels' views and the drop maps (the maps in this folder have since been replaced by those of runs tile-10 and top-19). Sign-off's DRC deck was also run with ``--seed 2`` on the routed top of top-16 and with seeds 2 and 3 on the tile, on other windows, and passed each time.

Not run
-------

``make signoff`` was not run in one piece on the last commit: the tile's part ran on commit a3945e6, and the top's, the project's checks and the hand-off on commit bb9f213, whose changes since a3945e6 touch only the top's ECO stage and its settings. The DRC deck looked at 220 of the top's 1,100 windows in the sign-off run. The FF hold of flat timing at the sample inputs (+1.1 ps) and of the tile alone (+0.6 ps) are thin. The top's LEF and Liberty views were read back by the timer in the earlier run top-15 only.
