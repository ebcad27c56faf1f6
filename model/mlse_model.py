import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
INTERFACE = ROOT / "doc" / "interface.rst"

DFE = 0
REDUCED = 1
FULL = 2
ACTIVE_SLOTS = {DFE: 1, REDUCED: 2, FULL: 4}

BLOCK = 80
WARMUP = 8
DECIDED = 64
LANES = 32


class ModelError(Exception):
    pass


def read_interface(path=INTERFACE):
    text = pathlib.Path(path).read_text()
    engines = int(re.search(r"``ENGINES`` is (\d+)", text).group(1))

    section = text.split("\nFixed latencies\n", 1)[1]
    section = re.split(r"\n[^\n]+\n-{4,}\n", section, maxsplit=1)[0]
    latencies = {}
    for line in section.splitlines():
        match = re.match(r"^([A-Z][A-Z_]+)\s+(\d+)\s", line)
        if match:
            latencies[match.group(1)] = int(match.group(2))
    for name in ("L_DEC", "D_UPD", "R_CORE", "L_TXB"):
        if name not in latencies:
            raise ModelError(f"{name} missing from the fixed latencies table")
    return engines, latencies


# arithmetic

def level(code):
    return 2 * code - 3


def rnd4(value):
    return (value + 2) >> 2


def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def build_table(h0, h1, h2):
    expected = [sat8(rnd4(h0 * level(a) + h1 * level(s))) for s in range(4) for a in range(4)]
    terms = [sat8(rnd4(h2 * level(c))) for c in range(4)]
    return tuple(expected + terms)


def slicer_table(h0):
    return build_table(h0, 0, 0)


_metric_cache = {}


def metric_rows(table):
    rows = _metric_cache.get(table)
    if rows is None:
        rows = []
        for sample in range(-32, 32):
            row = []
            for s in range(4):
                for a in range(4):
                    for c in range(4):
                        row.append(min(abs(sample - table[4 * s + a] - table[16 + c]), 63))
            rows.append(row)
        _metric_cache[table] = rows
    return rows


def better(x, y):
    return ((x - y) & 255) >= 128


def minimum(values):
    """Index that wins in one comparator level, ties to the lowest index."""
    winners = []
    for i, value in enumerate(values):
        if all(better(value, values[j]) for j in range(i)) and \
                not any(better(values[j], value) for j in range(i + 1, len(values))):
            winners.append(i)
    if len(winners) != 1:
        raise ModelError(f"no single minimum among path metrics {values}")
    return winners[0]


def minimum4(v0, v1, v2, v3):
    b10 = ((v1 - v0) & 255) >= 128
    b20 = ((v2 - v0) & 255) >= 128
    b30 = ((v3 - v0) & 255) >= 128
    b21 = ((v2 - v1) & 255) >= 128
    b31 = ((v3 - v1) & 255) >= 128
    b32 = ((v3 - v2) & 255) >= 128
    wins = (not (b10 or b20 or b30),
            b10 and not (b21 or b31),
            b20 and b21 and not b32,
            b30 and b31 and b32)
    if sum(wins) != 1:
        raise ModelError(f"no single minimum among path metrics {(v0, v1, v2, v3)}")
    return wins.index(True)


# engine

TOP_SHIFT = 2 * 71
DECISION_SHIFT = 2 * 63


