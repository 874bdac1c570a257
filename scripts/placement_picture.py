#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placement_picture.py: placement picture and region densities
# ----------------------------------------------------------------------
# Usage: placement_picture.py DUMP OUT.png [--width PIXELS] [--regions OUT.txt]
# DUMP is the text written by placement_dump.tcl.

import argparse
import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_capture_0":     (230, 159, 0),
    "u_capture_1":     (230, 159, 0),
    "u_fft":           (0, 114, 178),
    "u_fft_reader":    (0, 114, 178),
    "u_path_search":   (0, 158, 115),
    "u_refine_bank":   (204, 121, 167),
    "u_window_buffer": (86, 180, 233),
    "u_record_out":    (213, 94, 0),
    "u_sequencer":     (240, 228, 66),
    "u_ring_node":     (120, 120, 120),
    "u_const_cdc":     (120, 120, 120),
}
OTHER_COLOUR    = (60, 60, 60)
MACRO_COLOUR    = (40, 40, 110)
BLOCKAGE_COLOUR = (255, 220, 220)
BACKGROUND      = (255, 255, 255)
DIE_EDGE        = (0, 0, 0)


def read_dump(path):
    die = None
    items = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            kind, unit = fields[0], fields[1]
            box = tuple(float(value) for value in fields[2:])
            if kind == "die":
                die = box
            else:
                items.append((kind, unit, box))
    if die is None:
        raise SystemExit(f"{path}: no die line")
    if not any(kind == "cell" for kind, _, _ in items):
        raise SystemExit(f"{path}: no placed cell")
    return die, items


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height - 1, -1, -1):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--regions")
    args = parser.parse_args()

    die, items = read_dump(args.dump)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.width / die_width
    width = args.width
    height = max(1, int(round(die_height * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height, max(y0 + 1, int((box[3] - die[1]) * scale)))
        row_bytes = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + len(row_bytes)] = row_bytes

    # Layers, back to front
    for kind, unit, box in items:
        if kind == "blockage":
            fill(box, BLOCKAGE_COLOUR)
    for kind, unit, box in items:
        if kind == "macro":
            fill(box, MACRO_COLOUR)
    for kind, unit, box in items:
        if kind == "cell":
            fill(box, UNIT_COLOURS.get(unit, OTHER_COLOUR))

    # Die edge
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(DIE_EDGE)
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(DIE_EDGE)

    write_png(args.out, width, height, pixels)

    # Region densities: thirds of the logic band below the SRAM wall
    if args.regions:
        macro_bottom = min(box[1] for kind, _, box in items if kind == "macro")
        thirds = [die[0] + die_width * i / 3 for i in range(4)]
        blockages = [box for kind, _, box in items if kind == "blockage"]
        with open(args.regions, "w") as report:
            report.write("region   x0      x1      free um2  cell um2  density\n")
            for index, name in enumerate(("west", "middle", "east")):
                region = (thirds[index], die[1], thirds[index + 1], macro_bottom)
                area = (region[2] - region[0]) * (region[3] - region[1])
                for box in blockages:
                    overlap_x = min(box[2], region[2]) - max(box[0], region[0])
                    overlap_y = min(box[3], region[3]) - max(box[1], region[1])
                    if overlap_x > 0 and overlap_y > 0:
                        area -= overlap_x * overlap_y
                used = 0.0
                for kind, _, box in items:
                    if kind not in ("cell", "tap"):
                        continue
                    centre_x = (box[0] + box[2]) / 2
                    centre_y = (box[1] + box[3]) / 2
                    if region[0] <= centre_x < region[2] and region[1] <= centre_y < region[3]:
                        used += (box[2] - box[0]) * (box[3] - box[1])
                report.write(f"{name:8s} {region[0]:7.1f} {region[2]:7.1f} {area:9.0f} {used:9.0f}  {used / area:6.1%}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
