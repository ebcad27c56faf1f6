import random
import unittest

import generate
import mlse_model as model
from mlse_model import DFE, FULL, REDUCED


def clean_block(rng, h0=32):
    symbols = [rng.randrange(4) for _ in range(model.BLOCK)]
    samples = [(h0 * model.level(a) + 2) >> 2 for a in symbols]
    return symbols, samples


def stream(cycles, valid, rng, release=10):
    stim = []
    for cycle in range(cycles):
        rst_n = int(cycle >= release)
        data = [rng.randrange(-32, 32) for _ in range(model.LANES)]
        stim.append((rst_n, int(valid(cycle)), data))
    return stim


class Arithmetic(unittest.TestCase):
    def test_interface_table(self):
        engines, latency = model.read_interface()
        self.assertIn(engines, (4, 5, 6))
        self.assertEqual(set(latency), {"L_DEC", "D_UPD", "R_CORE", "L_TXB"})

    def test_rounding(self):
        self.assertEqual([model.rnd4(x) for x in (-6, -3, -2, 1, 2, 6)], [-1, -1, 0, 0, 1, 2])
        self.assertEqual(model.sat8(300), 127)
        self.assertEqual(model.sat8(-300), -128)

    def test_slicer_table(self):
        table = model.slicer_table(32)
        self.assertEqual(table[:4], (-24, -8, 8, 24))
        self.assertEqual(table[4:8], table[:4])
        self.assertEqual(table[16:], (0, 0, 0, 0))

    def test_isi_table(self):
        table = model.build_table(32, 16, 8)
        self.assertEqual(table[4 * 3 + 0], model.rnd4(32 * -3 + 16 * 3))
        self.assertEqual(table[16:], (-6, -2, 2, 6))

    def test_modulo_compare(self):
        self.assertTrue(model.better(250, 4))
        self.assertFalse(model.better(4, 250))
        self.assertFalse(model.better(7, 7))
        self.assertEqual(model.minimum4(9, 3, 3, 200), 3)
        self.assertEqual(model.minimum4(9, 3, 3, 5), 1)
        self.assertEqual(model.minimum([250, 2, 250]), 0)

    def test_single_minimum_within_spread(self):
        rng = random.Random(3)
        for _ in range(2000):
            base = rng.randrange(256)
            values = [(base + rng.randrange(127)) & 255 for _ in range(4)]
            self.assertEqual(model.minimum4(*values), model.minimum(values))


class Engine(unittest.TestCase):
    def test_clean_channel_every_mode(self):
        rng = random.Random(1)
        table = model.slicer_table(32)
        for mode in (DFE, REDUCED, FULL):
            for _ in range(20):
                symbols, samples = clean_block(rng)
                decisions, sums, energy = model.run_block(samples, table, mode)
                self.assertEqual(decisions, symbols[8:72])
                self.assertEqual(energy, 0)
                self.assertEqual(sums[0], sum(8 * model.level(a) ** 2 for a in symbols[8:72]))

    def test_modes_agree_without_noise_on_isi(self):
        rng = random.Random(2)
        taps = (24, 8, 4)
        table = model.build_table(*taps)
        for _ in range(10):
            symbols = [rng.randrange(4) for _ in range(model.BLOCK + 2)]
            samples = [(sum(h * model.level(symbols[n - i]) for i, h in enumerate(taps)) + 2) >> 2
                       for n in range(2, model.BLOCK + 2)]
            for mode in (DFE, REDUCED, FULL):
                decisions, _sums, _energy = model.run_block(samples, table, mode)
                self.assertEqual(decisions, symbols[10:74])