def run_block(samples, table, mode):
    """One block of 80 samples: returns (64 decisions, S_0..S_3, Q)."""
    rows = metric_rows(table)
    slots = ACTIVE_SLOTS[mode]
    tag = [0, 1, 2, 3]
    prior = [0, 1, 2, 3]
    metric = [0, 0, 0, 0]
    survivor = [0, 0, 0, 0]
    stream = [None] * BLOCK

    for step in range(BLOCK):
        row = rows[samples[step] + 32]
        record = step >= WARMUP

        if mode == FULL:
            base = [16 * tag[j] + prior[j] for j in range(4)]
            new_metric = [0] * 4
            new_prior = [0] * 4
            new_survivor = [0] * 4
            for a in range(4):
                cand = [(metric[j] + row[base[j] + 4 * a]) & 255 for j in range(4)]
                p = minimum4(*cand)
                new_metric[a] = cand[p]
                new_prior[a] = tag[p]
                if record:
                    new_survivor[a] = (survivor[p] >> 2) | (a << TOP_SHIFT)
            metric = new_metric
            prior = new_prior
            tag = [0, 1, 2, 3]
            if record:
                survivor = new_survivor

        elif mode == REDUCED:
            base0 = 16 * tag[0] + prior[0]
            base1 = 16 * tag[1] + prior[1]
            pick = [0] * 4
            win = [0] * 4
            for a in range(4):
                cand0 = (metric[0] + row[base0 + 4 * a]) & 255
                cand1 = (metric[1] + row[base1 + 4 * a]) & 255
                if better(cand1, cand0):
                    pick[a] = 1
                    win[a] = cand1
                else:
                    win[a] = cand0
            first = minimum4(*win)
            others = [a for a in range(4) if a != first]
            second = others[minimum([win[a] for a in others])]
            kept = (first, second)
            new_metric = [win[b] for b in kept]
            new_prior = [tag[pick[b]] for b in kept]
            if record:
                new_survivor = [(survivor[pick[b]] >> 2) | (b << TOP_SHIFT) for b in kept]
                survivor[0], survivor[1] = new_survivor
            metric[0], metric[1] = new_metric
            prior[0], prior[1] = new_prior
            tag[0], tag[1] = kept

        else:
            base0 = 16 * tag[0] + prior[0]
            cand = [(metric[0] + row[base0 + 4 * a]) & 255 for a in range(4)]
            b = minimum4(*cand)
            metric[0] = cand[b]
            prior[0] = tag[0]
            tag[0] = b
            if record:
                survivor[0] = (survivor[0] >> 2) | (b << TOP_SHIFT)

        if step >= 2 * WARMUP:
            best = best_slot(metric, slots)
            stream[step - WARMUP] = (survivor[best] >> DECISION_SHIFT) & 3

    best = best_slot(metric, slots)
    decisions = [(survivor[best] >> (2 * i)) & 3 for i in range(DECIDED)]
    sums, energy = correlate(samples, stream, table)
    return decisions, sums, energy


def best_slot(metric, slots):
    if slots == 1:
        return 0
    if slots == 2:
        return 1 if better(metric[1], metric[0]) else 0
    return minimum4(*metric)


def correlate(samples, stream, table):
    def lv_at(m):
        return 0 if m < WARMUP else level(stream[m])

    sums = []
    for lag in range(4):
        total = sum(samples[m] * lv_at(m - lag) for m in range(WARMUP, WARMUP + DECIDED))
        sums.append(total)

    energy = 0
    for m in range(WARMUP + 2, WARMUP + DECIDED):
        error = samples[m] - table[4 * stream[m - 1] + stream[m]] - table[16 + stream[m - 2]]
        error = min(abs(error), 63)
        energy += error * error
    return sums, energy


# registers

ADDR = {
    "ID": 0x000, "CTRL": 0x004, "MODE_TH": 0x008, "TAIL_TH": 0x00C, "SLICER": 0x010,
    "STATUS": 0x020, "TAPS": 0x028, "TAIL_ENERGY": 0x02C,
    "WINDOWS": 0x030,
}
CONFIG_RESET = {"CTRL": 0x00000802, "MODE_TH": 0x00021008, "TAIL_TH": 0x00000040,
                "SLICER": 0x00000820}
CONFIG_MASK = {"CTRL": 0x00000F07, "MODE_TH": 0x00FFFFFF, "TAIL_TH": 0x0000FFFF,
               "SLICER": 0x0000FFFF}
STATUS_FIELDS = ("MODE", "FALLBACK", "BANK", "TAPS", "TAIL_ENERGY", "WINDOWS")


def id_value(engines):
    return 0x4D4C0000 | 8 << 8 | engines


def force_of(ctrl):
    mode = ctrl & 3
    return bool(ctrl >> 2 & 1), FULL if mode == 3 else mode


def window_log2(ctrl):
    return min(max(ctrl >> 8 & 15, 7), 12)


def reset_mode(ctrl):
    forced, mode = force_of(ctrl)
    return mode if forced else FULL


def slicer_h0(slicer):
    return signed(slicer, 8)


def slicer_h0_min(slicer):
    return signed(slicer >> 8, 8)


# estimator

