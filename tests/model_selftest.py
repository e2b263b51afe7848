#!/usr/bin/env python3
import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import dsc_model as model


def make_volume(geometry="full", width=256, height=256, depth=8, **settings):
    beam, elev = model.geometry_tables(geometry, width, height, depth)
    return model.Volume(width=width, height=height, depth=depth, beam_table=beam, elev_table=elev, **settings)


def covered_indices(words):
    return np.concatenate([np.arange(start, start + count) for items in words.values() for start, count in items])


def written_indices(volume):
    z, y, x = np.meshgrid(np.arange(volume.depth), np.arange(volume.height), np.arange(volume.width),
                          indexing="ij")
    return np.sort(((z << 16) | (y << 8) | x).ravel())


class CoefficientTable(unittest.TestCase):
    def test_every_phase_sums_to_1024(self):
        self.assertEqual(len(model.COEFFICIENTS), 32)
        for row in model.COEFFICIENTS:
            self.assertEqual(sum(row), 1024)
            self.assertTrue(all(-2048 <= c < 2048 for c in row))

    def test_named_phases(self):
        self.assertEqual(model.COEFFICIENTS[0], (0, 1024, 0, 0))
        self.assertEqual(model.COEFFICIENTS[16], (-64, 576, 576, -64))
        self.assertEqual(model.COEFFICIENTS[31], (0, 17, 1022, -15))

    def test_rounding_is_half_away_from_zero(self):
        self.assertEqual(model.round_half_away(32, 64), 1)
        self.assertEqual(model.round_half_away(-32, 64), -1)
        self.assertEqual(model.round_half_away(-31, 64), 0)
        self.assertEqual(model.coefficient_code(-64), 0xFC0)


class Interpolator(unittest.TestCase):
    def test_flat_taps_pass_unchanged(self):
        for value in (0, 1, 0x1234, 0xFFFF):
            for k in range(32):
                self.assertEqual(model.interpolate((value,) * 4, k), value)

    def test_known_values_at_phase_16(self):
        self.assertEqual(model.interpolate((0, 1000, 2000, 3000), 16), 1500)
        self.assertEqual(model.interpolate((100, 200, 300, 500), 16), 244)
        self.assertEqual(model.interpolate((0, 1, 0, 0), 16), 1)
        self.assertEqual(model.interpolate((0, 0, 0, 1), 16), 0)
        self.assertEqual(model.interpolate((0, 0xFFFF, 0xFFFF, 0), 16), 0xFFFF)
        self.assertEqual(model.interpolate((0xFFFF, 0, 0, 0xFFFF), 16), 0)
        products, partials, total, rounded, voxel = model.interpolator_stages((0, 0xFFFF, 0xFFFF, 0), 16)
        self.assertEqual(products, (0, 37748160, 37748160, 0))
        self.assertEqual((partials, total, rounded, voxel), ((37748160, 37748160), 75496320, 73727, 0xFFFF))

    def test_positions(self):
        p = model.position(-64, 0x400, 3)
        self.assertEqual(p, -2048 + 3 * 1024)
        self.assertEqual(model.integer_part(p), 0)
        self.assertEqual(model.phase_of(p), 16)
        self.assertEqual(model.integer_part(-1), -1)
        self.assertEqual(model.split_word(model.table_word(-1.5, 0.25)), (-96, 512))

    def test_background_taps_and_outside_output(self):
        data = [100, 200, 300, 400]
        read = data.__getitem__
        self.assertEqual(model.resample(read, 4, 0, 7), model.interpolate((7, 100, 200, 300), 0))
        self.assertEqual(model.resample(read, 4, (3 << 11) + 1024, 7), model.interpolate((300, 400, 7, 7), 16))
        self.assertEqual(model.resample(read, 4, -1, 7), 7)
        self.assertEqual(model.resample(read, 4, 4 << 11, 7), 7)


