#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

import mlse_model as model
from mlse_model import ADDR, CONFIG_MASK, CONFIG_RESET, DFE, FULL, REDUCED, ModelError

CASES = model.ROOT / "tests" / "cases"
WRITER = "model/generate.py"

# apb timing in clk cycles, at the sign-off periods unless --clk-ns gives another clk period
PCLK_NS = 10.0


def pclks(count):
    return math.ceil(count * PCLK_NS / CLK_NS)


def use_period(clk_ns):
    global CLK_NS, PRESET_RELEASE, READ_TIME, WRITE_TIME, WRITE_LANDS, STALE
    CLK_NS = clk_ns
    PRESET_RELEASE, READ_TIME, WRITE_TIME, WRITE_LANDS, STALE = map(pclks, (5, 8, 12, 1, 14))


use_period(1.176)
READ, WRITE, APB_RESET, CUT_WRITE, HELD_WRITE, STOPPED_RESET = range(6)

ENGINES, LATENCY = model.read_interface()
R_CORE = LATENCY["R_CORE"]
D_UPD = LATENCY["D_UPD"]
L_DEC = LATENCY["L_DEC"]
MODE_NAMES = {DFE: "DFE-aided", REDUCED: "reduced", FULL: "full"}
HELD_SPAN = 40


class Channel:
    def __init__(self, rng, taps=(32, 0, 0, 0), noise=0.0, kind="isi"):
        self.rng = rng
        self.taps = taps
        self.noise = noise
        self.kind = kind
        self.swing = 31
        self.levels = [0]
        self.held = 0
        self.value = 0
        self.history = [rng.randrange(4) for _ in range(3)]

    def beat(self):
        samples = []
        symbols = []
        for _ in range(model.LANES):
            symbol = self.rng.randrange(4)
            self.history = [symbol] + self.history[:3]
            symbols.append(symbol)
            if self.kind == "zero":
                samples.append(0)
            elif self.kind == "alternating":
                samples.append(self.swing if len(samples) % 2 == 0 else -1 - self.swing)
            elif self.kind == "random_rails":
                samples.append(self.rng.choice((31, -32)))
            elif self.kind == "uniform":
                samples.append(self.rng.randrange(-32, 32))
            elif self.kind == "constant":
                samples.append(self.swing)
            elif self.kind == "held":
                if self.held % HELD_SPAN == 0:
                    self.value = self.rng.choice(self.levels)
                self.held += 1
                samples.append(self.value + self.rng.randint(-1, 1))
            else:
                level = sum(h * model.level(a) for h, a in zip(self.taps, self.history))
                value = math.floor(level / 4 + self.rng.gauss(0.0, self.noise) + 0.5) \
                    if self.noise else (level + 2) >> 2
                samples.append(max(-32, min(31, value)))
        return samples, symbols


def always():
    return True


def bursty(rng, on, off):
    def pattern():
        while True:
            for _ in range(rng.randint(*on)):
                yield True
            for _ in range(rng.randint(*off)):
                yield False
    stream = pattern()
    return lambda: next(stream)


