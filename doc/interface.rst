Interface
=========

``mlse_top`` takes 32 six-bit samples a cycle from one lane copy, decides them in 80-symbol blocks on ``8 * ENGINES`` sequence engines, and returns 32 two-bit decisions a cycle in input order. It also passes one 512-bit transmit bus through with a fixed delay. ``ENGINES`` is 4. The arithmetic of the engines and the estimator is defined in the chapter on the detection algorithm.

Ports of mlse_top
-----------------

All ports except the APB group are synchronous to ``clk``.

=================  =====  =====  ===========================================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================================
clk                in     1      core clock, 1.176 ns
rst_n              in     1      core reset, active low, asynchronous assertion
pclk               in     1      APB clock, 10 ns, asynchronous to ``clk``
presetn            in     1      APB reset, active low, asynchronous assertion
smp_data           in     192    32 samples, lane ``l`` in bits ``6l+5:6l``, lane 0 the oldest
smp_valid          in     1      the beat on ``smp_data`` is taken at this edge
dec_data           out    64     32 decisions, symbol ``i`` in bits ``2i+1:2i``, symbol 0 the oldest
dec_valid          out    1      ``dec_data`` holds a decision beat
txb_in             in     512    transmit bus input
txb_out            out    512    ``txb_in`` delayed by exactly 6 cycles
apb_addr           in     12     APB address (byte address, bits 1:0 ignored)
apb_sel            in     1      APB select
apb_enable         in     1      APB access phase
apb_write          in     1      APB write
apb_wdata          in     32     APB write data
apb_rdata          out    32     APB read data
apb_ready          out    1      APB ready
apb_slverr         out    1      APB error, high for an address outside the register map
scan_en            in     1      scan shift enable
test_mode          in     1      test mode: APB logic on ``clk``, reset synchronisers released
scan_in            in     340    scan chain inputs
scan_out           out    340    scan chain outputs
=================  =====  =====  ===========================================================

Scan chain ``40t + i`` (``i`` from 0 to 39) is chain ``i`` of tile ``t``, and chains 320 to 339 are the top's own. The chains exist only after scan insertion. In the RTL ``scan_out`` is driven low.

Samples and framing
-------------------

The sample stream of a copy carries its own blocks one after the other, each with its true lane neighbours: 80 consecutive lane samples for every 64 symbols that the copy decides. The lane distributor ahead of the copy repeats the eight samples before and after each of the copy's 64-symbol blocks, so that every block warms up and ends on the symbols that really surround it in the lane. The required input rate is 26 samples a cycle (17.7 GBd times 80/64 at 850 MHz), within the port's 32.

The valid beats after a core reset are numbered from 0. The sample in lane ``l`` of beat ``j`` is stream sample ``32j + l``. Block ``k`` (from 0) is stream samples ``80k`` to ``80k + 79`` in block positions 0 to 79: eight warm-up symbols, 64 decided symbols (positions 8 to 71) and eight tail symbols. Blocks do not overlap in the stream. Two blocks take five beats, so the phase of beat ``j``, ``j mod 5``, fixes where its lanes go:

=====  ===============================================================  ================================================================
Phase  Main block                                                       Other block
=====  ===============================================================  ================================================================
0      block ``2m``: lanes 0-31 to positions 0-31                       none
1      block ``2m``: lanes 0-31 to positions 32-63                      none
2      block ``2m``: lanes 0-15 to positions 64-79 (its last beat)      block ``2m + 1``: lanes 16-31 to positions 0-15 (its first beat)
3      block ``2m + 1``: lanes 0-31 to positions 16-47                  none
4      block ``2m + 1``: lanes 0-31 to positions 48-79 (its last beat)  none
=====  ===============================================================  ================================================================

Here ``m = j div 5``. Block ``k`` goes to engine ``g = k mod (8 * ENGINES)``, which is engine ``g div 8`` of tile ``g mod 8``, so consecutive blocks go to consecutive tiles. Each engine holds one block buffer. It starts its block in the cycle after the block's last beat has been written, and it reads block position ``n`` in the ``n``-th cycle of its run.