class Passes(unittest.TestCase):
    def test_flat_input_passes_unchanged(self):
        beam = tuple(model.table_word(1.0, 0.25) for _ in range(8))
        elev = tuple(model.table_word(2.0, 0.1875) for _ in range(8))
        volume = model.Volume(width=200, height=250, depth=8, samples=64, range_start=16 * 64, range_step=0x800,
                              background=0, beam_table=beam, elev_table=elev)
        voxels = model.compute_volume(volume, np.full((64, 64, 64), 0x2345, dtype=np.uint16))
        self.assertTrue(np.all(voxels == 0x2345))

    def test_generator(self):
        self.assertEqual(model.sample_value(0, 0, 0, 0, 0), 0)
        samples = model.generate_samples(5, 3, 40, 4)
        rng = random.Random(1)
        for _ in range(50):
            e, b, n = rng.randrange(64), rng.randrange(64), rng.randrange(40)
            self.assertEqual(samples[e, b, n], model.sample_value(5, 3, e, b, n, 4))
        self.assertLess(int(samples.max()), 1 << 12)
        volume = model.Volume(samples=40, range_start=20 * 64, range_step=0x800)
        word = model.beat_data(samples, volume, 0, 5, 9, 2)
        self.assertEqual(model.window_start(volume, 0), 2)
        self.assertEqual([(word >> (16 * i)) & 0xFFFF for i in range(8)], list(samples[5, 9, 32:40]))

    def test_range_window(self):
        volume = model.Volume(samples=64, window_beats=3, range_start=0x1FF00 - (1 << 17), range_step=0x2000)
        self.assertEqual(model.window_start(volume, 0), 0)
        self.assertEqual(model.window_start(volume, 1), 1)
        self.assertEqual(model.window_start(volume, 3), 5)
        self.assertEqual(model.window_start(volume, 4), 5)
        self.assertEqual(model.window_samples(volume, 1), (8, 31))

    def test_arrays_match_scalar_reference(self):
        small = make_volume("pyramid", 16, 12, 8, samples=40, range_start=0x20, range_step=0x1A00,
                            background=0x1234, seed=7, shift=2)
        voxels = model.compute_volume(small)
        for z in range(8):
            for y in range(12):
                for x in range(16):
                    self.assertEqual(voxels[z, y, x], model.reference_voxel(small, x, y, z), (x, y, z))

        narrow = make_volume("full", 256, 256, 8, samples=128, window_beats=3, range_start=-200,
                             range_step=0x3000, background=0x0F0F, seed=11)
        voxels = model.compute_volume(narrow)
        rng = random.Random(2)
        for _ in range(300):
            x, y, z = rng.randrange(256), rng.randrange(256), rng.randrange(8)
            self.assertEqual(voxels[z, y, x], model.reference_voxel(narrow, x, y, z), (x, y, z))


