Ophiolite-MLSE specification
============================

Ophiolite-MLSE is a PAM4 maximum-likelihood sequence detector with dynamic state reduction for an 800G optical DSP, in ASAP7 at 850 MHz. The chip carries 24 copies, three for each 106.25 Gb/s lane, and each copy decides every third 64-symbol block of its lane. One copy is the block ``mlse_top``: eight hardened tiles (``mlse_tile``) of four sequence engines each, and the top's own dispatch, reassembly, tail estimator and registers. All storage is flip-flops. The ports, registers and timing rules are given in the interface specification, and the arithmetic in the chapter on the detection algorithm.

Rates and sizes
---------------

A lane carries 53.125 GBd, so one copy decides 17.71 GBd, which is 20.83 symbols in each cycle of the 1.176 ns core clock. Each block of 64 decided symbols arrives with its eight warm-up and eight tail samples, so the copy needs 26.04 input samples a cycle, within the 32 of the sample port.

An engine decides 64 symbols in 80 cycles, 0.8 a cycle. ``8 * ENGINES`` engines decide ``6.4 * ENGINES`` symbols a cycle, and at least 4 engines are needed for 20.83. ``ENGINES`` may be 4 to 6, and the first synthesis set it to 4 (the run record Engines per tile). The block was planned at about 200,000 cells. At four engines a tile it is about 265,000 at synthesis (about 31,400 a tile and 13,400 of the top's own), the sizing record's figures, which replace the planned size. At the full input rate of 32 samples a cycle a block arrives every 2.5 cycles, so the copy decides at most 25.6 symbols a cycle, and at 4 engines every engine is busy in every cycle.

========================================  ============  ============================================
Quantity                                  Value         Reason
========================================  ============  ============================================
samples and decisions a beat              32            port width
block                                     80 symbols    8 warm-up, 64 decided, 8 tail
engines                                   32            8 tiles of ``ENGINES`` = 4
decided symbols a cycle, full input rate  25.6          64 every 2.5 cycles, input-limited
decided symbols a cycle needed            20.83         17.71 GBd at 850 MHz
path metric                               8 bits        spread at most 126, compared modulo 256
branch metric                             6 bits        ``min(|d|, 63)``
survivor                                  72 x 2 bits   positions 8 to 79
transmit-bus latency                      6 cycles      entry, four tiles, exit
========================================  ============  ============================================

Data flow
---------

The framer registers the sample port, numbers the valid beats from 0 after every core reset and derives the beat phase (beat number modulo 5). The dispatcher assigns block ``k`` to engine ``k mod 32`` in an order that places consecutive blocks in consecutive tiles, and sends every beat down the spine with its phase, the one-hot engine selects of each tile, and the table bank and mode of a block that starts in that beat. Every tile registers the stream and writes each beat into the block buffers of the engines that the selects name.

An engine starts in the cycle after its block's last beat has been written and runs one symbol a cycle for 80 cycles. A sample is read from the buffer in the first stage, and the 16 survivor-independent differences ``y - E[s][a]`` are formed in the second. The add-compare-select then updates path metrics, state tags and survivors, and in the same cycle picks the next step's branch metrics for each slot by its new state tag and second-previous symbol. The best survivor's decisions and the block's correlation sums leave the engine three cycles after the last step, and the tile presents them on its result port one cycle later, for one cycle. The survivors stay intact through the next block's warm-up, which does not record.

Tiles drive their result port to zero when they have no result. The spine merges the eight result ports with pipelined OR gates, and the dispatch and result paths have the same number of register stages for every tile, so results arrive at the centre in block order, one at a time. The reassembly unit sends each result out as two decision beats on consecutive cycles. Results arrive at least 2.5 cycles apart on average and at least two cycles apart in every case, because two blocks cannot complete in fewer than two beats.

The tail estimator adds up the correlation sums of a window of blocks, forms the tap estimates and the tail energy, picks the next mode with hysteresis, writes the next tables into the inactive bank of every tile over the ``cfg_`` ports, and then has the dispatcher flip bank and mode for the next block that starts. Every symbol of a block, warm-up included, uses the bank and mode that came with the block, so a switch lands on one block boundary in all tiles together.

Engine
------

The add-compare-select is a recursion and cannot be pipelined, so the add, the compare, the select and the per-survivor selection of the next branch metrics (the difference ``y - E[t][a]`` chosen by the new state tag, less ``T[c]`` chosen by the new second-previous symbol, saturated to 63) must close within one cycle. Forming the 64 branch metrics of every sample ahead of the loop would take the selection out of it, but it cost about 2,300 more cells an engine (the run record ACS unit timing). Every mode uses a single comparator level. Full mode compares the four candidates of each state in six pairs. Reduced mode forms its eight candidates and all 28 pairwise compares at once and derives the per-state winners and the best two states from the compare results by logic. Two compare levels in series would need about 300 ps more than the period at SS, so reduced mode is the first path to time.

Survivors are kept by register exchange, 72 two-bit symbols in each of four slots. Each slot's survivor registers are clock-gated: slots 2 and 3 in reduced mode, slots 1 to 3 in DFE-aided mode, all slots between blocks, and all slots during warm-up, when no symbol is recorded. The block buffer and the delay line that carries samples to the correlation sums are clock-gated with the engine. Every gate is open while the reset is asserted, so gated registers receive it.

The simulation checks this gating in every bench run, from assertions in the engine and the tile, while scan is disabled. Out of reset a survivor slot's gate is open exactly at the recording steps (8 to 79) of a block whose mode uses that slot, except slot 0 in the cycle after step 79, when it takes the copy of the best survivor. The sample register and the delay line are open while a block is read. An engine that has read nothing for five cycles (the time its last result needs to leave) and takes no beat in the cycle has every gate closed, the buffer segments' included. The five cycles after the last read are left free for the gates other than the slots.

Clocks, resets and test
-----------------------

``clk`` is the only clock of the tiles. The APB registers run on ``pclk``, which is asynchronous to ``clk``. Configuration crosses to ``clk`` through a request and acknowledge handshake with two-stage synchronisers, and status crosses back the same way. No path between the two clocks is timed as synchronous. Each crossing is bounded by a maximum delay of one ``clk`` period.

``rst_n`` and ``presetn`` are asserted asynchronously. Each passes through a synchroniser with asynchronous assertion and synchronous release, and then through two more flip-flops of the destination clock, so that both edges of every internal reset are synchronous and timed. Core flip-flops use the internal reset synchronously, since ASAP7's scan flip-flops have no asynchronous reset. Datapath registers (buffers, survivors, delay lines, the transmit bus) have no reset. The ``clk``-side configuration copy and the ``clk`` half of every handshake are reset by ``presetn`` synchronised into ``clk``, so a core reset keeps the configuration and an APB reset alone returns both copies to their defaults together.

Scan is full and mux-based. Scan shift runs at 100 MHz on ``clk``. ``test_mode`` switches the APB logic onto ``clk`` through a clock multiplexer and holds the reset synchronisers released. Chains hold at most 300 flip-flops and never cross a level: each tile has 40 chains on its own ports and the top 20 more. From release 1.4 on, the synchronisers' first stages are plain flip-flops on no chain.

Power
-----

The supply enters only from a 50 um bump array over the block, VDD and VSS alternating. The drop limit is 3% of the supply at 1.25 times the peak workload's power. Static drop is linear in current, so at the workload's own power the two levels share 3% / 1.25 = 2.4%: the tile is given 0.6% and the top 1.8%. The tile's own analysis is fed where the top's M7 straps cross its M6 supply pins, and the top's analysis at the bumps, so that every segment of the grid is counted at one level. The floorplan chapter derives the grid.

The peak workload is full mode in every engine on random samples at the full input rate, with every transmit-bus bit toggling each cycle. It is the testbench's workload run, and each tile's power comes from that run.

Port budgets of the tile
------------------------

The tile's port budgets follow from the top's. Every tile input and output is registered inside the tile, and the top registers both ends of each spine path in its own spine stages. A spine path runs from a register of the top, along the spine and up to a tile pin, and then to a register near the tile's spine edge. The longer part is the top's, so the top is given 60% of the period and the tile 40%.

=============================================  ===============  ===============  =============================================
Ports                                          Input delay      Output delay     Reason
=============================================  ===============  ===============  =============================================
``dsp_*``, ``cfg_*``, ``rst_n``, ``scan_en``,  706 ps           706 ps           60% of 1,176 ps outside the tile
``scan_in*``, ``res_*``, ``scan_out*``
``txb_in``                                     941 ps                            the crossing of the tile before and the channel
``txb_out``                                                     294 ps           the channel and the next tile's west column
=============================================  ===============  ===============  =============================================

The transmit bus crosses a row with one register stage a tile. The registers of a tile stand in a column beside its west edge, so a stage runs from that column across the whole tile (about 125 um on M4 and M6), through a channel of at most 10 um, and into the next tile's column. Inside the source tile it may take 1,176 - 294 = 882 ps, outside it 294 ps, of which the receiving tile's share from its west pins to its column is 1,176 - 941 = 235 ps. The two budgets add up to one period at every tile boundary. Every budget counts from the mean arrival of the clock at the registers, and the setup uncertainty of 28 ps and the 5% derates come on top of each.

The minimum input delay of every tile input is 0 ps. Every input comes from a register of the top or of the neighbouring tile, whose data cannot change before its own clock edge and clock-to-output time, so the top can guarantee no less once its registers and the tiles' are clocked at the same mean. Flat timing across both levels (runs top-18 and top-19) finds the earliest data at the tiles' ``dsp_`` inputs 14.1 ps after the tile's mean register arrival at FF (44.1 ps at SS), at ``scan_in`` 9.6 ps and at ``txb_in`` 13.5 ps. The tile's tightest hold, +0.6 ps at FF from ``dsp_data[141]`` into ``beat[141]`` in its own sign-off, reads +35.1 ps there, so the budget stays as it is.

Speed grade of 950 MHz
----------------------

Release 1.2 adds a second speed grade of the same block: the function of release 1.1 with ``clk`` at 1,052 ps (950 MHz) at SS, 0.63 V and 100 C, in the outline and on the pins of release 1.0, so that the chip places it without a change to its floorplan. Every other figure holds as at 850 MHz: the 5% derates, 28 ps of setup and 8 ps of hold uncertainty, hold at SS and FF, SLVT at most 28% of the cells of each level, the tile's 52% utilisation, chains of at most 300 flip-flops, 3% drop a rail in every tile at 1.25 times the grade's own workload power, the transmit bus's six cycles and at least 21 decided symbols a cycle. The detector decides the same number of symbols a cycle, so the grade carries 950/850 times the symbol rate of a copy at 850 MHz.

The top's port budgets are the absolute figures of 850 MHz (samples in 470 ps, decisions out 530 ps, transmit bus in 650 ps and out 590 ps, APB 4 ns, and the functional-mode test ports 235 ps), since the neighbours' delays to and from the pins do not change with the grade. The bounds of the reset release and of the register crossing follow the period (1,052 ps), as their reason states a core period. The tile keeps the released shares of the period at its ports:

=============================================  ===============  ===============  ==========================================
Ports                                          Input delay      Output delay     Reason
=============================================  ===============  ===============  ==========================================
``dsp_*``, ``cfg_*``, ``rst_n``, ``scan_en``,  632 ps           632 ps           60% of 1,052 ps outside the tile
``scan_in``, ``res_*``, ``scan_out``
``txb_in``                                     842 ps                            the crossing of the source tile
``txb_out``                                                     263 ps           the channel and the next tile's west column
=============================================  ===============  ===============  ==========================================

Flat timing of the released layouts of both levels at 1,052 ps (tile-10 with the ECO'd top-20) finds every spine path between a register of the top and one of a tile with over 600 ps to spare at SS, so the shares need no change there. The grade is the same RTL and synthesis as releases 1.0 and 1.1, and its layouts are speed ECOs on their routed databases (the run record The 950 MHz speed grade).

Spare cells of release 1.3
--------------------------

Release 1.3 is the block of release 1.1 (FREEZE included) at 850 MHz with spare cells at both levels, so that a later fix can be made in the metal layers alone. The function, the clock of 1,176 ps and every figure of the requirements are those of release 1.1, and the 950 MHz grade stays as released in 1.2. The spares are cells of the layout and not of the RTL: their inputs are tied low, their outputs are open, they are on no scan chain, and equivalence and the benches do not see them. Both spare levels are ECOs on the released routed databases (the tile of release 1.0 and the ECO'd top of release 1.1), in the released outline and on the released pins, so both abstracts equal release 1.0's, and the spare top places the spare tile. Every spare and tie instance is named with the prefix ``spare_``.

The floorplan chapter gives the kinds, counts and spread of the spares (section Spare cells), and the integration notes the way a metal-only change uses them. The tile keeps its 52% utilisation with the spares counted, and pays for them with smaller drives off its critical paths. Decap fills the free sites where plain filler stood before. The requirements bound only the static drop, which decap does not change.

Fixes of releases 1.4 and 1.5
-----------------------------

Release 1.4 is the top of release 1.3 with two faults mended, in one ECO on its routed database, and the spare tile as released. A WINDOW_LOG2 lowered below the count of the window in progress takes effect from the next window, so every window divides its sums by the blocks that it holds (the interface specification, section APB registers). The six first stages of the register crossing's synchronisers are the plain flip-flops of the RTL on no chain. Release 1.5 makes the same two fixes in the 950 MHz grade's top of release 1.2, in one ECO on its routed database at 1,052 ps, with the grade's tile as released. In both, the outline, the pins and their order are release 1.0's, so the abstract equals the released one. Releases 1.0 to 1.3 keep both faults, and so does the grade of release 1.2.

RTL freeze
----------

The RTL was frozen as it stood at commit 6de99c1, on which both levels first signed off (runs tile-8 and top-15). A later change to the RTL needs a reason from a report, a review or a failing test, which its commit and run record give. A change asked for after hand-off is made as an ECO on the signed-off database, with the RTL left as it is.

=======  ===============================================  ===============================================================
Commit   Change                                           Reason
=======  ===============================================  ===============================================================
30ff8b6  the APB half opens the link to the ``clk`` half  failing test: with ``clk`` stopped through an APB reset, a write
         only after it has seen that half in reset        completed at once, against the interface's APB rules
5f737f0  assertions of the clock-gating rule, for         report: six mutant survivors in gate enables showed that no
         simulation only, with no change to the netlist   run checked the gating
=======  ===============================================  ===============================================================

Release 1.1 adds one change, which the RTL in ``rtl/`` does not carry. It is the patch ``eco/freeze.patch`` to the RTL, the model and the bench, applied to a copy under the build folder, and it reaches the layout as an ECO on the routed top of release 1.0 (the run record CTRL.FREEZE as an ECO). Release 1.4 adds ``eco/window.patch`` after it in the same way, as an ECO on the spare top of release 1.3 (the run record Window rule and synchronisers), and release 1.5 as an ECO on the grade's top of release 1.2 (the run record The fixes in the 950 MHz grade).

=============  ============================================  ================================================================
Release        Change                                        Reason
=============  ============================================  ================================================================
1.1 (ECO)      CTRL.FREEZE holds the tables and the mode     request from chip integration: firmware must hold the tables
               while the estimates are still updated         during link bring-up and optical-path tests and still read the
                                                             estimates
1.4 (ECO)      a lowered WINDOW_LOG2 takes over a window     failing test: a window cut short by a lowered WINDOW_LOG2 was
               only while it holds fewer than 2^W blocks     divided by the lowered 2^W, so the taps and the tables built
                                                             from them were wrong (bench run ``window_lowered``)
=============  ============================================  ================================================================

FREEZE is a register of its own on each side of the crossing (``freeze_apb``, ``freeze_clk``) rather than a wider CTRL register, so every released register keeps its name and the ECO patches only the logic that changes. The estimator samples it with the other configuration fields into ``freeze_snapshot`` at the window end, and the snapshot gates the start of the table writes and the flip. Three flip-flops are added, all in the top.

On the RTL of commit 5f737f0 the benches cover 100% of the lines and of the branches at both levels (runs tile-10 and top-19).