All beats reach an engine with the same latency. An engine receives its next block ``8 * ENGINES`` blocks later, whose first beat comes at least 78 beats (at 4 engines) after the last beat of the current block, while a run takes 80 cycles. A beat written in the cycle in which the engine reads position ``n`` may therefore touch only positions up to ``n``, since the write takes effect at the end of that cycle. This holds for every beat at any pattern of ``smp_valid``. At 4 engines and full input rate the margin is zero: the last beat of block ``k + 32`` is written in the cycle in which block ``k`` reads position 79. No block is ever dropped, and an assertion in every engine checks the rule on every write. Phase values 5 to 7 never occur, and ``dsp_bank`` and ``dsp_mode`` are ignored at phases 1, 3 and 4.

Decisions
---------

Each block is output as two beats on consecutive cycles: the decisions of positions 8 to 39 first, then those of positions 40 to 71. Blocks are output in order. The first decision beat of block ``k`` appears exactly ``L_DEC`` cycles after the cycle in which its last beat (phase 2 or 4) is taken on ``smp_data``. ``dec_valid`` is low in every other cycle. At full input rate 64 symbols are decided every 2.5 cycles, which is 25.6 decided symbols a cycle.

Transmit bus
------------

``txb_out`` equals ``txb_in`` of six cycles before, in every mode and through both resets, since the bus registers have no reset. Bits 255 to 0 cross the south row of tiles and bits 511 to 256 the north row.

Fixed latencies
---------------

=========  ======  ==============================================================================
Name       Cycles  From and to
=========  ======  ==============================================================================
L_DEC      95      last beat of block ``k`` at ``smp_data`` to the first decision beat of block ``k``
D_UPD      128     last beat of a window's last block to the earliest first beat of a block that uses its tables
R_CORE     4       rising edges of ``clk`` after ``rst_n`` rises at which ``smp_valid`` is still ignored
L_TXB      6       ``txb_in`` to ``txb_out``
=========  ======  ==============================================================================

Cycles are counted at the rising edges of ``clk``: a beat taken at the edge that ends cycle ``c`` gives its block's first decision beat in cycle ``c + L_DEC``. A reset that rises between two edges counts from the first edge after it.

Table updates
-------------

At every window end the estimator writes the next tables into the inactive bank of all tiles and then has the dispatcher flip the active bank and the mode. The flip applies to the first block whose first beat (phase 0 or 2) is taken ``D_UPD`` or more cycles after the last beat of the window's last block. That block and all later ones use the new bank and mode, in every one of their 80 steps, until the next flip. The inactive bank is written only after every block that used it has finished, which the smallest window of 128 blocks guarantees. A core reset restarts with bank 0 active, both banks holding the slicer table of ``SLICER.H0`` and the mode ``CTRL.FORCE_MODE`` if ``CTRL.FORCE_EN`` is set, else full, taken from the ``clk``-side configuration: SLICER.H0 as it stands after the second rising edge of ``clk`` after ``rst_n`` rises, and the mode as it stands after the third.

APB registers
-------------

The APB port follows AMBA APB with ``apb_ready`` and ``apb_slverr``. Reads complete in the first cycle of the access phase. A write of a configuration register or of STATUS completes once the ``clk`` side has taken it, and ``apb_ready`` stays low until then. While ``clk`` runs that is the fourth cycle of the access phase, and for the first write after an APB reset, which waits as given under Resets, it is within 12 ``pclk`` cycles of the access phase. Such a write never completes while ``clk`` is stopped. A write of a read-only register (ID, TAPS, TAIL_ENERGY, WINDOWS) completes in the first cycle of the access phase and has no effect. Reads of status registers return a copy that the ``clk`` side refreshes continuously, at most 14 ``pclk`` cycles old. An access to an address outside the map completes at once with ``apb_slverr`` high, has no effect and reads 0.

========  =============  ======  ===========================================================================
Offset    Register       Access  Fields (reset value)
========  =============  ======  ===========================================================================
0x000     ID             RO      7:0 ENGINES (4), 15:8 tiles (8), 31:16 0x4D4C
0x004     CTRL           RW      1:0 FORCE_MODE (2), 2 FORCE_EN (0), 3 FREEZE (0), 11:8 WINDOW_LOG2 (8)
0x008     MODE_TH        RW      7:0 TH_RED (8), 15:8 TH_FULL (16), 23:16 HYST (2)
0x00C     TAIL_TH        RW      15:0 TH_TAIL (64)
0x010     SLICER         RW      7:0 H0 (32), 15:8 H0_MIN (8)
0x020     STATUS         RO/W1C  1:0 MODE, 5 FALLBACK (W1C), 8 BANK
0x028     TAPS           RO      7:0 h0, 15:8 h1, 23:16 h2, 31:24 h3 of the last window (0)
0x02C     TAIL_ENERGY    RO      15:0 tail energy of the last window (0)
0x030     WINDOWS        RO      15:0 windows completed since the core reset, wrapping (0)
========  =============  ======  ===========================================================================

