import random
from dataclasses import dataclass, replace

BEAT_BYTES = 16
BEAT_MASK = (1 << 128) - 1
TILE_BYTES = 64
PAGE_BYTES = 2048
PAGE_TILES_X = 8
PAGE_TILES_Y = 4
MAX_LINE_PIXELS = 1440

CHANNELS = (("red", 0, 10), ("green", 10, 10), ("blue", 20, 10), ("alpha", 30, 2))
HEADER_BITS = 48
MAX_CODED_SUM = 29

LINE_SLOTS = 11
RELEASE_COUNT_BITS = 8

PORT_BEATS_PER_NS = 1.0
CORE_GHZ = 1.125
DECODE_PIXELS = 4
TILE_PIXELS = 16
PORT_BOUND_BEATS = PORT_BEATS_PER_NS / (CORE_GHZ * DECODE_PIXELS / TILE_PIXELS)

# beats that no surface writes
FILL_BEAT = int("deadbeef" * 4, 16)


class MalformedTile(ValueError):
    pass


class SlotError(AssertionError):
    pass


class Memory:
    def __init__(self):
        self.beats = {}

    def write(self, address, value):
        if address % BEAT_BYTES:
            raise ValueError(f"unaligned beat address {address:#x}")
        self.beats[address // BEAT_BYTES] = value & BEAT_MASK

    def read(self, address):
        if address % BEAT_BYTES:
            raise ValueError(f"unaligned beat address {address:#x}")
        return self.beats.get(address // BEAT_BYTES, FILL_BEAT)

    def end(self):
        return (max(self.beats) + 1) * BEAT_BYTES if self.beats else 0

    def hex_lines(self):
        count = self.end() // BEAT_BYTES
        return [f"{self.beats.get(i, FILL_BEAT):032x}" for i in range(count)]

    @classmethod
    def from_hex(cls, path):
        memory = cls()
        index = 0
        with open(path) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if not line:
                    continue
                memory.beats[index] = int(line, 16)
                index += 1
        return memory


# pixels

def pack_pixel(red, green, blue, alpha):
    return (red & 0x3FF) | (green & 0x3FF) << 10 | (blue & 0x3FF) << 20 | (alpha & 3) << 30


def channel(pixel, index):
    _, low, width = CHANNELS[index]
    return (pixel >> low) & ((1 << width) - 1)


# page layout

def swizzle(cx, cy):
    return ((cx >> 2) & 1) << 4 | ((cy >> 1) & 1) << 3 | ((cx >> 1) & 1) << 2 | (cy & 1) << 1 | (cx & 1)


def unswizzle(slot):
    cx = (slot & 1) | ((slot >> 2) & 1) << 1 | ((slot >> 4) & 1) << 2
    cy = ((slot >> 1) & 1) | ((slot >> 3) & 1) << 1
    return cx, cy


def coded_beats(width_sum):
    return -(-(HEADER_BITS + TILE_PIXELS * width_sum) // 128)


@dataclass(frozen=True)
class FrameConfig:
    src_base: int
    hdr_base: int
    pages_x: int
    pages_y: int
    rotation: int = 0
    mirror: int = 0

    @property
    def width(self):
        return 32 * self.pages_x

    @property
    def height(self):
        return 16 * self.pages_y

    @property
    def tiles_x(self):
        return 8 * self.pages_x

    @property
    def tiles_y(self):
        return 4 * self.pages_y

    @property
    def out_width(self):
        return self.width if self.rotation % 2 == 0 else self.height

    @property
    def out_height(self):
        return self.height if self.rotation % 2 == 0 else self.width

    def page_address(self, px, py):
        return self.src_base + PAGE_BYTES * (py * self.pages_x + px)

    def header_address(self, px, py):
        return self.hdr_base + BEAT_BYTES * (py * self.pages_x + px)

    def tile_address(self, tx, ty):
        slot = swizzle(tx % PAGE_TILES_X, ty % PAGE_TILES_Y)
        return self.page_address(tx // PAGE_TILES_X, ty // PAGE_TILES_Y) + TILE_BYTES * slot

    def line(self):
        return f"{self.src_base:x} {self.hdr_base:x} {self.pages_x:x} {self.pages_y:x} {self.rotation:x} {self.mirror:x}"


# tile coding

def tile_pixels(image, tx, ty):
    return [image[4 * ty + y][4 * tx + x] for y in range(4) for x in range(4)]


def encode_raw(pixels):
    beats = []
    for row in range(4):
        value = 0
        for x in range(4):
            value |= (pixels[4 * row + x] & 0xFFFFFFFF) << (32 * x)
        beats.append(value)
    return beats


def encode_coded(pixels, widths):
    width_sum = sum(widths)
    for (name, _, limit), width in zip(CHANNELS, widths):
        if not 0 <= width <= limit:
            raise ValueError(f"{name} width {width} out of range")
    if width_sum > MAX_CODED_SUM:
        raise ValueError(f"width sum {width_sum} needs a raw tile")

    minimums = [min(channel(p, c) for p in pixels) for c in range(4)]
    bits = 0
    for c, minimum in enumerate(minimums):
        bits |= minimum << CHANNELS[c][1]
    bits |= widths[0] << 32 | widths[1] << 36 | widths[2] << 40 | widths[3] << 44

    position = HEADER_BITS
    for i, pixel in enumerate(pixels):
        for c, width in enumerate(widths):
            residual = channel(pixel, c) - minimums[c]
            if residual >= 1 << width:
                raise ValueError(f"pixel {i} {CHANNELS[c][0]} residual {residual} exceeds {width} bits")
            bits |= residual << position
            position += width

    return [(bits >> (128 * k)) & BEAT_MASK for k in range(coded_beats(width_sum))]


def decode_tile(beats, coded):
    if not coded:
        if len(beats) != 4:
            raise MalformedTile("raw tile needs four beats")
        return [(beats[i // 4] >> (32 * (i % 4))) & 0xFFFFFFFF for i in range(TILE_PIXELS)]

    bits = 0
    for k, beat in enumerate(beats):
        bits |= beat << (128 * k)
    minimums = [channel(bits, c) for c in range(4)]
    widths = [(bits >> 32) & 0xF, (bits >> 36) & 0xF, (bits >> 40) & 0xF, (bits >> 44) & 0x3]
    for (name, _, limit), width in zip(CHANNELS, widths):
        if width > limit:
            raise MalformedTile(f"{name} width {width}")
    width_sum = sum(widths)
    if HEADER_BITS + TILE_PIXELS * width_sum > 128 * len(beats):
        raise MalformedTile(f"width sum {width_sum} runs past {len(beats)} beats")

    pixels = []
    position = HEADER_BITS
    for _ in range(TILE_PIXELS):
        pixel = 0
        for c, width in enumerate(widths):
            residual = (bits >> position) & ((1 << width) - 1)
            position += width
            _, low, size = CHANNELS[c]
            pixel |= ((minimums[c] + residual) % (1 << size)) << low
        pixels.append(pixel)
    return pixels


def nibble_beats(nibble):
    coded = (nibble >> 3) & 1
    return coded, (nibble & 3) + 1 if coded else 4


# surface building

def build_surface(memory, image, config, choices, raw_length_bits=None):
    """choices[ty][tx] is None for a raw tile or the residual widths (r, g, b, a)."""
    if len(image) != config.height or any(len(row) != config.width for row in image):
        raise ValueError("image size does not match the surface")
    if config.src_base % PAGE_BYTES or config.hdr_base % BEAT_BYTES:
        raise ValueError("unaligned base address")

    headers = {}
    for ty in range(config.tiles_y):
        for tx in range(config.tiles_x):
            pixels = tile_pixels(image, tx, ty)
            widths = choices[ty][tx]
            if widths is None:
                beats = encode_raw(pixels)
                length_bits = 3 if raw_length_bits is None else raw_length_bits[ty][tx] & 3
                nibble = length_bits
            else:
                beats = encode_coded(pixels, widths)
                nibble = 0x8 | (len(beats) - 1)
            address = config.tile_address(tx, ty)
            for k, beat in enumerate(beats):
                memory.write(address + BEAT_BYTES * k, beat)
            page = (tx // PAGE_TILES_X, ty // PAGE_TILES_Y)
            slot = swizzle(tx % PAGE_TILES_X, ty % PAGE_TILES_Y)
            headers[page] = headers.get(page, 0) | nibble << (4 * slot)

    for (px, py), value in headers.items():
        memory.write(config.header_address(px, py), value)


# decoding from memory

def read_tile(memory, config, tx, ty):
    header = memory.read(config.header_address(tx // PAGE_TILES_X, ty // PAGE_TILES_Y))
    nibble = (header >> (4 * swizzle(tx % PAGE_TILES_X, ty % PAGE_TILES_Y))) & 0xF
    coded, count = nibble_beats(nibble)
    address = config.tile_address(tx, ty)
    return decode_tile([memory.read(address + BEAT_BYTES * k) for k in range(count)], coded)


def decode_surface(memory, config):
    image = [[0] * config.width for _ in range(config.height)]
    for ty in range(config.tiles_y):
        for tx in range(config.tiles_x):
            pixels = read_tile(memory, config, tx, ty)
            for i, pixel in enumerate(pixels):
                image[4 * ty + i // 4][4 * tx + i % 4] = pixel
    return image


# rotation and mirror, whole image

def source_pixel(config, x, y):
    if config.mirror:
        x = config.out_width - 1 - x
    w, h = config.width, config.height
    if config.rotation == 0:
        return x, y
    if config.rotation == 1:
        return y, h - 1 - x
    if config.rotation == 2:
        return w - 1 - x, h - 1 - y
    return w - 1 - y, x


def rotate_image(image, config):
    return [[image[sy][sx] for sx, sy in (source_pixel(config, x, y) for x in range(config.out_width))]
            for y in range(config.out_height)]


# walk

def source_tile(config, band, t):
    u = config.out_width // 4 - 1 - t if config.mirror else t
    if config.rotation == 0:
        return u, band
    if config.rotation == 1:
        return band, config.tiles_y - 1 - u
    if config.rotation == 2:
        return config.tiles_x - 1 - u, config.tiles_y - 1 - band
    return config.tiles_x - 1 - band, u


@dataclass(frozen=True)
class Read:
    kind: str
    address: int
    arlen: int
    band: int
    tile: int = -1
    coded: int = 0
    frame_start: int = 0

    def descriptor(self):
        return self.frame_start << 3 | self.coded << 2 | self.arlen


def walk(memory, config):
    reads = []
    headers = {}
    for band in range(config.out_height // 4):
        pages_in_band = set()
        for t in range(config.out_width // 4):
            tx, ty = source_tile(config, band, t)
            page = (tx // PAGE_TILES_X, ty // PAGE_TILES_Y)
            if page not in pages_in_band:
                pages_in_band.add(page)
                address = config.header_address(*page)
                headers[page] = memory.read(address)
                reads.append(Read("header", address, 0, band))
            slot = swizzle(tx % PAGE_TILES_X, ty % PAGE_TILES_Y)
            coded, count = nibble_beats((headers[page] >> (4 * slot)) & 0xF)
            reads.append(Read("tile", config.tile_address(tx, ty), count - 1, band, t, coded,
                              int(band == 0 and t == 0)))
    return reads


def gather_tile(pixels, rotation, mirror):
    """In-tile rotation and mirror: pixel (i, j) of the output tile."""
    out = []
    for j in range(4):
        for i in range(4):
            iu = 3 - i if mirror else i
            if rotation == 0:
                sx, sy = iu, j
            elif rotation == 1:
                sx, sy = j, 3 - iu
            elif rotation == 2:
                sx, sy = 3 - iu, 3 - j
            else:
                sx, sy = 3 - j, iu
            out.append(pixels[4 * sy + sx])
    return out


def output_lines(memory, config):
    lines = [[None] * config.out_width for _ in range(config.out_height)]
    for read in walk(memory, config):
        if read.kind != "tile":
            continue
        beats = [memory.read(read.address + BEAT_BYTES * k) for k in range(read.arlen + 1)]
        pixels = gather_tile(decode_tile(beats, read.coded), config.rotation, config.mirror)
        for k, pixel in enumerate(pixels):
            lines[4 * read.band + k // 4][4 * read.tile + k % 4] = pixel
    return lines


def stream_entries(lines):
    entries = []
    for y, line in enumerate(lines):
        for m in range(len(line) // 2):
            left = line[2 * m] & 0x3FFFFFFF
            right = line[2 * m + 1] & 0x3FFFFFFF
            eol = int(2 * m + 2 == len(line))
            sof = int(y == 0 and m == 0)
            entries.append(eol << 61 | sof << 60 | right << 30 | left)
    return entries


def expected_stream(memory, config):
    return stream_entries(output_lines(memory, config))


# fetch statistics

def port_rate(beats_per_tile):
    return min(1.0, PORT_BOUND_BEATS / beats_per_tile)


def fetch_stats(memory, config):
    stats = {}
    for label, rotation in (("", config.rotation), ("_90", 1), ("_0", 0)):
        reads = walk(memory, replace(config, rotation=rotation, mirror=0))
        tiles = sum(r.kind == "tile" for r in reads)
        data = sum(r.arlen + 1 for r in reads if r.kind == "tile")
        headers = sum(r.kind == "header" for r in reads)
        if not label:
            stats.update(tiles=tiles, data_beats=data, header_beats=headers)
        stats["beats_per_tile" + label] = (data + headers) / tiles
        stats["rate" + label] = port_rate((data + headers) / tiles)
    return stats


# registers

FETCH_FIELDS = (("outstanding", 0, 6), ("qos_normal", 8, 4), ("qos_urgent", 12, 4), ("qos_lines", 16, 4),
                ("arcache", 20, 4), ("arprot", 24, 3))
OUTSTANDING_MAX = 48


def pack_fetch(outstanding, qos_normal=0, qos_urgent=0, qos_lines=4, arcache=3, arprot=0):
    values = dict(outstanding=outstanding, qos_normal=qos_normal, qos_urgent=qos_urgent,
                  qos_lines=qos_lines, arcache=arcache, arprot=arprot)
    word = 0
    for name, low, width in FETCH_FIELDS:
        if not 0 <= values[name] < 1 << width:
            raise ValueError(f"FETCH.{name.upper()} of {values[name]} does not fit {width} bits")
        word |= values[name] << low
    return word


def fetch_fields(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FETCH_FIELDS}


def bursts_allowed(outstanding):
    return min(max(outstanding, 1), OUTSTANDING_MAX)


# Values read after core_rst_n, by byte address. STATUS.FLUSHING (bit 2) can
# still read 1 until the pipe has drained after the reset.
REGISTER_RESET = {
    0x000: ("ID", 0x5444_0001),
    0x004: ("CTRL", 0),
    0x008: ("STATUS", 0),
    0x00C: ("IRQ_ENABLE", 0),
    0x010: ("FRAME_COUNT", 0),
    0x020: ("SRC_BASE_LO", 0),
    0x024: ("SRC_BASE_HI", 0),
    0x028: ("HDR_BASE_LO", 0),
    0x02C: ("HDR_BASE_HI", 0),
    0x030: ("SIZE", 0x0001_0001),
    0x034: ("MODE", 0),
    0x038: ("FETCH", pack_fetch(OUTSTANDING_MAX)),
}


# line slots and admission

def gray(value):
    return value ^ (value >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def admit_exact(band, released):
    return band < 2 or released >= 4 * band - 7


def admit_by_gray(band, released_gray):
    if band < 2:
        return True
    modulus = 1 << RELEASE_COUNT_BITS
    released = gray_to_binary(released_gray)
    return (released - (4 * band - 7)) % modulus < modulus // 2


def bank_address(slot, word):
    return word % 8, 23 * slot + word // 8


def running_slot(line, frame, frame_line):
    return line % LINE_SLOTS


def check_line_slots(frame_heights, seed=1, slot_of=running_slot, max_lag=3, eager=False):
    """Random interleaving of admission, band completion and line reads over
    back-to-back frames, or admission at the first chance with eager set.
    Raises SlotError when a line is written over before it is released or a
    read finds another line in its slot."""
    rng = random.Random(seed)
    line_frame = []
    for frame, height in enumerate(frame_heights):
        if height % 4:
            raise ValueError("frame height must be whole bands")
        line_frame += [(frame, y) for y in range(height)]
    total_lines = len(line_frame)
    total_bands = total_lines // 4

    slots = [None] * LINE_SLOTS
    released = 0
    release_history = [0]
    next_band = 0
    pending_bands = 0
    complete_bands = 0
    most_buffered = 0
    actions = 0

    while released < total_lines:
        options = []
        lag = rng.randint(0, max_lag)
        seen_gray = gray(release_history[max(0, len(release_history) - 1 - lag)] % (1 << RELEASE_COUNT_BITS))
        if next_band < total_bands and admit_by_gray(next_band, seen_gray):
            options.append("admit")
        if pending_bands:
            options.append("complete")
        if released < 4 * complete_bands:
            options.append("read")
        if not options:
            raise SlotError(f"deadlock at band {next_band}, released {released}")

        action = "admit" if eager and "admit" in options else rng.choice(options)
        if action == "admit":
            if not admit_exact(next_band, released):
                raise SlotError(f"band {next_band} admitted with {released} lines released")
            for line in range(4 * next_band, 4 * next_band + 4):
                slot = slot_of(line, *line_frame[line])
                held = slots[slot]
                if held is not None and held >= released:
                    raise SlotError(f"line {line} overwrites unread line {held} in slot {slot}")
                slots[slot] = line
            next_band += 1
            pending_bands += 1
            most_buffered = max(most_buffered, 4 * next_band - released)
            if most_buffered > LINE_SLOTS:
                raise SlotError(f"{most_buffered} lines admitted and not released")
        elif action == "complete":
            pending_bands -= 1
            complete_bands += 1
        else:
            slot = slot_of(released, *line_frame[released])
            if slots[slot] != released:
                raise SlotError(f"line {released} read from slot {slot} holding line {slots[slot]}")
            released += 1
            release_history.append(released)
        actions += 1

    return {"lines": total_lines, "bands": total_bands, "actions": actions, "most_buffered": most_buffered}