def estimate(acc, acc_energy, log2):
    shift = 20 + log2
    taps = [sat8((a * 13107 + (1 << (shift - 1))) >> shift) for a in acc]
    mse = min((acc_energy + (1 << (5 + log2))) >> (6 + log2), 65535)
    tail = min(mse + ((taps[3] * taps[3] + 8) >> 4), 65535)
    return taps, mse, tail


def select_mode(current, h1, tail, mode_th, tail_th):
    th_red = mode_th & 255
    th_full = mode_th >> 8 & 255
    hyst = mode_th >> 16 & 255
    th_tail = tail_th & 0xFFFF
    mu = abs(h1)
    full_up = mu >= th_full or tail >= th_tail
    full_hold = mu + hyst >= th_full or tail + hyst >= th_tail
    red_up = mu >= th_red
    red_hold = mu + hyst >= th_red
    if full_up or (current == FULL and full_hold):
        return FULL
    if red_up or (current != DFE and red_hold):
        return REDUCED
    return DFE


def taps_word(taps):
    return sum((h & 255) << (8 * i) for i, h in enumerate(taps))


# configuration seen by the clk side

class ConfigHistory:
    """Clk-side configuration: each change lands somewhere in [low, high]."""

    def __init__(self):
        self.events = {name: [] for name in CONFIG_RESET}

    def change(self, name, low, high, value):
        self.events[name].append((low, high, value & CONFIG_MASK[name]))

    def values(self, name, low, high):
        events = self.events[name]
        settled = [e for e in events if e[1] < low]
        before = max(settled, key=lambda e: e[1])[2] if settled else CONFIG_RESET[name]
        found = {before}
        for e in events:
            if e[0] <= high and e[1] >= low:
                found.add(e[2])
        return found

    def value(self, name, low, high, what):
        found = self.values(name, low, high)
        if len(found) != 1:
            raise ModelError(f"{name} is not settled for {what} in cycles {low} to {high}")
        return found.pop()


# status seen by a read

class FieldHistory:
    def __init__(self):
        self.events = {name: [] for name in STATUS_FIELDS}
        self.blackouts = []

    def change(self, name, low, high, value):
        self.events[name].append((low, high, value))

    def value(self, name, low, high):
        """Value read over [low, high], or None where the specification leaves it open."""
        for b_low, b_high in self.blackouts:
            if b_low <= high and b_high >= low:
                return None
        events = self.events[name]
        if any(e[0] <= high and e[1] >= low for e in events):
            return None
        settled = [e for e in events if e[1] < low]
        if not settled:
            return 0
        last = max(settled, key=lambda e: (e[0], e[1]))
        for e in settled:
            if e is not last and e[1] >= last[0] and e[2] != last[2]:
                return None
        return last[2]


# framing, dispatch, estimator and output timing