Unlisted bits read 0 and ignore writes. WINDOW_LOG2 values below 7 act as 7 and values above 12 as 12, but the register reads back as written. From release 1.4 on, a WINDOW_LOG2 written while a window is in progress takes over that window only while the window holds fewer than ``2^W`` blocks, with ``W`` the new value as it acts, and the window then ends when it holds ``2^W`` blocks. A lower value that the window's count has already reached takes effect from the next window, and the window in progress runs to the length that it had. Every window therefore ends holding exactly as many blocks as its estimates are divided by. An APB reset that returns WINDOW_LOG2 to 8 follows the same rule. Mode code 3 acts as full, and STATUS.MODE then reads 2. MODE_TH, TAIL_TH and SLICER values are in the units of the estimator: quarter LSB for taps, with H0 and H0_MIN signed and TH_RED, TH_FULL and HYST unsigned, and LSB squared for energies. STATUS.MODE and STATUS.BANK give the mode and bank in which blocks are issued. After a flip they change one cycle after the first beat of the first block that uses it is taken, so they keep their old values while the input stalls after a window end. A read returns the new values from the seventh rising edge of ``pclk`` after that beat at the latest. After a core reset they give the reset mode and bank 0.

Frozen tables
-------------

CTRL.FREEZE holds the tables and the mode, for link bring-up and tests of the optical path, while the estimates can still be read. It exists from release 1.1 on. A window end at which the ``clk`` side holds FREEZE = 1 updates TAPS, TAIL_ENERGY and WINDOWS as usual, but the estimator writes no table entry (``cfg_valid`` stays low) and makes no flip. The active bank, the mode, STATUS.MODE, STATUS.BANK and the hysteresis, which starts from the current mode, therefore stay as they are. The first window end at which the ``clk`` side holds FREEZE = 0 again acts normally, on its own window's estimates. FREEZE is sampled with the other configuration fields at the window end, so the table writes and the flip of one window end follow the FREEZE of that window end alone.

==========================================  ===========================================================================
Case                                        Outcome
==========================================  ===========================================================================
FREEZE with FORCE_EN set                    FREEZE wins: no write and no flip, so a forced mode takes effect only at the
                                            first window end after FREEZE is cleared
FREEZE with a fallback (h0 below H0_MIN)    STATUS.FALLBACK is set as usual, but the slicer table is not written and
                                            the mode and bank stay
FREEZE set while the previous window end    that window end's writes and flip complete, since it sampled FREEZE = 0
is still writing the inactive bank
FREEZE cleared while a frozen window end    that window end still writes nothing and does not flip, and the next window
is in progress                              end acts normally
==========================================  ===========================================================================

Where requests meet
-------------------

* A write of 1 to STATUS.FALLBACK and a new fallback in the same ``clk`` cycle leave the bit set.
* A write to CTRL, MODE_TH, TAIL_TH or SLICER takes effect at the first window end at which the ``clk`` side holds the new value. A write that lands in the same ``clk`` cycle as a window end takes effect there. No window end sees a mix of old and new fields of one register.
* A write of CTRL.FREEZE follows the same rule: when it lands in the same ``clk`` cycle as a window end, that window end is already frozen (a write of 1) or already acts normally (a write of 0). A write that lands one cycle later takes effect at the next window end.
* The estimator never writes the bank that a running or waiting block uses, so a table write never meets a block in use.
* Two APB accesses never overlap. A read of a configuration register during a pending write of the same register returns the new value once the write has completed.

Resets
------

Core reset (``rst_n`` alone)
  The framer, dispatcher, engines, reassembly and estimator are cleared. Blocks in flight are lost, including a block whose result is due in the cycle in which the reset reaches its tile. Decision beats due in the cycle in which ``rst_n`` falls and the two cycles after it are still output, and none later, so a core reset can cut a block after its first decision beat. Beat numbering restarts at 0 with the first beat taken after the reset, which is the first beat at the ``(R_CORE + 1)``-th rising edge after ``rst_n`` rises or later. STATUS.FALLBACK, TAPS, TAIL_ENERGY and WINDOWS return to 0, the tables to the slicer table and the mode as stated above. The configuration registers keep their values on both sides, and APB accesses complete normally during and after a core reset. CTRL.FREEZE is configuration and stays set through a core reset, so after it the detector runs on the slicer table in the reset mode, and window ends write no table until FREEZE is cleared. The transmit bus is not affected.