class Planner(unittest.TestCase):
    def test_inside_run_matches_stepping(self):
        rng = random.Random(3)
        words = [model.table_word(0.0, 0.25), model.table_word(-2047.0, 7.99), model.table_word(63.99, 0.0),
                 model.table_word(64.0, 0.0), model.table_word(-0.01, 0.0)]
        words += [rng.getrandbits(32) for _ in range(400)]
        for word in words:
            height = rng.randrange(1, 257)
            start, step = model.split_word(word)
            inside = [y for y in range(height) if 0 <= model.integer_part(model.position(start, step, y)) <= 63]
            expected = (inside[0], inside[-1]) if inside else None
            self.assertEqual(model.inside_run(word, height), expected, hex(word))

    def test_full_sector_shares_are_42_or_43(self):
        volume = make_volume("full", depth=8)
        for plan in model.plan_volume(volume):
            for row in plan.shares:
                self.assertEqual(sorted({count for _, count in row}), [42, 43])
                self.assertEqual([first for first, _ in row], [0, 43, 85, 128, 170, 213])
        self.assertEqual(model.window_violations(volume, model.plan_volume(volume)), [])

    def test_pyramid_windows_hold_their_taps(self):
        volume = make_volume("pyramid", depth=256)
        plans = model.plan_volume(volume)
        self.assertEqual(model.window_violations(volume, plans), [])
        self.assertLessEqual(model.window_lines_needed(volume, plans), 15)
        for plan in plans:
            for run, row in zip(plan.runs, plan.shares):
                self.assertEqual(sum(count for _, count in row), run[1] - run[0] + 1)

        def remainder_first(plan, d, lane):
            return model.row_equal_shares(plan.runs[d], remainder_first=True)[lane]

        def lowest_base(plan, lane):
            lines = [model.share_tap_lines(volume, z, remainder_first(plan, d, lane))[0]
                     for d, z in enumerate(plan.rows()) if remainder_first(plan, d, lane)[1]]
            return min(lines, default=-1)

        self.assertGreater(model.window_lines_needed(volume, plans, remainder_first), 16)
        self.assertNotEqual(model.window_violations(volume, plans, remainder_first, lowest_base), [])

    def test_random_tables_keep_taps_in_window(self):
        widest, offset = model.window_bound()
        self.assertEqual(widest, 21846)
        self.assertLessEqual(offset + 3, model.WINDOW_LINES - 1)
        rng = random.Random(4)
        for trial in range(300):
            rows = []
            for _ in range(4):
                step = rng.choice([0, 1, 32, 512, 4096, 16383, rng.randrange(1 << 14)])
                start = rng.choice([-(1 << 17), (1 << 17) - 1, 0, rng.randrange(-6000, 6000)])
                rows.append(model.make_word(start, step))
            volume = model.Volume(depth=4, height=rng.randrange(1, 257), beam_table=tuple(rows),
                                  elev_table=tuple(rows))
            self.assertEqual(model.window_violations(volume, model.plan_volume(volume)), [], trial)

    def test_zoom_in(self):
        volume = make_volume("zoom_in", depth=8)
        _, step = model.split_word(volume.elev_table[0])
        self.assertEqual(step, 32)
        plans = model.plan_volume(volume)
        self.assertEqual(model.window_violations(volume, plans), [])
        for plan in plans:
            self.assertEqual(plan.runs, ((0, 255),) * 4)
            self.assertEqual(plan.bases, (29, 29, 30, 30, 31, 32))
            self.assertEqual(sorted({count for _, count in plan.shares[0]}), [42, 43])
        self.assertLessEqual(model.window_lines_needed(volume, plans), 5)

    def test_zoom_out(self):
        volume = make_volume("zoom_out", depth=8)
        plans = model.plan_volume(volume)
        self.assertEqual(model.window_violations(volume, plans), [])
        plan = plans[0]
        self.assertEqual(plan.runs, ((0, 31),) * 4)
        self.assertEqual([count for _, count in plan.shares[0]], [6, 5, 5, 5, 5, 6])
        voxels = model.compute_volume(volume)
        self.assertTrue(np.all(voxels[:, 32:, :] == volume.background))
        self.assertTrue(np.all(voxels[:, :, 32:] == volume.background))

    def test_row_without_inside_value(self):
        beam, elev = model.geometry_tables("full", 256, 256, 8)
        elev = list(elev)
        elev[1] = model.table_word(-100.0, 0.25)
        elev[4:8] = [model.table_word(64.0, 0.5)] * 4
        volume = model.Volume(depth=8, samples=64, background=0x5A5A, beam_table=beam, elev_table=tuple(elev))
        first, second = model.plan_volume(volume)
        self.assertIsNone(first.runs[1])
        self.assertEqual(first.shares[1], ((0, 0),) * 6)
        self.assertEqual(first.bases, (-1, 9, 20, 30, 41, 52))
        self.assertEqual(second.runs, (None,) * 4)
        self.assertEqual(second.bounds, (0,) * 7)
        self.assertEqual(second.bases, (-1,) * 6)
        voxels = model.compute_volume(volume)
        self.assertTrue(np.all(voxels[1] == 0x5A5A))
        self.assertTrue(np.all(voxels[4:] == 0x5A5A))
        row = [(start, count) for start, count in model.background_words(volume, [first])
               if start >> 16 == 1]
        self.assertEqual(sum(count for _, count in row), 65536)


