#!/usr/bin/env python3
"""Draw the placement of a nextpnr-ecp5 design as a small PNG, one colour a unit.

Reads the JSON that nextpnr writes with --write, takes each cell's NEXTPNR_BEL location and the
unit from its hierarchical name, and paints every tile in the colour of the unit that owns most of
its cells. Prints the legend and the cell count of each unit.
"""
import argparse
import json
import struct
import sys
import zlib

UNITS = [
    ('core.front.sched', (230, 159, 0)),
    ('core.front', (240, 228, 66)),
    ('core.lookup.tracker', (213, 94, 0)),
    ('core.lookup.desc_cache', (0, 114, 178)),
    ('core.lookup.xlat_cache', (86, 180, 233)),
    ('core.lookup.refill', (204, 121, 167)),
    ('core.lookup', (0, 158, 115)),
    ('core.dma.sdram_side', (160, 32, 32)),
    ('core.dma', (128, 64, 160)),
    ('core.sdram', (160, 32, 32)),
    ('core.host', (96, 96, 96)),
    ('core.phy', (96, 96, 96)),
    ('core.regs', (150, 150, 150)),
    ('core.trace', (120, 90, 40)),
    ('', (40, 40, 40)),
]


def unit_of(name):
    name = name.replace('\\', '').replace('$flatten', '')
    for prefix, _ in UNITS:
        if prefix and (name.startswith(prefix + '.') or ('.' + prefix + '.') in name or name.startswith(prefix)):
            return prefix
    return ''


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='JSON written by nextpnr --write')
    parser.add_argument('png')
    parser.add_argument('--scale', type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    modules = design.get('modules', {})
    if len(modules) != 1:
        sys.exit('expected one flattened module, found %d' % len(modules))
    cells = next(iter(modules.values())).get('cells', {})

    tiles = {}
    counts = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if not bel:
            continue
        try:
            x_text, y_text = bel.split('/')[:2]
            x, y = int(x_text[1:]), int(y_text[1:])
        except ValueError:
            sys.exit('unparsed location %r of cell %s' % (bel, name))
        unit = unit_of(name)
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
        counts[unit] = counts.get(unit, 0) + 1
        placed += 1
    if not placed:
        sys.exit('no placed cells in %s' % args.design)

    colour = dict(UNITS)
    width = (max(x for x, _ in tiles) + 1) * args.scale
    height = (max(y for _, y in tiles) + 1) * args.scale
    rows = [[255] * (3 * width) for _ in range(height)]
    for (x, y), owners in tiles.items():
        red, green, blue = colour[max(owners, key=owners.get)]
        for dy in range(args.scale):
            row = rows[y * args.scale + dy]
            for dx in range(args.scale):
                offset = 3 * (x * args.scale + dx)
                row[offset:offset + 3] = [red, green, blue]
    write_png(args.png, width, height, rows)

    print('%d placed cells, %d x %d pixels' % (placed, width, height))
    for prefix, rgb in UNITS:
        if prefix in counts:
            print('%-24s #%02x%02x%02x %7d' % (prefix or 'top and I/O', rgb[0], rgb[1], rgb[2], counts[prefix]))


if __name__ == '__main__':
    main()