class Estimator(unittest.TestCase):
    def test_taps_of_clean_windows(self):
        rng = random.Random(4)
        acc = [0, 0, 0, 0]
        energy = 0
        table = model.slicer_table(32)
        for _ in range(128):
            _symbols, samples = clean_block(rng)
            _decisions, sums, q = model.run_block(samples, table, FULL)
            acc = [a + s for a, s in zip(acc, sums)]
            energy += q
        taps, mse, tail = model.estimate(acc, energy, 7)
        self.assertEqual(taps[0], 32)
        self.assertLessEqual(max(abs(h) for h in taps[1:]), 1)
        self.assertEqual(mse, 0)
        self.assertEqual(tail, 0)

    def test_saturation(self):
        most = 62 * 63 * 63
        taps, mse, tail = model.estimate([0, 0, 0, -40000000], 2182 * most, 7)
        self.assertEqual((taps[3], mse, tail), (-128, 65535, 65535))
        _taps, mse, tail = model.estimate([0, 0, 0, -40000000], 2181 * most, 7)
        self.assertEqual((mse, tail), (65515, 65535))
        _taps, mse, tail = model.estimate([0, 0, 0, 0], 2181 * most, 7)
        self.assertEqual((mse, tail), (65515, 65515))

    def test_hysteresis(self):
        mode_th = 0x021008
        tail_th = 64
        self.assertEqual(model.select_mode(FULL, 15, 0, mode_th, tail_th), FULL)
        self.assertEqual(model.select_mode(REDUCED, 15, 0, mode_th, tail_th), REDUCED)
        self.assertEqual(model.select_mode(FULL, 13, 0, mode_th, tail_th), REDUCED)
        self.assertEqual(model.select_mode(REDUCED, 6, 0, mode_th, tail_th), REDUCED)
        self.assertEqual(model.select_mode(DFE, 6, 0, mode_th, tail_th), DFE)
        self.assertEqual(model.select_mode(DFE, 0, 64, mode_th, tail_th), FULL)
        self.assertEqual(model.select_mode(FULL, 0, 62, mode_th, tail_th), FULL)

    def test_register_fields(self):
        self.assertEqual(model.force_of(0x0807), (True, FULL))
        self.assertEqual(model.window_log2(0x0300), 7)
        self.assertEqual(model.window_log2(0x0F00), 12)
        self.assertEqual(model.reset_mode(0x0805), REDUCED)
        self.assertEqual(model.reset_mode(0x0001), FULL)
        self.assertEqual(model.taps_word([32, -1, 2, -128]), 0x8002FF20)


class Timing(unittest.TestCase):
    def run_detector(self, stim, engines=None, ctrl=0x0700):
        config = model.ConfigHistory()
        config.change("CTRL", -100, -50, ctrl)
        detector = model.Detector(engines=engines)
        detector.run(stim, config)
        return detector

    def test_latency_and_reset_window(self):
        rng = random.Random(5)
        detector = self.run_detector(stream(300, lambda c: True, rng))
        r_core = detector.r_core
        first = detector.blocks[0]
        self.assertEqual(first.last_cycle, 10 + r_core + 2)
        self.assertEqual(detector.beats[0][0], first.last_cycle + detector.l_dec)
        self.assertEqual(detector.beats[1][0], detector.beats[0][0] + 1)

    def test_flip_boundary(self):
        rng = random.Random(6)
        detector = self.run_detector(stream(900, lambda c: True, rng))
        thresholds = [w["threshold"] for w in detector.windows]
        self.assertGreaterEqual(len(thresholds), 2)
        for block in detector.blocks[1:]:
            flips = sum(1 for t in thresholds if block.first_cycle >= t)
            self.assertEqual(block.bank, flips % 2)
        for window in detector.windows:
            self.assertEqual(window["threshold"] - window["last_cycle"], detector.d_upd)

    def test_framing(self):
        self.assertEqual(model.block_pieces(4), [(10, (0, 32), 0), (11, (0, 32), 32),
                                                 (12, (0, 16), 64)])
        self.assertEqual(model.block_pieces(5), [(12, (16, 32), 0), (13, (0, 32), 16),
                                                 (14, (0, 32), 48)])
        self.assertEqual([model.block_count(n) for n in (2, 3, 4, 5, 8, 10)], [0, 1, 1, 2, 3, 4])

    def test_no_overwrite_at_any_rate(self):
        rng = random.Random(7)
        for pattern in (lambda c: True, lambda c: c % 7 != 3, lambda c: c % 80 < 64):
            detector = self.run_detector(stream(1200, pattern, rng))
            self.assertGreater(len(detector.blocks), 100)

    def test_gaps_inside_blocks(self):
        rng = random.Random(8)
        valid = generate.block_gaps(rng)
        start = 10 + generate.R_CORE
        pattern = [valid() for _ in range(1200)]
        detector = self.run_detector(stream(start + len(pattern),
                                            lambda c: c >= start and pattern[c - start], rng))
        self.assertGreater(len(detector.blocks), 100)
        for block in detector.blocks:
            self.assertEqual((block.last_cycle - block.first_cycle) % 2, int(block.index % 3 == 0))

    def test_overwrite_is_caught(self):
        rng = random.Random(7)
        with self.assertRaises(model.ModelError):
            self.run_detector(stream(600, lambda c: True, rng), engines=1)


