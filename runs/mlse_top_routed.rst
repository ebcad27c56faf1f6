Top clock tree and first routing pass
====================================

The top was taken from placement through clock tree synthesis, global routing and a first detailed routing pass on the routed tile's views (run tile-7), on the RTL of commit de9eaa4, by the stages ``top-cts``, ``top-groute`` and ``top-route`` of ``flow/mlse_top/rules.mk``. This is run top-11 of the run table. It did not close: global routing ended with overflow and detailed routing left violations, so no GDS was streamed and no sign-off run was made on the top. The figures below are read from the flow's reports in ``build/mlse_top/reports``.

Clock tree
----------

The tree has two roots (``clk`` and the APB clock) and 145 LVT buffers (7 BUFx16f, 11 BUFx12f, 127 BUFx8) over 5,507 sinks, the eight tile ``clk`` pins among them. At the slow corner the tiles' ``clk`` pins are reached at 201 to 221 ps, and the tiles' own trees add about 172 ps (their timing views), so their registers see the clock at about 375 to 395 ps. The top's own registers see it at a mean of 369 ps after the tree and 408 ps after global routing, so the two levels are balanced within about 30 ps. The flow's setup skew report is larger (270 ps from ``spine_col2_dsp[8]`` to ``u_tile2/clk``) because it compares a top register with the tile's pin, not with the tile's registers.

Timing
------

==============================  =========  =========  =========  =========
Stage                           SS setup   SS hold    FF setup   FF hold
==============================  =========  =========  =========  =========
tree, after repair              +53.0      +13.7      +379.3     +5.5
global route, after repair      +64.0      +13.3      +364.8     +5.3
==============================  =========  =========  =========  =========

Slack is in ps, with 5% derates and 28 ps (setup) and 8 ps (hold) of uncertainty, and TNS is 0 at both stages. The utilisation that the flow reports (88%) counts the tiles as placed area.

Routing
-------

Global routing overflowed. Its first routes were 55,918 tracks over capacity, and the repair passes left 232 tracks on 232 gcell edges at the end, concentrated at the centre of the spine (around x = 199 to 205 um, y = 86 to 93 um), where the central units' wiring meets the spine buses and the clock trunk. The placed top of run top-9 had routed globally without overflow on the placed tile's views. What added the overflow (the clock tree, the repair buffers or the routed tile's pins) has not been traced yet. Detailed routing was run on those guides. Its first attempt stopped with 8 violations (two shorts and six opens on ``scan_out`` pins of the north edge). The latest attempt stopped after four rounds with 4:

::

    [WARNING DRT-9910] 4 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: pins are walled in (DRT-9911). Cure: move these cells, or free what walls them in.

=====================  ======  ===============================================================
Violation              Layer   Where
=====================  ======  ===============================================================
cut spacing            V6      ``scan_out[10]`` and ``scan_out[11]`` pins on the north edge
short                  M2      (184.4, 94.6) um, at the centre of the spine
short                  M4      (269.9, 88.0) um, at the centre of the spine
=====================  ======  ===============================================================

Not run
-------

GDS, the top's whole sign-off run (and with it its drop analysis fed at the bumps, its crossing check and the ``levels`` check), flat timing on the routed top and the top's hand-off views were not run. The next run must first remove the overflow at the centre of the spine, for example by widening the spine at its centre or by spreading the central units along it, and space the north-edge scan pins so that their vias to M7 keep the cut spacing.