def block_pieces(k):
    """(beat, lanes, first position) of each part of block k, in position order."""
    base = 5 * (k // 2)
    if k % 2 == 0:
        return [(base, (0, 32), 0), (base + 1, (0, 32), 32), (base + 2, (0, 16), 64)]
    return [(base + 2, (16, 32), 0), (base + 3, (0, 32), 16), (base + 4, (0, 32), 48)]


def block_count(beats):
    """Blocks complete after this many beats."""
    return 2 * (beats // 5) + (1 if beats % 5 >= 3 else 0)


class Block:
    __slots__ = ("epoch", "index", "first_cycle", "last_cycle", "samples", "bank", "modes",
                 "table", "decisions", "sums", "energy", "due", "emitted", "window_end")


class Detector:
    def __init__(self, interface=INTERFACE, engines=None):
        self.engines, self.latency = read_interface(interface)
        if engines is not None:
            self.engines = engines
        self.l_dec = self.latency["L_DEC"]
        self.d_upd = self.latency["D_UPD"]
        self.r_core = self.latency["R_CORE"]

    def run(self, stim, config, blackouts=(), clears=(), end=None):
        """stim: per cycle (rst_n, smp_valid, 32 samples).  Returns beats, blocks, fields."""
        self.stim = stim
        self.config = config
        self.fields = FieldHistory()
        self.fields.blackouts = list(blackouts)
        self.end = len(stim) if end is None else end
        self.beats = []
        self.blocks = []
        self.windows = []

        for low, high, bits in clears:
            if bits >> 5 & 1:
                self.fields.change("FALLBACK", low, high, 0)

        previous_stop = None
        for epoch, (release, stop) in enumerate(self.epochs()):
            self.run_epoch(epoch, release, stop, previous_stop)
            previous_stop = stop

        self.beats.sort()
        for a, b in zip(self.beats, self.beats[1:]):
            if a[0] == b[0]:
                raise ModelError(f"two decision beats in cycle {a[0]}")
        return self.beats

    def epochs(self):
        spans = []
        in_reset = True
        release = None
        for cycle, (rst_n, _valid, _data) in enumerate(self.stim):
            if in_reset and rst_n:
                release = cycle
                in_reset = False
            elif not in_reset and not rst_n:
                spans.append((release, cycle))
                in_reset = True
        if not in_reset:
            spans.append((release, len(self.stim)))
        return spans

    def run_epoch(self, epoch, release, stop, previous_stop):
        config = self.config
        fields = self.fields
        reset_follows = stop < len(self.stim)

        start = 0 if previous_stop is None else previous_stop
        for name in ("FALLBACK", "BANK", "TAPS", "TAIL_ENERGY", "WINDOWS"):
            fields.change(name, start, start + 8, 0)

        # beats taken once the reset synchronisers have let go
        beat_cycles = []
        beat_data = []
        for cycle in range(release + self.r_core, stop):
            _rst_n, valid, data = self.stim[cycle]
            if valid:
                beat_cycles.append(cycle)
                beat_data.append(data)

        settle = (release - 2, release + self.r_core + 2)
        ctrl = config.value("CTRL", *settle, "the mode after a core reset")
        slicer = config.value("SLICER", *settle, "the tables after a core reset")
        reset_state = (0, {reset_mode(ctrl)}, slicer_table(slicer_h0(slicer)))
        fields.change("MODE", start, release + self.r_core + 8, reset_mode(ctrl))

        flips = []
        count = 0
        acc = [0, 0, 0, 0]
        acc_energy = 0
        modes_now = {reset_mode(ctrl)}
        bank_now = 0
        windows = 0
        engine_start = {}
        engine_count = 8 * self.engines

        for k in range(block_count(len(beat_cycles))):
            block = Block()
            block.epoch = epoch
            block.index = k
            pieces = block_pieces(k)
            block.first_cycle = beat_cycles[pieces[0][0]]
            block.last_cycle = beat_cycles[pieces[-1][0]]
            block.samples = []
            for beat, lanes, _position in pieces:
                block.samples += beat_data[beat][lanes[0]:lanes[1]]
            block.window_end = None
            block.emitted = False
            self.blocks.append(block)

            # the specification rules out a beat that overwrites positions not yet read
            engine = k % engine_count
            started = engine_start.get(engine)
            for beat, lanes, position in pieces:
                last_position = position + lanes[1] - lanes[0] - 1
                if started is not None and started + last_position > beat_cycles[beat]:
                    raise ModelError(f"block {k} of epoch {epoch} overwrites position "
                                     f"{last_position} before engine {engine} has read it")
            engine_start[engine] = block.last_cycle + 1

            # bank, mode and tables of the block
            state = reset_state
            for threshold, flip_state in flips:
                if threshold <= block.first_cycle:
                    state = flip_state
            block.bank, block.modes, block.table = state

            results = [run_block(block.samples, block.table, mode) for mode in sorted(block.modes)]
            if any(r != results[0] for r in results[1:]):
                raise ModelError(f"block {k} of epoch {epoch} depends on a mode that the "
                                 f"specification leaves open: {sorted(block.modes)}")
            block.decisions, block.sums, block.energy = results[0]

            block.due = block.last_cycle + self.l_dec
            if reset_follows and stop - 2 <= block.due <= stop + 10:
                raise ModelError(f"block {k} is due in cycle {block.due}, too near the core "
                                 f"reset in cycle {stop}")
            for half in range(2):
                if block.due + half < min(stop, self.end):
                    word = 0
                    for i in range(32):
                        word |= block.decisions[32 * half + i] << (2 * i)
                    self.beats.append((block.due + half, word))
                    block.emitted = True

            # estimator
            low = block.last_cycle
            high = block.last_cycle + self.d_upd
            if high >= stop:
                # a reset near the window end leaves open whether the result was counted
                for name in ("WINDOWS", "TAPS", "TAIL_ENERGY", "FALLBACK", "MODE", "BANK"):
                    fields.change(name, low, stop - 1, None)
                continue
            count += 1
            for lag in range(4):
                acc[lag] += block.sums[lag]
            acc_energy += block.energy

            ctrl_values = config.values("CTRL", low, high)
            ends = {count >= (1 << window_log2(c)) for c in ctrl_values}
            if len(ends) != 1:
                raise ModelError(f"the window length is open at block {k} of epoch {epoch}")
            if not ends.pop():
                continue

            log2 = {window_log2(c) for c in ctrl_values}
            if len(log2) != 1:
                raise ModelError(f"WINDOW_LOG2 is open at the window end of block {k}")
            window = self.window_end(block, acc, acc_energy, log2.pop(), modes_now)
            windows = (windows + 1) & 0xFFFF
            modes_now = window["modes"]
            bank_now ^= 1
            threshold = block.last_cycle + self.d_upd
            flips.append((threshold, (bank_now, modes_now, window["table"])))
            window.update(epoch=epoch, threshold=threshold, bank=bank_now, number=windows)
            block.window_end = window
            self.windows.append(window)

            fields.change("WINDOWS", low, high, windows)
            fields.change("TAPS", low, high, taps_word(window["taps"]))
            fields.change("TAIL_ENERGY", low, high, window["tail"])
            if window["fallback"]:
                fields.change("FALLBACK", low, high, 1)

            # the flip shows in STATUS from the window end until its first block is issued
            issued = [c for j, c in enumerate(beat_cycles) if j % 5 in (0, 2) and c >= threshold]
            if issued:
                flip_high = max(issued[0], threshold) + 4
            elif reset_follows:
                flip_high = stop - 1
            else:
                flip_high = self.end + 1
            window["issued"] = issued[0] if issued else None
            mode = min(modes_now) if len(modes_now) == 1 else None
            fields.change("MODE", low, flip_high, mode)
            fields.change("BANK", low, flip_high, bank_now)

            count = 0
            acc = [0, 0, 0, 0]
            acc_energy = 0

    def window_end(self, block, acc, acc_energy, log2, modes_now):
        low = block.last_cycle
        high = block.last_cycle + self.d_upd
        taps, mse, tail = estimate(acc, acc_energy, log2)
        slicer = self.config.value("SLICER", low, high, "a window end")
        h0_min = slicer_h0_min(slicer)
        fallback = taps[0] < h0_min
        if fallback:
            table = slicer_table(slicer_h0(slicer))
        else:
            table = build_table(taps[0], taps[1], taps[2])

        modes = set()
        for ctrl in self.config.values("CTRL", low, high):
            forced, forced_mode = force_of(ctrl)
            if forced:
                modes.add(forced_mode)
                continue
            if fallback:
                modes |= modes_now
                continue
            for mode_th in self.config.values("MODE_TH", low, high):
                for tail_th in self.config.values("TAIL_TH", low, high):
                    for current in modes_now:
                        modes.add(select_mode(current, taps[1], tail, mode_th, tail_th))
        return {"block": block.index, "last_cycle": block.last_cycle, "taps": taps, "mse": mse,
                "tail": tail, "fallback": fallback, "table": table, "modes": modes,
                "acc": list(acc), "acc_energy": acc_energy, "log2": log2}

    def status_word(self, low, high):
        """STATUS as read over [low, high]: (value, mask of settled bits)."""
        value = 0
        mask = 0
        for name, shift, width in (("MODE", 0, 2), ("FALLBACK", 5, 1), ("BANK", 8, 1)):
            field = self.fields.value(name, low, high)
            if field is not None:
                value |= field << shift
                mask |= ((1 << width) - 1) << shift
        mask |= 0xFFFFFFFF & ~0x123
        return value, mask

    def register(self, name, low, high):
        """A status register as read over [low, high]: (value, mask of settled bits)."""
        if name == "STATUS":
            return self.status_word(low, high)
        field = self.fields.value(name, low, high)
        if field is None:
            return 0, 0
        return field, 0xFFFFFFFF