class LaneSplit(unittest.TestCase):
    def test_copies_carry_lane_neighbours(self):
        blocks = 4
        lane = list(range(generate.LANE_LEAD + model.DECIDED * generate.COPIES * blocks + 8))
        decided = []
        for copy in range(generate.COPIES):
            stream = generate.CopyStream(lane, lane, copy, blocks)
            for index, lane_block in enumerate(stream.lane_blocks):
                first = generate.LANE_LEAD + model.DECIDED * lane_block
                block = stream.samples[model.BLOCK * index:model.BLOCK * (index + 1)]
                self.assertEqual(block, lane[first - 8:first + 72])
                decided += block[8:72]
        self.assertEqual(sorted(decided), lane[generate.LANE_LEAD:-8])


class ApbOperations(unittest.TestCase):
    def test_stopped_reset(self):
        run = generate.Run("stopped", 1, "")
        run.write("SLICER", 0x7F20, at=100)
        run.apb_reset_stopped(6, ("CTRL", 0x0806), 10)
        kinds = [op[2] for op in run.ops]
        self.assertEqual(kinds, [generate.WRITE, generate.STOPPED_RESET, generate.HELD_WRITE])

        # the held write starts in the cycle in which clk stops
        reset, write = run.ops[1:]
        self.assertEqual(write[0], reset[0])
        self.assertEqual(write[8], 10)

        # reset values first, then the write, on both sides
        after = run.apb_high + 1
        self.assertEqual(run.shadow["CTRL"], 0x0806)
        self.assertEqual(run.shadow["SLICER"], model.CONFIG_RESET["SLICER"])
        self.assertEqual(run.config.value("CTRL", after, after, "a test"), 0x0806)
        self.assertEqual(run.config.value("SLICER", after, after, "a test"),
                         model.CONFIG_RESET["SLICER"])
        self.assertEqual(run.blackouts[-1][1], run.apb_high + generate.STALE)


class ClockPeriod(unittest.TestCase):
    def tearDown(self):
        generate.use_period(1.176)

    def short_run(self):
        run = generate.Run("short", 1, "A short run.")
        generate.startup(run, [("CTRL", 0x0700)], ["CTRL"])
        run.traffic(200)
        return run.build()

    def test_released_period(self):
        run = self.short_run()
        self.assertEqual(run.ops[0][:2], [43, 146])
        self.assertEqual(run.config.events["CTRL"], [(52, 146, 0x0700)])
        text = generate.readme_at([run], 1.176)
        self.assertEqual(text, generate.readme([run]))
        self.assertIn("from 120 cycles before its start", text)

    def test_grade_period(self):
        generate.use_period(1.052)
        run = self.short_run()

        # reset release, landing and deadline of the write after 5, 1 and 12 pclk cycles
        self.assertEqual(run.ops[0][:2], [48, 163])
        self.assertEqual(run.config.events["CTRL"], [(58, 163, 0x0700)])
        text = generate.readme_at([run], 1.176)
        self.assertIn("from 134 cycles before its start", text)
        self.assertIn("Deadlines assume 1.052 ns", text)
        self.assertIn("``python3 model/generate.py --clk-ns 1.052 --out DIR``", text)
        self.assertIn("``+period_ns=1.052``", text)


if __name__ == "__main__":
    unittest.main()
