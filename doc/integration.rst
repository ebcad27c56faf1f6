Chip integration
================

``mlse_top`` is placed on the chip as a hard block, 24 times, three copies to each 106.25 Gb/s lane. Each copy decides every third 64-symbol block of its lane on 32 sequence engines in eight hardened tiles, at 850 MHz on ``clk``, and passes a 512-bit transmit bus of another block through with a fixed latency of six cycles. Its registers are reached over APB on ``pclk``. The block is one rectangle of 541.384 x 193.590 um with its signal pins on the four edges and its supply on M9 straps under a bump array of its own. The ports and registers are defined in the interface specification, and the layout in the floorplan chapter.

Release 1.1 hands off the top of run top-20, which is the routed top of release 1.0 (run top-19) with CTRL.FREEZE added by an ECO, and the tile of release 1.0 (run tile-10). The top's abstract is that of release 1.0, byte for byte, and its timing views agree with those of release 1.0 within 4 ps for the worst arc of every port group. The figures of this chapter are those of top-19 and tile-10 where they are not given for top-20, and the ECO moved none of them by more than that. Both levels and the ECO'd top are signed off by one ``make signoff`` (the run record Release 1.1). The slacks below are those of setup at the slow corner and hold at the slow and fast corners, with 5% derates on cells and nets, 28 ps of setup uncertainty and 8 ps of hold uncertainty.

==============================================  ==================================================  =================
Timing at sign-off                              Slack                                               Run
==============================================  ==================================================  =================
setup, SS                                       +113.9 ps                                           top-20
hold, SS and FF                                 +4.9 ps at SS (shift), +5.9 ps at FF                top-20
tile alone, setup at SS, hold at SS and FF      +43.2 ps, +11.9 ps and +0.6 ps                      tile-10
both levels flat, setup at SS                   +31.1 ps                                            top-20
both levels flat, hold at SS and FF             +14.5 ps and +2.3 ps                                top-20
==============================================  ==================================================  =================

Hand-off views
--------------

``make handoff`` collects the views of both levels of release 1.0 under ``build/handoff``, one folder a level, and ``make freeze-handoff`` those of release 1.1 under ``build/handoff_1.1``, with the ECO'd top in ``mlse_top`` and the tile of release 1.0 beside it. The chip takes ``build/handoff_1.4/mlse_top`` (``make fix-handoff``), the top of release 1.4, which carries the fixes of that release. The tile's folder beside it serves only a look inside the block, since the top's GDS and timing views already hold the tiles. ``make handoff`` draws the drop maps from the sign-off folders of both levels, so it runs after sign-off, and ``make signoff`` ends with it.

=================  =====================================  ===========================================================  ==================
View               File                                   Content                                                      Built by
=================  =====================================  ===========================================================  ==================
layout             ``mlse_top.gds``                       routed top with the eight tiles' GDS and the kit's LVT and   ``make top-gds``
                                                          SLVT cell layouts merged in
abstract           ``mlse_top.lef``                       outline, signal pins on M4 and M7, supply pins on M9, M1 to  ``make top-views``
                                                          M9 blocked over the whole outline
timing             ``mlse_top_slow.lib``,                 one Liberty view a corner, with the tiles through their      ``make top-views``
                   ``mlse_top_typical.lib``,              own views of that corner
                   ``mlse_top_fast.lib``
netlist            ``mlse_top.v``                         routed netlist, the tiles as ``mlse_tile`` instances         ``make top-final``
parasitics         ``mlse_top.spef``                      wires of the routed top, extracted by the flow               ``make top-final``
constraints        ``mlse_top.func.sdc``,                 functional and scan-shift mode as the routed layout reads    ``make handoff``
                   ``mlse_top.shift.sdc``                 them, with every reference resolved
drop maps          ``VDD_drop.png``, ``VSS_drop.png``     static drop of each net from sign-off's voltage files, with  ``make handoff``
                   and their ``.txt`` summaries           the worst and the mean drop in the summary
=================  =====================================  ===========================================================  ==================

The tile's folder holds the same set for ``mlse_tile``. The netlist of the tiles is in that folder, not in the top's.

