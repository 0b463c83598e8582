#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

MACRO_SIZES = {'fakeram7_256x256': (33.25, 84.0), 'fakeregfile_64x64': (8.36, 28.0)}


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    macros = []
    for master, x, y, orientation in re.findall(r'- \S+ (fake\w+) \+ \w+ \( (\d+) (\d+) \) (\w+)', text):
        width, height = MACRO_SIZES[master]
        macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def read_overflow(path):
    spots = []
    text = open(path).read()
    pattern = r'violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)'
    for direction, amount, x0, y0, x1, y1 in re.findall(pattern, text, re.S):
        spots.append((direction, int(amount), float(x0), float(y0), float(x1), float(y1)))
    return spots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--scale', type=float, default=3.0)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    spots = read_overflow(args.report)
    scale = args.scale
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, color):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(color)

    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, (200, 200, 200))

    # horizontal overflow in red, vertical in blue, darker for more tracks
    totals = {'Horizontal': 0, 'Vertical': 0}
    for direction, amount, x0, y0, x1, y1 in spots:
        totals[direction] = totals.get(direction, 0) + amount
        strength = min(1.0, amount / 10.0)
        shade = int(220 * (1.0 - strength))
        color = (255, shade, shade) if direction == 'Horizontal' else (shade, shade, 255)
        fill(x0, y0, x1, y1, color)
    write_png(args.out, width, height, pixels)
    print(f'{len(spots)} gcells over capacity: horizontal {totals["Horizontal"]} tracks, vertical {totals["Vertical"]} tracks')


if __name__ == '__main__':
    main()