class Words(unittest.TestCase):
    def test_words_write_every_voxel_once(self):
        for volume in (make_volume("pyramid", 16, 12, 8), make_volume("full", 256, 256, 4),
                       make_volume("zoom_out", 200, 99, 4), make_volume("pyramid", 256, 256, 12)):
            words = model.output_words(volume)
            indices = covered_indices(words)
            self.assertEqual(len(indices), volume.width * volume.height * volume.depth)
            self.assertTrue(np.array_equal(np.sort(indices), written_indices(volume)))
            for items in words.values():
                self.assertTrue(all(0 < count <= 12 and count % 2 == 0 for _, count in items))

    def test_gather_rules(self):
        volume = make_volume("full", 256, 256, 4)
        plan = model.plan_volume(volume)[0]
        lane = model.lane_words(volume, [plan], 1)
        first, count = plan.shares[0][1]
        self.assertEqual(lane[0], (first * 256, 12))
        self.assertEqual(lane[10], (first * 256 + 120, 12))
        self.assertEqual(lane[11][0], first * 256 + 132)
        per_row = -(-count * 256 // 12)
        tail = count * 256 % 12 or 12
        self.assertEqual(lane[per_row - 1], (first * 256 + count * 256 - tail, tail))
        self.assertEqual(lane[per_row][0], (1 << 16) + first * 256)

        narrow = make_volume("full", 20, 256, 4)
        lane = model.lane_words(narrow, model.plan_volume(narrow), 0)
        self.assertEqual(lane[:3], [(0, 12), (12, 8), (256, 12)])

    def test_word_fields_and_last_word(self):
        volume = make_volume("pyramid", 16, 12, 4, number=1, background=7)
        fields = model.volume_words(volume)
        self.assertEqual(fields["background"][0], (sum(7 << (16 * i) for i in range(12)), 0xFFFFFF, 1 << 24))
        self.assertEqual(fields["background"][1], (sum(7 << (16 * i) for i in range(4)), 0xFF, (1 << 24) | 12))
        words = model.output_words(volume)
        candidates = model.last_word_candidates(words)
        stream = [(1, start, count) for source in sorted(words) for start, count in words[source]]
        last = model.last_word_of_stream(stream, 16 * 12 * 4)
        self.assertEqual(last, len(stream) - 1)
        self.assertIn(stream[last][1:], candidates.values())


class Widths(unittest.TestCase):
    def test_datapath_fits(self):
        ranges = {name: (interval, held) for name, interval, held in model.datapath_ranges()}
        needs = [ranges[f"product c{t} x s"][0].signed_bits() for t in range(4)]
        self.assertEqual(needs, [24, 27, 27, 24])
        self.assertEqual(ranges["sum y"][0], model.Interval(-8388480, 75496320))
        self.assertEqual(ranges["sum y"][0].signed_bits(), 28)
        self.assertEqual(ranges["rounded (y + 512) >> 10"][0], model.Interval(-8192, 73727))
        for interval, held in ranges.values():
            self.assertLessEqual(interval.signed_bits() if interval.low < 0 else interval.unsigned_bits(), held)
        for largest in (False, True):
            value, phases = model.sum_extreme(largest)
            self.assertEqual(value, ranges["sum y"][0].high if largest else ranges["sum y"][0].low)

    def test_positions_fit_q13_11(self):
        ranges = dict(model.position_ranges())
        for name, interval in ranges.items():
            if "unchecked" not in name:
                self.assertLessEqual(interval.signed_bits(), 24, name)
                self.assertEqual(interval.shift_right(11).signed_bits(), 13, name)
        self.assertEqual(ranges["range position, step field unchecked"].signed_bits(), 25)


class Checker(unittest.TestCase):
    def run_checker(self, path):
        return subprocess.run([sys.executable, str(ROOT / "tests" / "check_model.py"), str(path)],
                              capture_output=True, text=True)

    def test_good_and_bad_logs(self):
        good = self.run_checker(ROOT / "tests" / "cases" / "model_good_digest.log")
        self.assertEqual(good.returncode, 0, good.stdout)
        self.assertIn("2 passed, 0 failed", good.stdout)
        bad = self.run_checker(ROOT / "tests" / "cases" / "model_bad_digest.log")
        self.assertEqual(bad.returncode, 1)
        self.assertIn("FAIL run model_small volume 0", bad.stdout)

    def test_incomplete_logs_fail(self):
        text = (ROOT / "tests" / "cases" / "model_good_digest.log").read_text()
        cases = {
            "no_table": "\n".join(line for line in text.splitlines() if "beam 5 " not in line),
            "no_volume": "\n".join(line for line in text.splitlines() if not line.startswith("VOLUME")),
            "no_digest": "\n".join(line for line in text.splitlines() if not line.startswith("DIGEST")),
        }
        with tempfile.TemporaryDirectory() as folder:
            for name, content in cases.items():
                path = Path(folder) / f"{name}.log"
                path.write_text(content + "\n")
                result = self.run_checker(path)
                self.assertEqual(result.returncode, 1, name)
                self.assertIn("FAIL", result.stdout, name)

    def test_emitted_lines_round_trip(self):
        volume = make_volume("zoom_in", 8, 6, 4, samples=40, range_start=-(1 << 16), range_step=0x5FFF,
                             background=0xFFFF, seed=0xDEADBEEF, shift=16, number=3)
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "emit.log"
            path.write_text("".join(f"# {line}\n" for line in model.log_lines("edge", volume)))
            result = self.run_checker(path)
            self.assertEqual(result.returncode, 0, result.stdout)


if __name__ == "__main__":
    unittest.main()