``build/handoff/MANIFEST.txt`` gives the size and SHA-256 of every file, the commit, the sign-off verdicts and the SHA-256 of the routed DEF that each level's GDS was streamed from. The hand-off's GDS carry the commit time as the date of the library and of every structure, and the drop maps carry no time, so a rebuild of the same commit hands off the same bytes. The GDS in the results folders keep the dates at which they were streamed.

=============  ==========  ========  ===========
Liberty view   Kit corner  Supply    Temperature
=============  ==========  ========  ===========
slow           SS          0.63 V    100 C
typical        TT          0.70 V    25 C
fast           FF          0.77 V    0 C
=============  ==========  ========  ===========

Each Liberty view is written in a session of its own corner from the functional constraints, without the drivers that the block's own constraints put on its ports. Its arcs are therefore tables of the transition and the load that the chip gives each port. The SDC files name the register whose clock the port delays are counted from, so they serve to time the block's own netlist and SPEF. The chip times the block through the Liberty views.

Pins
----

The block has 2,049 signal pins. They stand on the die edge on every fourth routing track, which is 0.256 um on M7 and 0.192 um on M4. On the north and south edges the pins keep clear of the M7 supply straps, so their row opens where a strap passes. After the first detailed route, a pin that the router reaches from the next M7 track is moved onto that track, so a few pins stand one track off that grid (26 in run top-19). Each pin is one wire wide and reaches 70 nm (M7) or 84 nm (M4) into the outline. The abstract blocks every layer from M1 to M9 over the whole block, so the chip's wires end at the pins and never cross the block.

