import os
import random
import sys
import tempfile
import unittest
from dataclasses import replace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# DTL_MODEL_DIR points the tests at another copy of the model
sys.path.insert(0, os.environ.get("DTL_MODEL_DIR", os.path.join(ROOT, "model")))
import dtl_model as dm
import gen_cases


def random_surface(rng, config, raw_share=0.2):
    image = [[0] * config.width for _ in range(config.height)]
    choices = [[None] * config.tiles_x for _ in range(config.tiles_y)]
    for ty in range(config.tiles_y):
        for tx in range(config.tiles_x):
            if rng.random() < raw_share:
                widths = None
                pixels = [rng.getrandbits(32) for _ in range(16)]
            else:
                widths = gen_cases.random_widths(rng, rng.randint(0, 29))
                pixels = gen_cases.coded_pixels(rng, widths)
            choices[ty][tx] = widths
            for i, pixel in enumerate(pixels):
                image[4 * ty + i // 4][4 * tx + i % 4] = pixel
    return image, choices


def first_difference(actual, expected):
    if len(actual) != len(expected):
        return f"length {len(actual)}, expected {len(expected)}"
    for index, (left, right) in enumerate(zip(actual, expected)):
        if left != right:
            return f"item {index}: {left!r:.80}, expected {right!r:.80}"
    return None


class ModelCase(unittest.TestCase):
    # unittest's list diff takes minutes on whole frames, so report the first mismatch only
    def assertSame(self, actual, expected):
        difference = first_difference(actual, expected)
        if difference:
            self.fail(difference)


def all_orientations(config):
    return [replace(config, rotation=r, mirror=m) for r in range(4) for m in range(2)]


class TileFormat(ModelCase):
    def test_swizzle(self):
        expected = {(1, 0): 1, (0, 1): 2, (2, 0): 4, (0, 2): 8, (4, 0): 16, (7, 3): 31, (5, 2): 25}
        for (cx, cy), slot in expected.items():
            self.assertEqual(dm.swizzle(cx, cy), slot)
        slots = {dm.swizzle(cx, cy) for cx in range(8) for cy in range(4)}
        self.assertEqual(slots, set(range(32)))
        for slot in range(32):
            self.assertEqual(dm.swizzle(*dm.unswizzle(slot)), slot)

    def test_raw_layout(self):
        beats = dm.encode_raw(list(range(1, 17)))
        self.assertEqual(f"{beats[0]:032x}", "00000004000000030000000200000001")
        self.assertEqual(f"{beats[3]:032x}", "000000100000000f0000000e0000000d")

    def test_coded_layout(self):
        pixels = [dm.pack_pixel(100 + i % 4, 500 + ((i >> 2) & 1), 1023, 1 + (i & 1)) for i in range(16)]
        beats = dm.encode_coded(pixels, (2, 1, 0, 1))
        self.assertEqual([f"{b:032x}" for b in beats], ["0000f6d4b290f6d4b29010127ff7d064"])
        self.assertEqual(dm.decode_tile(beats, 1), pixels)

    def test_coded_lengths(self):
        edges = {0: 1, 5: 1, 6: 2, 13: 2, 14: 3, 21: 3, 22: 4, 29: 4}
        rng = random.Random(7)
        for width_sum, beats in edges.items():
            self.assertEqual(dm.coded_beats(width_sum), beats)
            widths = gen_cases.random_widths(rng, width_sum)
            self.assertEqual(len(dm.encode_coded(gen_cases.coded_pixels(rng, widths), widths)), beats)
        with self.assertRaises(ValueError):
            dm.encode_coded([0] * 16, (10, 10, 10, 0))

    def test_malformed(self):
        header = 11 << 32
        with self.assertRaises(dm.MalformedTile):
            dm.decode_tile([header], 1)
        with self.assertRaises(dm.MalformedTile):
            dm.decode_tile([3 << 32 | 3 << 36], 1)
        self.assertEqual(len(dm.decode_tile([3 << 32 | 3 << 36, 0], 1)), 16)

    def test_channel_wrap(self):
        header = 1023 | 3 << 30 | 1 << 32 | 1 << 44
        residuals = sum(1 << (48 + 2 * i) | 1 << (49 + 2 * i) for i in range(16))
        self.assertEqual(dm.decode_tile([header | residuals], 1), [0] * 16)

    def test_header_plane(self):
        config = dm.FrameConfig(0x800, 0x40, 1, 1)
        image = [[0] * 32 for _ in range(16)]
        choices = [[None] * 8 for _ in range(4)]
        choices[0][0] = (2, 2, 2, 0)
        choices[3][7] = (10, 10, 2, 0)
        memory = dm.Memory()
        dm.build_surface(memory, image, config, choices)
        self.assertEqual(f"{memory.read(0x40):032x}", "b" + "3" * 30 + "9")
        self.assertEqual(config.tile_address(1, 0), 0x840)
        self.assertEqual(config.tile_address(0, 1), 0x880)
        self.assertEqual(config.tile_address(7, 3), 0x800 + 64 * 31)

    def test_round_trip(self):
        rng = random.Random(11)
        config = dm.FrameConfig(0x1000, 0x80, 2, 3)
        image, choices = random_surface(rng, config)
        memory = dm.Memory()
        dm.build_surface(memory, image, config, choices)
        self.assertSame(dm.decode_surface(memory, config), image)


class Orientation(ModelCase):
    def setUp(self):
        # 64 x 96 pixels, so every rotated image is again a whole number of pages
        rng = random.Random(23)
        self.config = dm.FrameConfig(0x800, 0x40, 2, 6)
        self.image, choices = random_surface(rng, self.config)
        self.memory = dm.Memory()
        dm.build_surface(self.memory, self.image, self.config, choices)

    def rotate(self, image, rotation, mirror=0):
        height, width = len(image), len(image[0])
        config = dm.FrameConfig(0, 0, width // 32, height // 16, rotation, mirror)
        return dm.rotate_image(image, config)

    def test_pixel_table(self):
        image = self.image
        height, width = len(image), len(image[0])
        self.assertEqual(self.rotate(image, 1)[0][0], image[height - 1][0])
        self.assertEqual(self.rotate(image, 1)[0][height - 1], image[0][0])
        self.assertEqual(self.rotate(image, 3)[0][0], image[0][width - 1])
        self.assertEqual(self.rotate(image, 2)[0][0], image[height - 1][width - 1])
        self.assertEqual(self.rotate(image, 0, 1)[0][0], image[0][width - 1])

    def test_identities(self):
        image = self.image
        turned = image
        for _ in range(4):
            turned = self.rotate(turned, 1)
        self.assertSame(turned, image)
        self.assertSame(self.rotate(self.rotate(image, 1), 1), self.rotate(image, 2))
        self.assertSame(self.rotate(self.rotate(image, 2), 1), self.rotate(image, 3))
        self.assertSame(self.rotate(self.rotate(image, 0, 1), 0, 1), image)
        self.assertSame(self.rotate(self.rotate(image, 1, 1), 1, 1), image)
        self.assertSame(self.rotate(self.rotate(image, 3, 1), 3, 1), image)
        transposed = [list(column) for column in zip(*image)]
        self.assertSame(self.rotate(image, 1, 1), transposed)

    def test_gather_tile(self):
        pixels = list(range(16))
        for rotation in range(4):
            for mirror in range(2):
                # a tile repeated over one page rotates like the tile itself
                tile = [pixels[4 * y:4 * y + 4] for y in range(4)]
                page = [row * 8 for row in tile] * 4
                expected = dm.rotate_image(page, dm.FrameConfig(0, 0, 1, 1, rotation, mirror))
                self.assertEqual(dm.gather_tile(pixels, rotation, mirror),
                                 [expected[y][x] for y in range(4) for x in range(4)])

    def test_walk_output_matches_pixel_table(self):
        for config in all_orientations(self.config):
            with self.subTest(rotation=config.rotation, mirror=config.mirror):
                expected = dm.stream_entries(dm.rotate_image(self.image, config))
                self.assertSame(dm.expected_stream(self.memory, config), expected)

    def test_stream_flags(self):
        config = replace(self.config, rotation=1)
        entries = dm.expected_stream(self.memory, config)
        per_line = config.out_width // 2
        self.assertEqual(len(entries), per_line * config.out_height)
        sof = [k for k, e in enumerate(entries) if e >> 60 & 1]
        eol = [k for k, e in enumerate(entries) if e >> 61 & 1]
        self.assertEqual(sof, [0])
        self.assertSame(eol, [per_line * (y + 1) - 1 for y in range(config.out_height)])
        lines = dm.rotate_image(self.image, config)
        self.assertEqual(entries[1] & 0x3FFFFFFF, lines[0][2] & 0x3FFFFFFF)
        self.assertEqual(entries[1] >> 30 & 0x3FFFFFFF, lines[0][3] & 0x3FFFFFFF)


class Walk(ModelCase):
    def setUp(self):
        rng = random.Random(31)
        self.config = dm.FrameConfig(0x800, 0x40, 2, 3)
        image, choices = random_surface(rng, self.config)
        self.memory = dm.Memory()
        dm.build_surface(self.memory, image, self.config, choices)

    def test_first_reads(self):
        memory = dm.Memory()
        config = dm.FrameConfig(0x800, 0x40, 1, 2, 1, 0)
        image, choices = random_surface(random.Random(5), config, raw_share=1.0)
        dm.build_surface(memory, image, config, choices)
        reads = [(r.kind, r.address, r.arlen) for r in dm.walk(memory, config)]
        self.assertEqual(reads[:6], [("header", 0x50, 0), ("tile", 0x1280, 3), ("tile", 0x1200, 3),
                                     ("tile", 0x1080, 3), ("tile", 0x1000, 3), ("header", 0x40, 0)])
        self.assertEqual(reads[6], ("tile", 0xA80, 3))

    def test_every_tile_once(self):
        config = self.config
        for frame in all_orientations(config):
            with self.subTest(rotation=frame.rotation, mirror=frame.mirror):
                reads = dm.walk(self.memory, frame)
                tiles = [r for r in reads if r.kind == "tile"]
                addresses = sorted(r.address for r in tiles)
                expected = sorted(config.tile_address(tx, ty)
                                  for tx in range(config.tiles_x) for ty in range(config.tiles_y))
                self.assertSame(addresses, expected)
                headers = sum(r.kind == "header" for r in reads)
                self.assertEqual(headers, len(tiles) // (4 if frame.rotation % 2 else 8))
                self.assertSame([r.frame_start for r in tiles], [1] + [0] * (len(tiles) - 1))
                self.assertSame([(r.band, r.tile) for r in tiles],
                                 [(b, t) for b in range(frame.out_height // 4) for t in range(frame.out_width // 4)])

    def test_header_before_page(self):
        config = self.config
        for frame in all_orientations(config):
            seen = set()
            band = -1
            for read in dm.walk(self.memory, frame):
                if read.band != band:
                    band, seen = read.band, set()
                if read.kind == "header":
                    seen.add(read.address)
                    continue
                offset = read.address - config.src_base
                page = offset // dm.PAGE_BYTES
                header = config.hdr_base + dm.BEAT_BYTES * page
                self.assertIn(header, seen)
                nibble = self.memory.read(header) >> (4 * (offset % dm.PAGE_BYTES // 64)) & 0xF
                self.assertEqual(read.arlen, nibble & 3 if nibble & 8 else 3)
                self.assertEqual(read.coded, nibble >> 3)
                self.assertEqual(read.address % 64, 0)
                last = read.address + 16 * read.arlen
                self.assertEqual(read.address // 4096, last // 4096)


class LineSlots(ModelCase):
    def test_running_slots(self):
        for heights in ([32, 32, 32], [3200, 3200], [16, 48, 32, 1440, 64], [44, 12, 4, 8]):
            for seed in range(4):
                for eager in (False, True):
                    with self.subTest(heights=heights, seed=seed, eager=eager):
                        result = dm.check_line_slots(heights, seed, max_lag=0 if eager else 3, eager=eager)
                        self.assertEqual(result["lines"], sum(heights))
                        self.assertLessEqual(result["most_buffered"], 11)

    def test_per_frame_slots_fail(self):
        def per_frame(line, frame, frame_line):
            return frame_line % dm.LINE_SLOTS
        for heights in ([32, 32], [3200, 3200], [1440, 1440]):
            with self.subTest(heights=heights):
                with self.assertRaisesRegex(dm.SlotError, "overwrites unread line"):
                    dm.check_line_slots(heights, 1, slot_of=per_frame, max_lag=0, eager=True)
        with self.assertRaisesRegex(dm.SlotError, "line 35 overwrites unread line 25 in slot 3"):
            dm.check_line_slots([32, 32], 1, slot_of=per_frame, max_lag=0, eager=True)
        result = dm.check_line_slots([44, 44], 1, slot_of=per_frame, max_lag=0, eager=True)
        self.assertEqual(result["lines"], 88)

    def test_slot_addresses(self):
        places = {dm.bank_address(slot, word) for slot in range(dm.LINE_SLOTS) for word in range(180)}
        self.assertEqual(len(places), 11 * 180)
        self.assertEqual(dm.bank_address(3, 21), (5, 71))
        self.assertLessEqual(max(address for _, address in places), 252)

    def test_gray_count(self):
        modulus = 1 << dm.RELEASE_COUNT_BITS
        for count in range(3 * modulus):
            step = dm.gray(count % modulus) ^ dm.gray((count + 1) % modulus)
            self.assertEqual(bin(step).count("1"), 1)
            self.assertEqual(dm.gray_to_binary(dm.gray(count % modulus)), count % modulus)

    def test_admission_rule(self):
        modulus = 1 << dm.RELEASE_COUNT_BITS
        for band in range(2, 1000):
            for released in range(max(0, 4 * band - 11), 4 * band + 1):
                code = dm.gray(released % modulus)
                self.assertEqual(dm.admit_by_gray(band, code), dm.admit_exact(band, released),
                                 f"band {band} released {released}")
        self.assertFalse(dm.admit_exact(5, 12))
        self.assertTrue(dm.admit_exact(5, 13))


class FetchFigures(ModelCase):
    def surface(self, beats, config):
        rng = random.Random(3)
        image = [[0] * config.width for _ in range(config.height)]
        choices = [[None if beats == "raw" else gen_cases.widths_for_beats(rng, beats)
                    for _ in range(config.tiles_x)] for _ in range(config.tiles_y)]
        memory = dm.Memory()
        dm.build_surface(memory, image, config, choices)
        return memory

    def test_port_bound(self):
        self.assertAlmostEqual(dm.PORT_BOUND_BEATS, 3.556, places=3)
        config = dm.FrameConfig(0x800, 0x40, 1, 6, 1, 0)
        for beats in (4, "raw"):
            stats = dm.fetch_stats(self.surface(beats, config), config)
            self.assertEqual(stats["data_beats"], 4 * stats["tiles"])
            self.assertEqual(stats["header_beats"], stats["tiles"] // 4)
            self.assertAlmostEqual(stats["rate_90"], 3.556 / 4.25, places=3)
            self.assertAlmostEqual(stats["rate_0"], 3.556 / 4.125, places=3)
            self.assertEqual(round(100 * stats["rate_90"]), 84)
            self.assertEqual(round(100 * stats["rate_0"]), 86)
        stats = dm.fetch_stats(self.surface(3, config), config)
        self.assertEqual(stats["rate"], 1.0)
        self.assertAlmostEqual(stats["beats_per_tile"], 3.25)


class Registers(ModelCase):
    def test_fetch_reset(self):
        name, value = dm.REGISTER_RESET[0x038]
        self.assertEqual(name, "FETCH")
        self.assertEqual(value, 0x0034_0030)
        fields = dm.fetch_fields(value)
        self.assertEqual(fields["outstanding"], 48)
        self.assertEqual(fields["outstanding"], dm.OUTSTANDING_MAX)
        self.assertEqual(dm.bursts_allowed(fields["outstanding"]), 48)
        self.assertEqual((fields["qos_lines"], fields["arcache"]), (4, 3))

    def test_outstanding_range(self):
        self.assertEqual(dm.bursts_allowed(0), 1)
        self.assertEqual(dm.bursts_allowed(32), 32)
        self.assertEqual(dm.bursts_allowed(63), 48)
        with self.assertRaises(ValueError):
            dm.pack_fetch(64)

    def test_reset_table(self):
        self.assertEqual(sorted(dm.REGISTER_RESET), [4 * i for i in (0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14)])
        self.assertEqual(dm.REGISTER_RESET[0x000][1], 0x5444_0001)
        self.assertEqual(dm.REGISTER_RESET[0x030][1], 0x0001_0001)
        for address, (name, value) in dm.REGISTER_RESET.items():
            if name not in ("ID", "SIZE", "FETCH"):
                self.assertEqual(value, 0, name)


class CaseFiles(ModelCase):
    def test_cases_agree_with_source(self):
        for name in gen_cases.CASES:
            memory, frames, images = gen_cases.build_case(name)
            for k, config in enumerate(frames):
                with self.subTest(case=name, frame=k):
                    expected = dm.stream_entries(dm.rotate_image(images[config.src_base], config))
                    self.assertSame(dm.expected_stream(memory, config), expected)

    def test_committed_cases_current(self):
        names = sorted(n for n in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, n)))
        self.assertEqual(names, sorted(gen_cases.CASES))
        with tempfile.TemporaryDirectory() as scratch:
            for name in names:
                gen_cases.generate(name, scratch)
                for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                    with self.subTest(case=name, file=file_name):
                        with open(os.path.join(scratch, name, file_name)) as fresh, \
                                open(os.path.join(CASES, name, file_name)) as committed:
                            self.assertTrue(fresh.read() == committed.read(), f"{name}/{file_name} differs")
                self.assertEqual(sorted(os.listdir(os.path.join(scratch, name))),
                                 sorted(os.listdir(os.path.join(CASES, name))))

    def test_case_files_decode(self):
        total = 0
        for name in gen_cases.CASES:
            folder = os.path.join(CASES, name)
            with open(os.path.join(folder, "mem.hex")) as handle:
                self.assertEqual(handle.readline().strip(), gen_cases.GENERATED)
            memory = dm.Memory.from_hex(os.path.join(folder, "mem.hex"))
            self.assertLess(memory.end(), 4 << 20)
            with open(os.path.join(folder, "frames.txt")) as handle:
                frames = [dm.FrameConfig(*(int(field, 16) for field in line.split())) for line in handle]
            for k, config in enumerate(frames):
                with self.subTest(case=name, frame=k):
                    with open(os.path.join(folder, f"expect_{k}.hex")) as handle:
                        self.assertTrue(handle.readline().startswith("//"))
                        entries = [int(line, 16) for line in handle]
                    self.assertSame(entries, dm.expected_stream(memory, config))
                    self.assertLessEqual(config.out_width, dm.MAX_LINE_PIXELS)
            total += sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        self.assertLess(total, 6 << 20)


if __name__ == "__main__":
    unittest.main()