APB reset (``presetn`` alone)
  All configuration registers return to their reset values on both sides together, and a transfer in flight is cancelled. The ``clk`` side takes the reset at the third rising edge of ``clk`` after the second rising edge of ``pclk`` that follows the fall of ``presetn``, at most two ``pclk`` cycles and three ``clk`` cycles after ``presetn`` falls. A core reset whose ``rst_n`` rises less than two ``pclk`` cycles and one ``clk`` cycle after ``presetn`` falls can therefore start on the configuration from before the APB reset, either wholly or for SLICER.H0 alone with the default mode, while the registers already read their reset values. A cancelled write of 1 to STATUS.FALLBACK clears it if ``presetn`` falls after the first rising edge of ``pclk`` in the write's access phase, while ``clk`` runs and the write is not waiting for an earlier APB reset. Otherwise FALLBACK may stay set. The next window end uses the reset values, and WINDOW_LOG2 follows the rule for a lowered value given under APB registers. CTRL.FREEZE returns to 0, so the next window end writes the tables and flips, while a window end that was taken before the reset ends its sequence with the FREEZE that it sampled. The core keeps running and no block is lost. ``apb_ready`` is low while the ``clk`` half of the register crossing is still in reset, so the first access after ``presetn`` rises waits until both halves are out of reset. With ``clk`` running, an access started in the first cycle after ``presetn`` rises completes at the ninth rising edge of ``pclk`` after ``presetn`` rises, and a write of a configuration register or of STATUS at the twelfth. The ``clk`` half takes that reset only while ``clk`` runs. If ``clk`` is stopped through an APB reset, every access after it waits until ``clk`` runs again and the ``clk`` half has been through its reset.

Both resets are asserted asynchronously and act on the logic behind them through synchronisers followed by two more flip-flops, so that both edges of every internal reset are synchronous to its clock. Every functional clock gate is open while its reset is asserted.

Tile ports
----------

``mlse_tile`` is hardened and instantiated eight times. All ports are synchronous to ``clk``, and every input and output is registered inside the tile.

=============  =====  ========  ==================================================================
Port           Dir    Width     Function
=============  =====  ========  ==================================================================
clk            in     1         core clock
rst_n          in     1         core reset from the top, synchronous, active low
dsp_valid      in     1         a beat is on ``dsp_data``
dsp_data       in     192       the beat's 32 samples
dsp_phase      in     3         the beat's phase, ``j mod 5``
dsp_bank       in     1         table bank of the block whose first beat this is
dsp_mode       in     2         mode of the block whose first beat this is
dsp_main       in     ENGINES   one-hot engine that takes the main block of this beat
dsp_other      in     ENGINES   one-hot engine that takes the other block (phase 2 only, else zero)
cfg_valid      in     1         table write
cfg_bank       in     1         bank written
cfg_addr       in     5         entry: ``4s + a`` for ``E[s][a]``, ``16 + c`` for ``T[c]``
cfg_data       in     8         entry value
cfg_h0         in     8         slicer ``h0``, loaded into both banks at reset
res_valid      out    1         a block result is on ``res_dec``, ``res_sum`` and ``res_energy``
res_dec        out    128       64 decisions, symbol ``i`` in bits ``2i+1:2i``
res_sum        out    64        ``S_0`` to ``S_3``, ``S_L`` in bits ``16L+15:16L``
res_energy     out    18        ``Q``
txb_in         in     256       transmit bus half, west edge
txb_out        out    256       ``txb_in`` delayed by one cycle, east edge
scan_en        in     1         scan shift enable
test_mode      in     1         test mode, holds the tile's reset released
scan_in        in     40        scan chain inputs
scan_out       out    40        scan chain outputs, driven low in the RTL
=============  =====  ========  ==================================================================

A tile drives ``res_*`` to zero when it has no result, and the top merges the eight tiles' results with an OR. The dispatch path and the result path have the same number of register stages for every tile, so results reach the top in block order and never meet.