def block_gaps(rng):
    """Valid pattern with gaps inside the blocks, counted in beats from the first one taken:
    block k spans an odd number of cycles when k mod 3 is 0, so that every engine, whose
    blocks are 32 apart, gets both parities in every window."""
    def pattern():
        beat = 0
        while True:
            yield True
            phase = beat % 5
            block = 2 * (beat // 5) + (phase >= 2)
            if phase in (0, 2):
                first = rng.randint(0, 1)
                gap = first
            elif phase in (1, 3):
                gap = (first + (block % 3 == 0)) % 2
            else:
                gap = rng.choice((0, 0, 1, 3))
            for _ in range(gap):
                yield False
            beat += 1
    stream = pattern()
    return lambda: next(stream)


COPIES = 3
LANE_LEAD = model.WARMUP


class CopyStream:
    """Input of one of the three copies of a lane: every third 64-symbol block, each sent as
    80 lane samples with its eight true neighbours on either side."""

    def __init__(self, samples, symbols, copy, blocks):
        self.copy = copy
        self.lane_blocks = [copy + COPIES * index for index in range(blocks)]
        self.samples = []
        self.symbols = []
        for lane_block in self.lane_blocks:
            start = LANE_LEAD + model.DECIDED * lane_block - model.WARMUP
            self.samples += samples[start:start + model.BLOCK]
            self.symbols += symbols[start:start + model.BLOCK]
        self.position = 0

    def beat(self):
        end = self.position + model.LANES
        if end > len(self.samples):
            raise ModelError(f"copy {self.copy} has no samples left after {self.position}")
        samples = self.samples[self.position:end]
        symbols = self.symbols[self.position:end]
        self.position = end
        return samples, symbols


class Run:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.channel = Channel(self.rng)
        self.valid = always
        self.cycles = []
        self.ops = []
        self.apb_low = PRESET_RELEASE
        self.apb_high = PRESET_RELEASE
        self.shadow = dict(CONFIG_RESET)
        self.config = model.ConfigHistory()
        self.clears = []
        self.blackouts = []
        self.rst_n = 0
        self.release = None
        self.taken = []
        self.toggle = 0
        self.figure = 0
        self.log2 = 8
        self.epochs = []
        self.checks = []
        self.trusted = None
        self.notes = None

    @property
    def now(self):
        return len(self.cycles)

    # core side

    def cycle(self, valid=None):
        now = self.now
        if valid is None:
            valid = self.valid()
        if valid:
            samples, symbols = self.channel.beat()
        else:
            samples = [self.rng.randrange(-32, 32) for _ in range(model.LANES)]
            symbols = None
        if self.rst_n and valid and now >= self.release + R_CORE:
            self.taken.append((now, symbols))
        self.cycles.append((self.rst_n, int(valid), samples, self.toggle, self.figure))

    def idle(self, count):
        for _ in range(count):
            self.cycle(False)

    def traffic(self, count):
        for _ in range(count):
            self.cycle()

    def until_beat(self, beat, extra=0):
        while len(self.taken) <= beat:
            self.cycle()
        last = self.taken[beat][0]
        self.traffic(extra)
        return last

    def until_block(self, block, extra=0):
        return self.until_beat(model.block_pieces(block)[-1][0], extra)

    def window_block(self, window):
        """The last block of a window, counted from the core reset."""
        return (window << self.log2) - 1

    def core_reset(self, length, valid=True):
        self.rst_n = 0
        for _ in range(length):
            self.cycle(valid)
        self.rst_n = 1
        self.release = self.now
        self.taken = []
        self.epochs.append(self.taken)

    def start(self, length):
        self.core_reset(length, valid=False)

    # apb side

    def schedule(self, at, low_time, high_time):
        start_low = max(self.apb_low, at)
        start_high = max(self.apb_high, at)
        self.apb_low = start_low + low_time
        self.apb_high = start_high + high_time
        return start_low, start_high

    def write(self, name, value, at=0, err=0):
        addr = ADDR.get(name, name)
        start_low, start_high = self.schedule(at, pclks(2), WRITE_TIME)
        self.ops.append([at, self.apb_high, WRITE, addr, value, 0, 0, err, 0, None])
        self.land(addr, value, start_low + WRITE_LANDS, self.apb_high)

    def write_held(self, name, value, hold, at=0):
        """A write whose access phase starts with clk stopped, for hold pclk cycles."""
        addr = ADDR[name]

        # clk stands still, so the next operation may start in the same clk cycle
        start_low, _start_high = self.schedule(at, 0, WRITE_TIME)
        self.ops.append([at, self.apb_high, HELD_WRITE, addr, value, 0, 0, 0, hold, None])
        self.land(addr, value, start_low, self.apb_high)

    def land(self, addr, value, low, high):
        for name, address in ADDR.items():
            if address == addr & 0xFFC:
                break
        else:
            return
        if name in CONFIG_MASK:
            self.shadow[name] = value & CONFIG_MASK[name]
            self.config.change(name, low, high, value)
        elif name == "STATUS":
            self.clears.append((low, high, value))

    def read(self, name, at=0, addr=None, need=0xFFFFFFFF):
        addr = ADDR[name] if addr is None else addr
        start_low, _start_high = self.schedule(at, pclks(2), READ_TIME)
        if name in CONFIG_RESET:
            expect, pending = self.shadow[name], None
        elif name == "ID":
            expect, pending = model.id_value(ENGINES), None
        else:
            expect, pending = 0, (name, start_low - STALE, self.apb_high)
        self.ops.append([at, self.apb_high, READ, addr, 0, expect, need, 0, 0, pending])

    def read_unmapped(self, addr, at=0):
        self.schedule(at, pclks(2), READ_TIME)
        self.ops.append([at, self.apb_high, READ, addr, 0, 0, 0xFFFFFFFF, 1, 0, None])

    def apb_reset(self, length, at=0, cut=None):
        if cut is None:
            start_low, start_high = self.schedule(at, pclks(length), pclks(length + 2))
            assert_high = start_high + pclks(1)
            self.ops.append([at, self.apb_high, APB_RESET, 0, 0, 0, 0, 0, length, None])
        else:
            name, value = cut
            start_low, start_high = self.schedule(at, pclks(length + 2), pclks(length + 6))
            assert_high = start_high + pclks(4)
            self.ops.append([at, self.apb_high, CUT_WRITE, ADDR[name], value, 0, 0, 0, length,
                             None])
            self.config.change(name, start_low + WRITE_LANDS, assert_high, value)
        for name, value in CONFIG_RESET.items():
            self.config.change(name, start_low, assert_high + 8, value)
        self.shadow = dict(CONFIG_RESET)
        self.blackouts.append((start_low, self.apb_high + STALE))

    def apb_reset_stopped(self, length, write, hold, at=0):
        """An APB reset with clk stopped, then a write offered while clk stays stopped for hold
        more pclk cycles. The clk half takes its reset only once clk runs, and the write waits
        for it, so both land after the restart and the write last."""
        name, value = write
        addr = ADDR[name]

        # no clk cycle passes until the write releases clk
        start_low, _start_high = self.schedule(at, 0, 1)
        self.ops.append([at, self.apb_high, STOPPED_RESET, 0, 0, 0, 0, 0, length, None])
        for reset_name, reset_value in CONFIG_RESET.items():
            self.config.change(reset_name, start_low, self.apb_high + 8, reset_value)
        self.shadow = dict(CONFIG_RESET)

        self.schedule(at, 0, PRESET_RELEASE + WRITE_TIME)
        self.ops.append([at, self.apb_high, HELD_WRITE, addr, value, 0, 0, 0, hold, None])
        self.land(addr, value, start_low, self.apb_high)
        self.blackouts.append((start_low, self.apb_high + STALE))

    def quiet_reads(self, names):
        """Idle long enough for status to settle, then read."""
        at = max(self.now, self.apb_high) + STALE + 20
        for _low, high in self.blackouts:
            at = max(at, high + STALE + 20)
        for name in names:
            self.read(name, at=at)
        self.idle(self.apb_high - self.now + 8)

    # results

    def tables_now(self):
        """Tables of the latest window end so far."""
        stim = [(rst_n, valid, samples) for rst_n, valid, samples, _t, _f in self.cycles]
        detector = model.Detector()
        detector.run(stim, self.config, self.blackouts, self.clears)
        return detector.windows[-1]["table"]

    def build(self):
        stim = [(rst_n, valid, samples) for rst_n, valid, samples, _t, _f in self.cycles]
        detector = model.Detector()
        beats = detector.run(stim, self.config, self.blackouts, self.clears)
        for op in self.ops:
            if op[2] != READ or op[9] is None:
                continue
            name, low, high = op[9]
            if name in CONFIG_RESET or name == "ID":
                continue
            value, mask = detector.register(name, low, high)
            if op[6] & ~mask:
                raise ModelError(f"{self.name}: {name} read in cycles {low} to {high} is not "
                                 f"settled (mask {mask:08x})")
            op[5] = value
            op[6] = mask
        self.detector = detector
        self.beats = beats
        return self

    def sent(self, block):
        beats = self.epochs[block.epoch]
        symbols = []
        for beat, lanes, _position in model.block_pieces(block.index):
            symbols += beats[beat][1][lanes[0]:lanes[1]]
        return symbols[model.WARMUP:model.WARMUP + model.DECIDED]

    def check_clean(self):
        """On a clean channel every decision equals the sent symbol."""
        for block in self.detector.blocks:
            if block.emitted and block.decisions != self.sent(block):
                raise ModelError(f"{self.name}: block {block.index} of epoch {block.epoch} "
                                 f"differs from the sent symbols")

    def errors(self, block):
        return sum(d != s for d, s in zip(block.decisions, self.sent(block)))

    def write_files(self, cases=CASES):
        folder = cases / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// {WRITER} wrote this file for the run {self.name}\n"

        lines = [header]
        for rst_n, valid, samples, toggle, figure in self.cycles:
            word = 0
            for lane, sample in enumerate(samples):
                word |= (sample & 63) << (6 * lane)
            word |= valid << 192 | rst_n << 193 | toggle << 194 | figure << 195
            lines.append(f"{word:049x}\n")
        (folder / "stim.hex").write_text("".join(lines))

        marked = {}
        for block in self.detector.blocks:
            if block.emitted and self.trusted and self.trusted(self, block):
                sent = self.sent(block)
                for half in range(2):
                    marked[block.due + half] = sent[32 * half:32 * half + 32]
        lines = [header]
        sent_symbols = 0
        for cycle, word in self.beats:
            sent_word = 0
            mask = 0
            if cycle in marked:
                for i, symbol in enumerate(marked[cycle]):
                    sent_word |= symbol << (2 * i)
                mask = (1 << 64) - 1
                sent_symbols += 32
            lines.append(f"{cycle:08x}{sent_word:016x}{mask:016x}{word:016x}\n")
        lines.append(f"{0xFFFFFFFF:08x}{0:048x}\n")
        (folder / "dec.hex").write_text("".join(lines))

        lines = [header]
        for op in self.ops:
            start, deadline, kind, addr, wdata, expect, mask, err, count = op[:9]
            lines.append(" ".join(f"{v:x}" for v in (start, deadline, kind, addr, wdata,
                                                      expect, mask, err, count)) + "\n")
        (folder / "apb.txt").write_text("".join(lines))

        (folder / "run.txt").write_text(
            f"{header}cycles {len(self.cycles)}\ntxb_delay {LATENCY['L_TXB']}\n"
            f"sent_symbols {sent_symbols}\n")

    def traffic_to_reset(self, reset_at):
        """Traffic up to a core reset, with a pause so that no block falls due near it."""
        self.traffic(reset_at - L_DEC - 5 - self.now)
        self.idle(18)
        self.traffic(reset_at - self.now)


def startup(run, writes, reads=()):
    """Both resets at time zero and the run's own configuration written while the core is
    held in reset."""
    for name, value in writes:
        run.write(name, value, at=PRESET_RELEASE)
    for name in reads:
        run.read(name)
    run.start(run.apb_high + 24)


def workload():
    run = Run("workload", 1, "Full mode forced in all engines on random samples at full rate, "
              "every transmit-bus bit toggling, in two windows of 512 blocks. Prints both figures.")
    run.channel = Channel(run.rng, kind="uniform")

    # windows of 512 blocks take the lag-0 accumulator past bit 20
    run.log2 = 9
    startup(run, [("CTRL", 0x0906)], ["CTRL"])
    run.traffic(200)
    run.toggle = 1
    run.traffic(200)
    run.figure = 1
    figure_start = run.now
    run.until_block(run.window_block(2), extra=160)
    run.traffic(-(run.now - figure_start) % 5)
    run.figure = 0
    run.quiet_reads(["TAPS", "TAIL_ENERGY", "WINDOWS", "STATUS"])
    run.read_unmapped(0x024)
    return run


def forced(name, seed, mode, taps, noise, log2, bursts=None, unlisted=0, summary=""):
    run = Run(name, seed, summary)
    run.channel = Channel(run.rng, taps=taps, noise=noise)
    if bursts:
        run.valid = bursty(run.rng, *bursts)
    run.log2 = max(log2, 7)
    startup(run, [("CTRL", unlisted | log2 << 8 | 4 | mode)], ["CTRL"])
    run.until_block(run.window_block(1), extra=160)
    run.quiet_reads(["TAPS", "TAIL_ENERGY", "WINDOWS", "STATUS"])
    run.until_block(run.window_block(3), extra=160)
    run.quiet_reads(["TAPS", "TAIL_ENERGY", "WINDOWS", "STATUS"])
    run.traffic(120)
    return run


def mode_full():
    run = Run("mode_full", 2, "Full mode forced, as mode code 3, in windows of 128 blocks, each "
              "followed by a pause of D_UPD cycles so that every block runs on the tables of "
              "the window before. Two windows of the channel h = 6, 2, 6, 1 LSB with noise, "
              "whose second post-cursor is as large as its main one, let the tables adapt. "
              "Samples alternating between 24 and -25 then drive the estimates to about "
              "15, -15, 14, -14 LSB, samples at a random rail on those tables make the four "
              "predecessors of a state compete in every order and carry the warm-up into the "
              "decisions, and random samples bring the estimates back to a slicer. This "
              "sequence of three windows runs two and a half times. The mode never changes.")
    run.channel = Channel(run.rng, taps=(24, 8, 24, 4), noise=1.2)
    run.channel.swing = 24
    run.log2 = 7
    startup(run, [("CTRL", 0x0707)], ["CTRL"])
    kinds = ["isi", "isi"] + ["alternating", "random_rails", "uniform"] * 2 + \
        ["alternating", "random_rails"]
    for window, kind in enumerate(kinds, 1):
        run.channel.kind = kind
        last = run.until_block(run.window_block(window))

        # every block of the next window takes the tables of this one
        run.idle(last + D_UPD + 2 - run.now)
        if window in (2, 3):
            run.read("TAPS", at=last + D_UPD + STALE + 8)
            run.read("STATUS")
    run.traffic(160)
    run.quiet_reads(["TAPS", "TAIL_ENERGY", "WINDOWS", "STATUS"])
    run.traffic(120)
    return run


def mode_reduced():
    return forced("mode_reduced", 3, REDUCED, (28, 12, 6, 2), 1.0, 7, bursts=((1, 24), (1, 12)),
                  summary="Reduced mode forced on an ISI channel with noise, with valid "
                  "bursts and gaps.")


def mode_dfe():
    return forced("mode_dfe", 4, DFE, (32, 6, 3, 0), 0.8, 3, unlisted=0xA5A5F0F0,
                  summary="DFE-aided mode forced on an ISI channel with noise at full rate. "
                  "WINDOW_LOG2 is written as 3 and acts as 7, and CTRL is written with its "
                  "unlisted bits set.")


def adapt():
    run = Run("adapt", 5, "Mode chosen by the estimator with hysteresis while the channel's "
              "first post-cursor steps through 0, 10, 20, 15, 7 and 3 quarter LSB, one window "
              "each. Decisions and the mode follow the model from the first block.")
    run.channel = Channel(run.rng, taps=(28, 0, 2, 0), noise=0.6)
    run.log2 = 7
    startup(run, [("CTRL", 0x0700)])
    phases = (0, 10, 20, 15, 7, 3, 3)
    for window in range(1, 7):
        run.channel.taps = (28, phases[window - 1], 2, 0)
        run.until_block(run.window_block(window) - 1)
        if window in (3, 5):
            run.channel.taps = (28, phases[window], 2, 0)
            run.until_block(run.window_block(window), extra=160)
            run.quiet_reads(["STATUS", "TAPS"])
    run.channel.taps = (28, phases[6], 2, 0)
    run.until_block(run.window_block(7), extra=160)
    run.quiet_reads(["STATUS", "TAPS", "TAIL_ENERGY", "WINDOWS"])
    run.checks.append(check_hysteresis)
    return run


def check_hysteresis(run):
    """The run must hold full mode and reduced mode on their hysteresis alone."""
    th_red, th_full = 8, 16
    held = set()
    current = FULL
    for window in run.detector.windows:
        (mode,) = window["modes"]
        mu = abs(window["taps"][1])
        if current == FULL and mode == FULL and mu < th_full:
            held.add(FULL)
        if current != DFE and mode == REDUCED and mu < th_red:
            held.add(REDUCED)
        current = mode
    if held != {FULL, REDUCED}:
        raise ModelError(f"{run.name}: hysteresis held only {sorted(held)}")


def config_writes():
    run = Run("config_writes", 6, "Forced-mode and threshold writes in mid-traffic on a clean "
              "channel. Decisions must equal the sent symbols whichever window end takes a "
              "write, and STATUS.MODE must show the new mode by the second window end. A last "
              "write starts with clk stopped for 16 pclk cycles and must not complete before "
              "clk runs again.")
    run.channel = Channel(run.rng, taps=(32, 0, 0, 0), noise=0.0)
    run.log2 = 7
    startup(run, [("CTRL", 0x0700)])
    window = 0

    def next_window(extra=0):
        nonlocal window
        window += 1
        return run.until_block(run.window_block(window), extra=extra)

    # force reduced, landing inside a window end
    next_window(extra=60)
    run.write("CTRL", 0x0705, at=run.now)
    next_window(extra=160)
    run.quiet_reads(["STATUS", "CTRL"])

    # force DFE-aided in mid-window
    next_window(extra=150)
    run.write("CTRL", 0x0704, at=run.now)
    next_window(extra=160)
    run.quiet_reads(["STATUS"])

    # estimator with TH_RED at 0, written around a window end
    next_window(extra=20)
    run.write("MODE_TH", 0xFF00FF00, at=run.now)
    run.write("CTRL", 0x0700)
    next_window(extra=160)
    run.quiet_reads(["STATUS", "MODE_TH"])

    # TH_TAIL at 0 selects full mode
    next_window(extra=100)
    run.write("TAIL_TH", 0x0000, at=run.now)
    next_window(extra=160)
    run.quiet_reads(["STATUS", "TAPS", "TAIL_ENERGY", "TAIL_TH"])

    # no clk edge, no completion
    run.write_held("TAIL_TH", 0x1234, 16, at=run.now)
    run.read("TAIL_TH")
    run.idle(run.apb_high - run.now + 8)
    run.checks.append(Run.check_clean)
    return run


def core_reset():
    run = Run("core_reset", 7, "Core resets in mid-traffic with smp_valid held high: a long "
              "one during a table rewrite with APB writes and reads while the core is held, "
              "and a two-cycle pulse. An APB access and a sample beat come in the first "
              "cycle after each reset ends.")
    run.channel = Channel(run.rng, taps=(32, 12, 4, 0), noise=0.8)
    run.log2 = 7
    startup(run, [("CTRL", 0x0700)])
    last = run.until_block(run.window_block(1))

    # long reset while the window's tables are being written
    reset_at = last + 110
    run.traffic_to_reset(reset_at)
    run.write("CTRL", 0x0705, at=reset_at + 10)
    run.write("MODE_TH", 0x030A06)
    run.read("TAPS", at=reset_at + 10 + STALE)
    run.read("WINDOWS")
    run.read("STATUS", need=0xFFFFFFFC)
    run.core_reset(run.apb_high + 30 - reset_at)
    release = run.now
    run.read("CTRL", at=release)
    run.read("MODE_TH")
    run.read("STATUS", at=release + STALE + 16)
    run.until_block(run.window_block(1), extra=160)
    run.quiet_reads(["STATUS", "TAPS", "WINDOWS"])

    # short pulse in mid-window
    run.until_block(run.window_block(1) + 60)
    run.traffic_to_reset(run.now + 40)
    run.core_reset(2)
    release = run.now
    run.write("CTRL", 0x0700, at=release)
    run.read("CTRL")
    run.read("STATUS", at=release + STALE + 16)
    run.until_block(run.window_block(2), extra=160)
    run.quiet_reads(["STATUS", "TAPS", "WINDOWS"])
    return run


def apb_reset():
    run = Run("apb_reset", 8, "APB resets alone in mid-traffic: one between transfers and one "
              "during a write, each followed by a read in the first pclk cycle after it "
              "ends. The core keeps running, and the next window end uses the reset values. "
              "Also unmapped addresses and writes to read-only registers. A third reset is "
              "made with clk stopped, after a SLICER write whose H0_MIN would make the next "
              "window fall back, and clk stays stopped for 10 more pclk cycles while a write "
              "of CTRL that forces full mode is offered. No access may complete until clk runs "
              "again. The write must then complete, the next window end must use the reset "
              "SLICER and full mode, and STATUS, TAPS and WINDOWS must return the new window's "
              "values.")
    run.channel = Channel(run.rng, taps=(32, 16, 6, 0), noise=0.8)
    run.log2 = 7
    startup(run, [("CTRL", 0x0704)])
    run.until_block(run.window_block(1), extra=150)

    run.apb_reset(6, at=run.now)
    run.read("CTRL")
    run.traffic(40)
    run.read_unmapped(0x040)
    run.write(0xFFC, 0x5A5A5A5A, err=1)
    run.write("ID", 0x12345678)
    run.read("ID")
    run.read("CTRL", addr=ADDR["CTRL"] | 2)
    second = run.window_block(1) + 256
    run.until_block(second, extra=160)
    run.quiet_reads(["STATUS", "TAPS", "WINDOWS"])

    run.write("CTRL", 0x0804, at=run.now)
    run.traffic(120)
    run.apb_reset(6, at=run.now, cut=("CTRL", 0x0805))
    run.read("CTRL")
    third = second + 256
    run.until_block(third, extra=160)
    run.quiet_reads(["STATUS", "TAPS", "WINDOWS", "CTRL"])

    # apb reset with clk stopped. SLICER is written first so that the clk half's acknowledge
    # stands high, as a stale one after a real transfer would, and so that the next window
    # falls back unless the reset reaches the clk half
    run.traffic(40)
    run.write("SLICER", 0x7F20, at=run.now)
    run.apb_reset_stopped(6, ("CTRL", 0x0806), 10)
    run.read("CTRL")
    run.quiet_reads(["STATUS", "TAPS", "WINDOWS"])
    run.until_block(third + 256, extra=160)
    run.quiet_reads(["STATUS", "TAPS", "WINDOWS", "TAIL_ENERGY", "CTRL"])
    run.checks.append(check_stopped_reset)
    return run


def check_stopped_reset(run):
    """The window after the reset with clk stopped must end in full mode and the one before
    in another, and the SLICER written before the reset must make that window fall back, or
    the reads could not tell whether the write and the reset landed."""
    before, after = run.detector.windows[-2:]
    if before["modes"] == {FULL} or after["modes"] != {FULL}:
        raise ModelError(f"{run.name}: the forced mode does not show at the last window end")
    if after["fallback"] or after["taps"][0] >= model.slicer_h0_min(0x7F20):
        raise ModelError(f"{run.name}: the last window does not tell SLICER from its reset value")


def muted():
    run = Run("muted", 9, "A whole window of zero samples with smp_valid high, then normal "
              "traffic. The estimator falls back to the slicer table of SLICER.H0, "
              "STATUS.FALLBACK is set and cleared by a write of 1, and decisions recover.")
    run.channel = Channel(run.rng, taps=(32, 4, 2, 0), noise=0.4)
    run.log2 = 7
    startup(run, [("CTRL", 0x0700), ("SLICER", 0x081C)], ["SLICER"])
    first_beat = model.block_pieces(run.window_block(1) + 1)[0][0]
    run.until_beat(first_beat - 1)
    run.channel.kind = "zero"
    run.until_block(run.window_block(2))
    run.channel.kind = "isi"
    run.traffic(160)
    run.quiet_reads(["STATUS", "TAPS", "TAIL_ENERGY"])
    run.write("STATUS", 0x20, at=run.now)
    run.quiet_reads(["STATUS"])
    run.until_block(run.window_block(3), extra=160)
    run.quiet_reads(["STATUS", "TAPS"])
    run.checks.append(check_recovery)
    return run


def check_recovery(run):
    """Blocks on the slicer table after the muted window decide far better than the muted
    ones."""
    windows = run.detector.windows
    if not windows[1]["fallback"] or windows[0]["fallback"] or windows[2]["fallback"]:
        raise ModelError(f"{run.name}: fallback only after the muted window expected")
    recovered = [b for b in run.detector.blocks if b.emitted and b.index > 0 and
                 windows[1]["threshold"] <= b.first_cycle < windows[2]["threshold"]]
    errors = sum(run.errors(b) for b in recovered)
    if not recovered or errors > len(recovered):
        raise ModelError(f"{run.name}: {errors} errors in {len(recovered)} blocks after the "
                         f"fallback")


def gaps():
    run = Run("gaps", 10, "Valid bursts and gaps with the mode chosen by the estimator, on a "
              "strong ISI channel. Two window ends are followed by beats placed so that the "
              "first block issued D_UPD cycles after the window's last beat takes the new "
              "tables and the one issued a cycle earlier does not.")
    run.channel = Channel(run.rng, taps=(32, 20, 8, 0), noise=1.0)
    run.valid = bursty(run.rng, on=(1, 30), off=(1, 9))
    run.log2 = 7
    startup(run, [("CTRL", 0x0700)])
    run.boundaries = []
    for window, offset in ((1, 0), (2, 1)):
        last = run.until_block(run.window_block(window))
        run.idle(last + D_UPD - 2 + offset - run.now)
        for _ in range(3):
            run.cycle(True)
        run.boundaries.append(run.window_block(window))
    run.until_block(run.window_block(3), extra=160)
    run.quiet_reads(["STATUS", "TAPS"])
    run.checks.append(check_boundaries)
    return run


def check_boundaries(run):
    """Swapping the tables of the two blocks either side of a flip must change a decision, or
    the run could not tell D_UPD from a cycle more or less."""
    blocks = {b.index: b for b in run.detector.blocks if b.epoch == 0}
    for window in run.boundaries:
        before = blocks[window + 1]
        after = blocks[window + 2]
        if before.table == after.table:
            raise ModelError(f"{run.name}: no new tables after block {window}")
        changed = False
        for block, other in ((before, after), (after, before)):
            for mode in other.modes:
                decisions, _sums, _energy = model.run_block(block.samples, other.table, mode)
                changed |= decisions != block.decisions
        if not changed:
            raise ModelError(f"{run.name}: the flip after block {window} is not visible")


LANE_BLOCKS = 330
LANE_TRUSTED = 24


def lane_split():
    run = Run("lane_split", 11, "One lane of an ISI channel with noise (h = 6, 3, 1.5 LSB) "
              "split over its three copies. Copy c decides lane blocks c, c + 3, c + 6 and so "
              "on, and its stream carries each of them as 80 lane samples, the block with its "
              "eight true neighbours on either side. The copies run one after another from a "
              "core reset each, in valid bursts at full rate with gaps that average about 26 "
              "samples a cycle, with the mode chosen by the estimator. A block that starts "
              "after the second table flip of its copy runs on estimates formed from "
              "decisions on adapted tables. Such a block is trusted, and its decisions must "
              "also equal the lane's symbols. The second table gives the trusted blocks of "
              "each copy and how many of them decide otherwise when framed with the copy's "
              "own neighbours, as blocks that overlap inside the copy's stream would be.")
    lane = Channel(run.rng, taps=(24, 12, 6, 0), noise=1.0)
    length = LANE_LEAD + model.DECIDED * COPIES * LANE_BLOCKS + model.WARMUP
    samples = []
    symbols = []
    while len(samples) < length:
        beat_samples, beat_symbols = lane.beat()
        samples += beat_samples
        symbols += beat_symbols

    run.valid = bursty(run.rng, on=(4, 30), off=(1, 7))
    run.log2 = 7
    run.trusted = adapted
    run.streams = []
    startup(run, [("CTRL", 0x0700)])
    for copy in range(COPIES):
        if copy:
            run.idle(last + L_DEC + 4 - run.now)
            run.core_reset(8, valid=False)
        run.idle(R_CORE)
        run.channel = CopyStream(samples, symbols, copy, LANE_BLOCKS)
        run.streams.append(run.channel)
        last = run.until_block(LANE_BLOCKS - 1)
    run.idle(last + L_DEC + 4 - run.now)
    run.checks.append(check_lane)
    return run


def adapted(run, block):
    windows = [w for w in run.detector.windows if w["epoch"] == block.epoch]
    return len(windows) >= 2 and block.first_cycle >= windows[1]["threshold"]


def check_lane(run):
    """Trusted blocks decide the lane's symbols, and in every copy some of them decide
    otherwise when framed with the copy's own neighbours instead of the lane's."""
    rows = []
    for epoch, stream in enumerate(run.streams):
        blocks = [b for b in run.detector.blocks if b.epoch == epoch and b.emitted]
        windows = [w for w in run.detector.windows if w["epoch"] == epoch]
        if len(blocks) != len(stream.lane_blocks) or len(windows) < 2 or \
                any(w["fallback"] for w in windows):
            raise ModelError(f"{run.name}: copy {stream.copy} emitted {len(blocks)} blocks "
                             f"and {len(windows)} windows")
        trusted = [b for b in blocks if run.trusted(run, b)]
        errors = sum(run.errors(b) for b in trusted)
        if len(trusted) < LANE_TRUSTED or errors:
            raise ModelError(f"{run.name}: copy {stream.copy} has {errors} errors in "
                             f"{len(trusted)} trusted blocks")

        # overlapping blocks cut from the copy's own samples
        own = []
        for index in range(len(blocks)):
            own += stream.samples[model.BLOCK * index + model.WARMUP:
                                  model.BLOCK * index + model.WARMUP + model.DECIDED]
        changed = 0
        wrong = 0
        for block in trusted:
            if block.index + 1 == len(blocks):
                continue
            start = model.DECIDED * block.index
            samples = own[start - model.WARMUP:start + model.DECIDED + model.WARMUP]
            outcomes = [model.run_block(samples, block.table, mode)[0]
                        for mode in sorted(block.modes)]
            if any(decisions != block.decisions for decisions in outcomes):
                changed += 1
            sent = run.sent(block)
            wrong += max(sum(d != s for d, s in zip(decisions, sent)) for decisions in outcomes)
        if not changed:
            raise ModelError(f"{run.name}: copy {stream.copy} decides the same with the "
                             f"copy's own neighbours")
        (mode,) = windows[1]["modes"]
        rows.append((stream.copy, f"{stream.lane_blocks[0]} to {stream.lane_blocks[-1]}",
                     MODE_NAMES[mode], len(trusted), f"{errors}/{64 * len(trusted)}",
                     f"{changed} ({wrong} symbols)"))
    run.notes = (["Copy", "Lane blocks (every third)", "Mode", "Trusted", "Errors",
                  "Changed with own neighbours"], rows)


def engines():
    run = Run("engines", 12, "Every engine of every tile in each mode, on a duobinary-like channel "
              "(h = 5, 5 LSB) with heavy noise: two windows in full mode, one reduced and one "
              "DFE-aided. Gaps inside the blocks make a block span an odd number of cycles when "
              "its number is a multiple of 3, so every engine sees both parities in every "
              "window. A fifth window, in full mode, holds the samples near the levels at which "
              "the trellis stays undecided on the tables in use, so that tail samples reach the "
              "decisions. A sixth window of samples at +31 decides +3 throughout, so every term "
              "of the lag sums carries the full level of its sample, and TAPS and TAIL_ENERGY "
              "are read after it. A seventh window stays at +31 in DFE-aided mode on the tables "
              "of the sixth, whose levels all lie so far below the samples that every branch "
              "metric is 63 and the trellis never leaves state 0, so every error term is 63. "
              "WINDOW_LOG2 is written as 15, which acts as 12, and after 2,239 blocks it is "
              "lowered to 2, which acts as 7 and ends the window with the next result. The error "
              "energy of 2,240 blocks over 2^13 exceeds 65535, so both the error energy and the "
              "tail energy saturate, and TAPS, TAIL_ENERGY, WINDOWS and STATUS are read after "
              "it.")
    run.channel = Channel(run.rng, taps=(20, 20, 0, 0), noise=2.0)
    run.valid = block_gaps(run.rng)
    run.log2 = 7
    plan = [("isi", FULL), ("isi", FULL), ("isi", REDUCED), ("isi", DFE), ("held", FULL),
            ("constant", FULL)]
    startup(run, [("CTRL", 0x0704 | plan[0][1])], ["CTRL"])
    run.idle(R_CORE)
    run.held_window = plan.index(("held", FULL)) + 1
    run.constant_window = len(plan)
    for window, (kind, mode) in enumerate(plan, 1):
        run.channel.kind = kind
        if kind == "held":
            run.channel.levels = undecided_levels(run.tables_now(), mode)

        # mode of the next window, written in mid-window
        next_mode = plan[window][1] if window < len(plan) else DFE
        if next_mode != mode:
            run.until_block(run.window_block(window) - 64)
            run.write("CTRL", 0x0704 | next_mode, at=run.now)
        run.until_block(run.window_block(window))
    run.traffic(160)
    run.quiet_reads(["TAPS", "TAIL_ENERGY", "STATUS"])
    saturation(run, run.window_block(len(plan)) + 1)
    run.checks += [check_engines, check_saturation]
    return run


SATURATED_BLOCKS = 2240


def saturation(run, first):
    """A window of SATURATED_BLOCKS blocks at +31 in DFE-aided mode on the tables of the
    constant window, ended early by a lowered WINDOW_LOG2."""
    run.valid = always
    run.write("CTRL", 0x0F04 | DFE, at=run.now)
    last = run.until_block(first + SATURATED_BLOCKS - 2)

    # the write lands after the window-end span of the block before and ahead of the next one
    run.idle(last + D_UPD + 2 - run.now)
    run.write("CTRL", 0x0204 | DFE, at=run.now)
    run.idle(run.apb_high + 2 - run.now)
    run.until_block(first + SATURATED_BLOCKS - 1)
    run.traffic(160)
    run.quiet_reads(["TAPS", "TAIL_ENERGY", "WINDOWS", "STATUS"])


def check_saturation(run):
    """The last window holds SATURATED_BLOCKS blocks, ends at WINDOW_LOG2 7, and saturates
    both the error energy and the tail energy."""
    window = run.detector.windows[-1]
    log2 = window["log2"]
    count = window["block"] - run.detector.windows[-2]["block"]
    mse = (window["acc_energy"] + (1 << (5 + log2))) >> (6 + log2)
    h3 = window["taps"][3]
    if count != SATURATED_BLOCKS or log2 != 7 or mse <= 65535 or \
            window["mse"] != 65535 or window["tail"] != 65535 or (h3 * h3 + 8) >> 4 == 0:
        raise ModelError(f"{run.name}: the last window of {count} blocks gives an error "
                         f"energy of {mse} and taps {window['taps']}, not saturated")


def tail_changes(samples, table, mode, decisions):
    """Number of tail samples that change a decision when moved by 8 LSB."""
    changed = 0
    for position in range(model.WARMUP + model.DECIDED, model.BLOCK):
        other = list(samples)
        other[position] += 8 if other[position] < 8 else -8
        changed += model.run_block(other, table, mode)[0] != decisions
    return changed


def undecided_levels(table, mode, count=3, trials=6):
    """The levels from -16 to 16 at which samples held within 1 LSB leave the most tail
    samples able to change a decision."""
    rng = random.Random(1)
    scores = []
    for level in range(-16, 17):
        changed = 0
        for _ in range(trials):
            samples = [level + rng.randint(-1, 1) for _ in range(model.BLOCK)]
            decisions = model.run_block(samples, table, mode)[0]
            changed += tail_changes(samples, table, mode, decisions)
        scores.append((-changed, level))
    return [level for _changed, level in sorted(scores)[:count]]


def check_engines(run):
    """Every engine takes blocks of each mode spread over an odd and an even number of cycles,
    a held block whose tail reaches its decisions, and decides +3 on constant samples."""
    engine_count = 8 * ENGINES
    spreads = set()
    undecided = set()
    windows = run.detector.windows
    for block in run.detector.blocks:
        engine = block.index % engine_count
        (mode,) = block.modes
        spreads.add((engine, mode, (block.last_cycle - block.first_cycle) % 2))
        window = block.index >> run.log2
        if window == run.held_window - 1 and block.first_cycle >= windows[window - 1]["threshold"]:
            if tail_changes(block.samples, block.table, mode, block.decisions):
                undecided.add(engine)
        if window == run.constant_window - 1 and set(block.decisions) != {3}:
            raise ModelError(f"{run.name}: block {block.index} of constant samples decides "
                             f"other than +3")
    missing = [(e, MODE_NAMES[m], p) for e in range(engine_count)
               for m in (DFE, REDUCED, FULL) for p in (0, 1) if (e, m, p) not in spreads]
    if missing:
        raise ModelError(f"{run.name}: no block spread as engine, mode, parity {missing[0]}")
    if len(undecided) != engine_count:
        raise ModelError(f"{run.name}: only {len(undecided)} engines decide on a tail sample")


RUNS = [workload, mode_full, mode_reduced, mode_dfe, adapt, config_writes, core_reset,
        apb_reset, muted, gaps, lane_split, engines]


def window_table(run):
    rows = []
    for window in run.detector.windows:
        blocks = [b for b in run.detector.blocks
                  if b.emitted and b.epoch == window["epoch"] and b.index <= window["block"]
                  and b.index > window["block"] - (1 << window["log2"])]
        errors = sum(run.errors(b) for b in blocks)
        modes = "/".join(MODE_NAMES[m] for m in sorted(window["modes"]))
        rows.append((window["epoch"], window["number"], window["last_cycle"],
                     " ".join(str(h) for h in window["taps"]), window["tail"],
                     "yes" if window["fallback"] else "no", modes,
                     f"{errors}/{64 * len(blocks)}"))
    return rows


def table_rst(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def readme(runs):
    text = ["Test vectors\n============\n\n",
            f"Every file in this folder was written by ``{WRITER}`` from the reference model "
            "``model/mlse_model.py``, which follows the chapters on the interface and the "
            "detection algorithm. Run ``python3 model/generate.py`` from the repository root "
            "to write them again. The output is the same on every run, and "
            "``tests/check_vectors.sh`` fails when this folder differs from it.\n\n",
            "Each run folder holds four files, read by the testbench with the run's name "
            "given as ``+test=NAME``.\n\n",
            table_rst(["File", "Contents"], [
                ("stim.hex", "one word a ``clk`` cycle: bit 195 marks the throughput window, "
                 "bit 194 toggles the transmit bus, bit 193 ``rst_n``, bit 192 ``smp_valid``, "
                 "bits 191 to 0 ``smp_data``"),
                ("dec.hex", "expected decision beats, ended by cycle ffffffff: the cycle in "
                 "bits 223 to 192, the sent symbols in bits 191 to 128, the mask of "
                 "``dec_data`` bits that must equal them in bits 127 to 64, and ``dec_data`` "
                 "in bits 63 to 0"),
                ("apb.txt", "APB operations: earliest start cycle, deadline cycle, kind (0 "
                 "read, 1 write, 2 APB reset, 3 write cut by an APB reset, 4 write with ``clk`` "
                 "stopped, 5 APB reset with ``clk`` stopped, left stopped for the kind 4 write that "
                 "follows), address, write "
                 "data, expected read data, mask of settled bits, expected ``apb_slverr`` and "
                 "the length of the reset or of the clock stop in ``pclk`` cycles"),
                ("run.txt", "number of cycles, the transmit-bus delay and the number of "
                 "decisions compared with the sent symbols"),
            ]), "\n",
            "Cycle n is the ``clk`` period that ends with the n-th rising edge from the start. "
            "A read's expected value holds only in the bits whose value the specification "
            "fixes over the read's whole span, which runs from "
            f"{STALE} cycles before its start (the age of a status copy) to its deadline. "
            f"Deadlines assume {CLK_NS} ns and {PCLK_NS:.0f} ns clock periods.\n\n",
            "Runs\n----\n\n"]
    rows = []
    for run in runs:
        blocks = sum(1 for b in run.detector.blocks if b.emitted)
        rows.append((run.name, len(run.cycles), blocks, len(run.detector.windows),
                     sum(1 for op in run.ops if op[2] == READ)))
    text.append(table_rst(["Run", "Cycles", "Blocks out", "Windows", "APB reads"], rows))
    text.append("\n")
    for run in runs:
        text.append(f"{run.name}\n{'~' * len(run.name)}\n\n{run.summary}\n\n")
        text.append(table_rst(["Epoch", "Window", "Last beat", "h0 h1 h2 h3", "Tail",
                               "Fallback", "Next mode", "Errors"], window_table(run)))
        text.append("\n")
        if run.notes:
            text.append(table_rst(*run.notes))
            text.append("\n")
    text.append("The errors column counts decisions that differ from the sent symbols in the "
                "window's blocks. It is a property of the channel. The testbench compares "
                "every decision with the model, and with the sent symbols only where "
                "``dec.hex`` marks them, which is in the trusted blocks of lane_split.\n")
    return "".join(text)


def readme_at(runs, released_ns):
    """The readme, which at another clk period than the released one names the option in the
    command that writes the folder again and the testbench's period and folder."""
    text = readme(runs)
    if CLK_NS == released_ns:
        return text
    changes = [
        ("Run ``python3 model/generate.py`` from the repository root",
         f"Run ``python3 model/generate.py --clk-ns {CLK_NS} --out DIR`` from the repository "
         "root, with DIR this folder,"),
        (f"{PCLK_NS:.0f} ns clock periods.",
         f"{PCLK_NS:.0f} ns clock periods, so the testbench must run with "
         f"``+period_ns={CLK_NS}`` and read this folder through ``+cases``."),
    ]
    for old, new in changes:
        if old not in text:
            raise ModelError(f"the readme has no sentence with '{old}'")
        text = text.replace(old, new, 1)
    return text


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the model.")
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the runs")
    parser.add_argument("--clk-ns", type=float, default=CLK_NS,
                        help=f"clk period in ns that the APB schedules assume, {CLK_NS} by default")
    options = parser.parse_args(arguments)
    if options.clk_ns <= 0:
        parser.error(f"the clk period must be positive, not {options.clk_ns} ns")
    released_ns = CLK_NS
    if options.clk_ns != released_ns and options.out.resolve() == CASES.resolve():
        parser.error(f"--clk-ns {options.clk_ns} needs another --out, since {CASES} holds the "
                     f"vectors at {released_ns} ns")
    use_period(options.clk_ns)
    names = options.names
    unknown = set(names) - {f.__name__ for f in RUNS}
    if unknown:
        parser.error(f"no run named {', '.join(sorted(unknown))}")

    chosen = [f for f in RUNS if not names or f.__name__ in names]
    runs = []
    for make in chosen:
        run = make().build()
        for check in run.checks:
            check(run)
        run.write_files(options.out)
        runs.append(run)
        print(f"{run.name}: {len(run.cycles)} cycles, {len(run.beats)} decision beats, "
              f"{len(run.detector.windows)} windows")
    if not names:
        (options.out / "README.rst").write_text(readme_at(runs, released_ns))


if __name__ == "__main__":
    main(sys.argv[1:])