=======  =====  ================================================================  =====  ===================================================
Edge     Layer  Ports                                                             Pins   Place (um, from the block's south-west corner)
=======  =====  ================================================================  =====  ===================================================
north    M7     ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,             127    x = 240.912 to 300.816, centred on the die
                ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` 320 to
                339
north    M7     ``scan_in`` and ``scan_out`` 0 to 319, the 40 chains of each      640    over each column of tiles: 160 pins over x = 14.352
                tile over its own column                                                 to 137.232, 144.144 to 267.024, 273.936 to 396.816
                                                                                         and 403.728 to 526.608
south    M7     ``smp_data``, ``smp_valid``, ``dec_data``, ``dec_valid``          258    x = 231.696 to 309.008, centred on the die
west     M4     ``txb_in[255:0]``                                                 256    y = 1.548 to 85.452, beside ``u_tile0``
west     M4     ``txb_in[511:256]``                                               256    y = 108.108 to 192.012, beside ``u_tile4``
east     M4     ``txb_out[255:0]``                                                256    y = 1.548 to 85.452, beside ``u_tile3``
east     M4     ``txb_out[511:256]``                                              256    y = 108.108 to 192.012, beside ``u_tile7``
=======  =====  ================================================================  =====  ===================================================

The places are those of the abstract of run top-19. The pin stage places every pin before routing, from the floorplan and the tile's abstract alone, so only the one-track moves after routing differ from run to run. The centred groups are in name order from west to east, with ``apb_addr[0]`` first on the north edge and ``dec_data[0]`` first on the south edge. ``clk`` is at x = 277.264 um on the north edge. A tile's scan ports lie at the x of the tile pin that they join, so the ports of the south and the north tile of a column are interleaved. The transmit-bus ports of each half lie at the height of the tile pin they feed or are fed by.

Power
-----

The supply enters only from bumps directly over the block, and the block's supply pins are its M9 straps. The bump array has 11 columns and 4 rows at a pitch of 50 um in both directions, centred on the die at x = 270.692 um, y = 96.795 um. VDD and VSS alternate in both directions, with VDD at the south-west bump (x = 20.692 um, y = 21.795 um), which gives 22 bumps of each net. Each bump pad (20 um across in the drop analysis) lands on four M9 straps of its own net. The chip's bump map must put a bump of the right net at each of these places.

The M9 straps run north to south over the whole height of the block, 1.5 um wide at a pitch of 5 um for each net, VDD a quarter pitch west of each bump column and VSS a quarter pitch east. The abstract lists 108 VDD and 107 VSS straps. M8 runs east to west below them in the same way, and the rest of the grid is given in the floorplan chapter, section Power grid. No signal is routed on M8 or M9.

The peak workload is full mode in every engine on random samples at the full input rate, with every transmit-bus bit toggling each cycle (the specification, section Power). Sign-off takes its power at the typical corner.

=================================================  ===========  ==================================
Supply figure at the peak workload                 Value        Run
=================================================  ===========  ==================================
power of the block, TT, 0.7 V                      157.99 mW    top-19
power of the eight tiles                           141.27 mW    top-19, 17.66 mW a tile (tile-10)
current in each rail, VDD in and VSS out           225.7 mA     top-19, 157.99 mW at 0.7 V
current a bump, mean over the 22 of each net       10.3 mA      top-19
=================================================  ===========  ==================================

The drop limit is 3% of the supply at 1.25 times the peak workload's power. Static drop is linear in current, so at the workload's own power the two levels share 2.4%, of which the tile is given 0.6% (4.2 mV) and the top 1.8% (12.6 mV). The top's share runs from the bumps through M9, M8 and M7 down to the vias on the tiles' M6 supply pins, and the tile's share lies below those vias.

=====================================================  =======  ========  ========  ==============
Static drop at the peak workload, share of 0.7 V       Budget   VDD       VSS       Run
=====================================================  =======  ========  ========  ==============
tile, below the vias on its M6 supply pins             0.6%     0.42%     0.39%     tile-10
top, from the bumps to the tiles' pins and its cells   1.8%     0.81%     0.88%     top-19
worst tile, both levels at 1.25 times the power        3%       1.38%     1.55%     tile-10, top-19
=====================================================  =======  ========  ========  ==============

The last row adds, for each of the eight copies, the top's drop at the copy's supply terminal to the tile's own worst drop scaled to the copy's current, and multiplies by 1.25 (``scripts/ir_tiles.py``, ``build/handoff/ir_tiles.csv``). Both parts err high, since the top's analysis draws a copy's whole current at one node and a copy's current is taken from its feed vias. The worst copy is ``u_tile2`` on VSS.

The two budgets take the whole 3%, counted from the bumps. The top's analysis is fed at 16 points on the M9 straps under each pad, so the drop of the package, the bumps themselves and the chip's supply network ahead of them is not in these figures and is left to the chip. Measured, the worst tile uses 1.55% of the 3% at 1.25 times the workload's power, so 1.45% is not used by either level. The hand-off's drop maps of the top show the top's grid with each tile seen through its supply pins, and the tile's maps show the inside of one tile.

Clocks
------

``clk`` is the core clock at 1.176 ns (850 MHz) and the only clock of the tiles. ``pclk`` is the APB clock at 10 ns and is asynchronous to ``clk``. In scan shift ``clk`` runs at 10 ns and is the only clock, and ``pclk`` is held low. The clock enters at the north edge and its tree runs along the spine between the tile rows to the tiles' ``clk`` pins and the top's own registers (the floorplan chapter, section Clock tree).

The Liberty views give the insertion delay as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin, tables of the transition at the pin. The first table gives them for a rising edge at a transition of 0 ps. The views stage also measures the mean latency of the top's own registers from an ideal edge at ``clk``, which is the reference of every port budget, and the rise and fall mean of the max arc, which is what a clock tree builder takes as the block's latency.

=======  ==========  ==========  ===========  ===========  ==============  ==============  ========
View     ``clk``     ``clk``     ``pclk``     ``pclk``     ``clk`` mean    ``clk`` max     Run
         min (ps)    max (ps)    min (ps)     max (ps)     of registers    arc, rise and
                                                           (ps)            fall (ps)
=======  ==========  ==========  ===========  ===========  ==============  ==============  ========
slow     295.2       347.3       165.1        177.7        325.4           354.2           top-19
typical  231.9       269.6       127.2        137.0        251.7           276.9           top-19
fast     190.9       226.0       105.4        113.7        209.5           233.4           top-19
=======  ==========  ==========  ===========  ===========  ==============  ==============  ========

The max arc belongs to the latest register with its late derate, so it lies 28.8 ps (SS) above the mean from which the budgets count. A chip tree balanced on the arc alone clocks the block's registers that much before its own. The top balances its tiles in the same way. Its tree stage gives each tile's ``clk`` pin the difference between the two figures as a latency of that pin, which the tree builder builds as skew (the floorplan chapter, section Clock tree). Sign-off's mean arrival at the top's registers (397.7 ps at SS in run top-19, in the table below) is 72 ps above the views' mean, because the constraints put a driving cell on ``clk`` and its slow edge reaches the root buffer. The views count from an ideal edge at the pin and leave that delay to the chip. The chip's tree should do the same for each copy, with 28.8 ps at SS.

Every port budget counts from the mean arrival of the clock at the block's own registers, not from the clock pin. Sign-off times the top with the tiles as macros, so that mean is taken over the top's registers alone. The SDC of each mode names the register whose clock arrives nearest that mean as the reference of every port delay. The setup uncertainty and the derates come on top of each budget.

=====================================  =============  =============  =========================================
Ports, functional mode                 Input (ps)     Output (ps)    Reference
=====================================  =============  =============  =========================================
``smp_*``                              0 to 470                      ``clk``
``dec_*``                                             0 to 530       ``clk``
``scan_en``, ``scan_in``               0 to 235                      ``clk``
``scan_out``                                          0 to 235       ``clk``
``apb_*``                              0 to 4,000     0 to 4,000     ``pclk``
``rst_n``, ``presetn``                 at most 1,176                 none, a maximum delay to the first stage
                                                                     of their synchronisers
=====================================  =============  =============  =========================================

Each figure is the external delay that the chip may take, from the clock at the block's mean register arrival to the pin for an input, and from the pin to the capturing edge for an output. The block uses the rest of the period. The minimum of 0 assumes that the chip's registers which drive the block's inputs are clocked no earlier, and those which capture its outputs no later, than the block's mean register arrival. The budgets of the transmit bus are given under Transmit bus. In scan shift every port has 4,000 ps of the 10 ns period on each side.

=====================================================  ==================  ========  ========
Clock figure                                           Value               Limit     Run
=====================================================  ==================  ========  ========
mean arrival of ``clk`` at the top's registers, SS     397.7 ps                      top-19
registers at the ports, farthest from that mean        17.5 ps             58.8 ps   top-19
largest clock slew at a register, TT                   50.6 ps             60 ps     top-19
tiles' registers against the top's own, SS             -8.5 to -2.5 ps               top-19, flat
tiles' registers against the top's own, FF             -1.7 to +4.6 ps               top-19, flat
=====================================================  ==================  ========  ========

The input hold of ``smp_*`` relies on the driving cell that the constraints give every port (``BUFx2_ASAP7_75t_R``). Without any driver, flat timing reads it 9.5 ps short at SS (run top-18), so the chip's drivers of these ports must be no faster than that cell into the block's pin.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active low and asserted asynchronously. Each passes through a synchroniser with asynchronous assertion and synchronous release and then through two more flip-flops of its clock, so both edges of every internal reset are synchronous, and the clock must run while a reset is asserted for it to take effect. The datapath registers (block buffers, survivors, delay lines and the transmit bus) have no reset. The interface specification, section Resets, gives the full rules.

=======================  ==============================================================================================
Reset alone              Effect
=======================  ==============================================================================================
``rst_n``                Framer, dispatcher, engines, reassembly and tail estimator are cleared, and blocks in flight
                         are lost with their decisions. Beat numbering restarts at 0, and ``smp_valid`` is ignored at
                         the first 4 rising edges of ``clk`` after ``rst_n`` rises (``R_CORE``). STATUS.FALLBACK,
                         TAPS, TAIL_ENERGY and WINDOWS return to 0, and both table banks to the slicer table of
                         SLICER.H0. The configuration registers keep their values, and APB accesses complete
                         normally during and after the reset. The transmit bus is not affected.
``presetn``              Every configuration register returns to its reset value on both sides together, and a
                         transfer in flight is cancelled. The core keeps running, no block is lost, and the next window
                         end uses the reset values. ``apb_ready`` stays low until the ``clk`` half of the register
                         crossing is out of reset too. That half takes the reset only while ``clk`` runs, so with
                         ``clk`` stopped every access after an APB reset waits until ``clk`` runs again.
=======================  ==============================================================================================

The two resets are independent, and either may be asserted or released at any time. At power-up both are held asserted while both clocks run, since the internal resets act only at clock edges. A core reset takes the bank, the tables and the mode from the ``clk``-side configuration as it stands when the reset ends. A configuration other than the reset values therefore applies from the first block when ``presetn`` is released first, the registers are written, and ``rst_n`` is released after the last write has completed. Otherwise a write takes effect at the first window end after the ``clk`` side holds it. The benches exercise a core reset as short as two ``clk`` cycles and APB resets of six ``pclk`` cycles (bench runs core_reset and apb_reset, sign-off of run top-19).

``test_mode`` holds both reset synchronisers released, so neither reset acts in test mode.

Lanes and framing
-----------------

A lane carries 53.125 GBd, and each of its three copies decides 17.71 GBd of it, which is 20.83 symbols a cycle of ``clk``. Copy ``c`` (0 to 2) decides lane blocks ``c``, ``c + 3``, ``c + 6`` and so on, each of 64 symbols. The lane distributor ahead of the copies sends each of a copy's blocks as 80 consecutive lane samples, the 64 that the block decides with the eight true lane samples before and after them, and the copy's stream carries these 80-sample blocks one after the other. A copy therefore needs 26.04 samples a cycle on average, within the 32 of its sample port. ``smp_valid`` marks the beats taken, and gaps between beats are allowed anywhere.

Inside a copy, the valid beats after a core reset are numbered from 0. Lane ``l`` of beat ``j`` is stream sample ``32j + l``, and block ``k`` of the copy is stream samples ``80k`` to ``80k + 79``. Two blocks take exactly five beats, so a block may start in the middle of a beat (the interface specification, section Samples and framing). The first beat after every core reset must be the first beat of a block.

Each block leaves the copy as two decision beats on consecutive cycles, positions 8 to 39 first and 40 to 71 next, in block order. The first decision beat of a block appears exactly 95 cycles (``L_DEC``) after the cycle in which its last beat was taken on ``smp_data`` (the interface specification, sections Decisions and Fixed latencies). The chip restores the lane by taking the blocks of the three copies in turn, block ``k`` of copy ``c`` being lane block ``3k + c``. The bench run ``lane_split`` splits one lane over three copies in this way and checks the decisions of the blocks that run on adapted tables against the lane's symbols.

Transmit bus
------------

``txb_out`` equals ``txb_in`` of exactly six ``clk`` cycles before. The bus enters on the west edge and leaves on the east edge, bits 255 to 0 across the south row of tiles (pins beside ``u_tile0`` and ``u_tile3``) and bits 511 to 256 across the north row (beside ``u_tile4`` and ``u_tile7``). Each half passes an entry register in the west edge column, one register in each of the four tiles of its row and an exit register in the east edge column. Its registers have no reset, so neither reset disturbs the bus. Scan is full, so in scan shift ``txb_out`` follows the shift data of the chains that run through those registers.

==================================  ===========================  =======================================================
Budget at the block's ports         External delay               Left inside the block
==================================  ===========================  =======================================================
``txb_in``                          at most 650 ps               526 ps, from the pin to the entry register
``txb_out``                         at most 590 ps               586 ps, from the exit register to the pin
==================================  ===========================  =======================================================

The stages between the entry and the exit register are closed inside the block (the specification, section Port budgets of the tile).

Scan
----

Scan is full and mux-based, and the chains exist only in the layout. ``test_mode`` high switches the APB logic onto ``clk`` through a clock multiplexer and holds the reset synchronisers released. ``scan_en`` high shifts every chain. Shift runs at 100 MHz on ``clk``, with ``pclk`` held low. In releases 1.4 and 1.5 the first stages of the synchronisers are plain flip-flops on no chain. Every chain ends on a register of ``clk``. In functional mode ``test_mode`` and ``scan_en`` must be held low. ``scan_en`` is still timed there, with the budget given under Clocks.

===========================  ==============  ==============================  ========
Chains                       Numbers         Flip-flops a chain              Run
===========================  ==============  ==============================  ========
40 in each tile              ``40t + i``     165 to 166                      tile-10
20 of the top                320 to 339      274 to 276                      top-20
20 of the top, release 1.4   320 to 339      272 to 278                      top-30
20 of the top, release 1.5   320 to 339      272 to 278                      top-32
===========================  ==============  ==============================  ========

Chain ``40t + i`` is chain ``i`` of tile ``t``. The longest chains hold 276 flip-flops (278 in releases 1.4 and 1.5), so a full load takes as many shift cycles. Releases 1.4 and 1.5 take the six first stages of the synchronisers out of two chains and put the four flip-flops of the window length into a third, so the tester's chain description of the top must follow them. The scan shift simulation of the routed top with the routed tile in each of its eight places passed through all 340 chains (runs top-19, top-20, top-30 and top-32). The hand-off holds the constraints of functional mode and scan shift, and capture has no mode of its own in them.

APB
---

The APB port follows AMBA APB with ``apb_ready`` and ``apb_slverr``, on ``pclk`` at 10 ns. The address is a 12-bit byte address whose bits 1 and 0 are ignored. The register map holds nine registers from 0x000 (ID) to 0x030 (WINDOWS), and an access outside it has no effect and reads 0 (the interface specification, section APB registers).

================================================  ======================================================
Transfer                                          Latency
================================================  ======================================================
read of any register                              completes in the first cycle of the access phase
write of a configuration register or of STATUS    completes once the ``clk`` side has taken it, in the
                                                  fourth cycle of the access phase while ``clk`` runs,
                                                  within 12 for the first write after an APB reset
write of a read-only register                     completes in the first cycle of the access phase,
                                                  with no effect
status read                                       returns a copy at most 14 ``pclk`` cycles old
access outside the map                            completes at once with ``apb_slverr``
================================================  ======================================================

Configuration and status cross between ``pclk`` and ``clk`` through request and acknowledge handshakes with two-stage synchronisers, so no path between the clocks is timed as synchronous. Each crossing is bounded by a maximum delay of one ``clk`` period. A write of a configuration register or of STATUS never completes while ``clk`` is stopped, and ``apb_ready`` stays low until it can.

From release 1.1 on, CTRL bit 3 (FREEZE) holds the tables and the mode while TAPS, TAIL_ENERGY and WINDOWS keep updating, for link bring-up and tests of the optical path. Firmware sets it like any CTRL field, and it takes effect at the next window end. It survives a core reset, so a copy brought out of core reset with FREEZE set runs on the slicer table in the reset mode until FREEZE is cleared, and an APB reset clears it. The interface specification, section Frozen tables, gives the outcome where a FREEZE write meets a window end, a fallback, a forced mode or a table write in progress.

Speed grade of 950 MHz
----------------------

Release 1.2 hands off a second grade of the same block, with ``clk`` at 1.052 ns (950 MHz) at SS, under ``build/handoff_1.2`` (``make grade-handoff``), with the same files as the other hand-offs. Release 1.5 is that grade with the two fixes of release 1.4, under ``build/handoff_1.5`` (``make grade-fix-handoff``), and a chip at 950 MHz takes ``build/handoff_1.5/mlse_top``. It takes the place of a copy at 850 MHz without a change to the chip's floorplan: both abstracts equal those of release 1.0 byte for byte, so the outline, every pin and the supply straps are as above, and the bump map, the clock entry and the APB side are unchanged. The grade's functional SDC gives ``clk`` its period of 1,052 ps and keeps every port budget of the block as at 850 MHz, since the neighbours' delays to the pins do not change with the grade. The crossings between ``pclk`` and ``clk`` are bounded by one period of ``clk``, 1,052 ps. The grade decides the same number of symbols a cycle, so it carries 950/850 times the symbol rate of a copy at 850 MHz.

==============================================  ===============================  ===============================
Timing of the grade at sign-off, 1.052 ns       Release 1.2 (top-23, tile-19)    Release 1.5 (top-32, tile-19)
==============================================  ===============================  ===============================
setup, SS                                       +21.8 ps                         +21.8 ps
hold, SS and FF                                 +4.9 ps (shift) and +5.9 ps      +5.1 ps (shift) and +5.9 ps
tile alone, setup at SS, hold at SS and FF      +11.8, +10.4 and +1.5 ps         the same tile
both levels flat, setup at SS                   +4.2 ps                          +4.2 ps
both levels flat, hold at SS and FF             +11.4 and +2.1 ps                +11.4 and +2.1 ps
==============================================  ===============================  ===============================

The grade's clock tree is that of release 1.1, so its views give the same latencies as the table in Clocks within 1.1 ps (``clk`` mean of registers 325.5, 251.8 and 209.5 ps, max arc 354.3, 277.0 and 234.5 ps at SS, TT and FF). The power at the peak workload is 179.85 mW at TT, of which 161.20 mW is in the eight tiles (run top-23), so each rail carries 256.9 mA at 0.7 V. The worst tile drops 1.75% (``u_tile2``, VSS) at 1.25 times that power, and each level at the workload's power stays in its share (tile 0.46%, top 0.98%). The grade's views agree with flat timing within 3.3 ps for every port group at SS, TT and FF, and input hold of ``smp_*`` within 5.7 ps (``make top-950-checks``). Release 1.5 has the same power within 0.01 mW and the same worst tile drop, and its views agree with those of release 1.2 within 3.04 ps for every port group, while its ``clk`` asks for a high pulse of 75.5 ps at TT instead of 69.6 ps (the run record The fixes in the 950 MHz grade).

Spare cells and metal-only changes
----------------------------------

Release 1.3 hands off the 850 MHz block with spare cells at both levels under ``build/handoff_1.3`` (``make spare-handoff``), with the same files as the other hand-offs and a list of the spares of each level (``spares.tsv``: instance, kind, place in um from the level's south-west corner, orientation and tie net). It takes the place of release 1.1 without a change to the chip's floorplan: both abstracts equal release 1.0's byte for byte, and the function, constraints and port budgets are those of release 1.1. The floorplan chapter, section Spare cells, gives the kinds and the spread of the groups.

A fix in the metal layers alone reconnects spares of the group nearest to the logic that it changes. ``flow/common/metal_eco.tcl`` holds the steps that such a fix takes on the routed database of a spare level: a spare's input leaves its tie net for a net of the design (``take_from_tie``), an inverter pair goes into a net (``insert_inverter_pair``), and a spare flip-flop goes into the nearest scan chain on its neighbour's clock leaf and scan enable (``stitch_spare_flop``). A spare that a fix uses is no longer kept from sizing. The nets that the fix touches are then routed with every other clock net and input port's net held as fixed wiring and no cell moved, and the nets that only gain a pin keep their wires (``route_beside_held`` in ``flow/common/spare.tcl``). The rehearsal stage of each level (``flow/common/rehearsal.tcl``, ``make tile-rehearsal`` and ``top-rehearsal``) is such a fix, function-preserving, and its sign-off configuration holds the result to the spare level's base layers in a ``[frozen]`` table. A later fix is written the same way, and its sign-off uses the same table.

A fix that stitches a spare flip-flop into a chain lengthens that chain by one (at most 166 in the tile and 276 in the top, against 300) and inverts its output once more, since the scan flip-flop has only QN. The chain description that the tester uses must follow.

Known limitations
-----------------

* The tile's fast-corner hold is met by 0.6 ps on its own (``dsp_data[141]`` into its input register, run tile-10), and by 35.1 ps across both levels. A larger hold margin in the tile would cost area, since its utilisation is already 52.0%.
* The chip's clock tree must balance each copy on the mean register latency (table above), not on the Liberty's max arc.
* The top's Liberty views agree with flat timing of the routed block within 3.3 ps for every port group at SS, TT and FF, except input hold of ``smp_*``, which reads 5.1 to 5.6 ps better in the view (``make view-check``, run top-19). They have not served a level above.
* The DRC deck looks at a sample of windows, 220 of the top's 1,100 and 36 of the tile's 117 in a run.
* The kit has no LVS deck, so LVS traces the metal and vias of the GDS to the cells' pins and extracts no device. The antenna check of sign-off did not apply at either level.
* The block is about 32% over the 200,000 cells first planned, with 264,646 cells at synthesis at four engines a tile.
* Six mutant survivors are clock-gate enables that affect power only (four in the tile's draw, two in the top's), and two of the top's cannot be reached from its ports (run top-19).
* The grade's tile meets hold at FF by 1.5 ps on its own (a scan link between engines, run tile-19) and by 2.1 ps across both levels, and its worst setup path, the path-metric recursion, is met by 11.8 ps with every cell on it slvt.
