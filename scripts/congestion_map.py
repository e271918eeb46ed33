#!/usr/bin/env python3
"""Draws a global route's overflow as a PNG map over the floorplan's macros.

Reads the router's congestion report (global_route -congestion_report_file: one entry a gcell with its
overflow and box), the routed DEF for the macros' placement and the LEFs for their sizes, and writes an image
in which each gcell with overflow is coloured from yellow (1) to dark red (8 or more), partitions are drawn
grey and SRAMs blue. The standard library alone writes the PNG, so the script needs no imaging package.

    congestion_map.py --report route_congestion.rpt --def grt.def --lef a.lef --lef b.lef --png out.png
"""
import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s+"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def macro_boxes(def_path, sizes):
    """Boxes (x0, y0, x1, y1, master) of the DEF's components whose master is a LEF macro given here."""
    boxes = []
    units = 1000.0
    die = None
    with open(def_path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("no DIEAREA in " + def_path)
    die = [float(v) / units for v in match.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("no COMPONENTS in " + def_path)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not match or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        boxes.append((x, y, x + width, y + height, match.group(2)))
    return die, boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = stream.read()
    entries = ENTRY.findall(report)
    # An empty report is a route without overflow only if the file says nothing else.
    if not entries and report.strip():
        sys.exit("no congestion entry parsed from " + args.report)
    die, boxes = macro_boxes(args.def_path, macro_sizes(args.lef))
    if not boxes:
        sys.exit("no macro of the LEFs placed in " + args.def_path)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width, height = args.width, max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray([255] * (width * height * 3))

    def fill(bx0, by0, bx1, by1, colour, outline=False):
        px0 = max(0, int((bx0 - x0) * scale))
        px1 = min(width - 1, max(px0, int((bx1 - x0) * scale) - (1 if outline else 0)))
        py0 = max(0, int((y1 - by1) * scale))
        py1 = min(height - 1, max(py0, int((y1 - by0) * scale) - (1 if outline else 0)))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                if outline and px not in (px0, px1) and py not in (py0, py1):
                    continue
                k = (py * width + px) * 3
                pixels[k:k + 3] = bytes(colour)

    for bx0, by0, bx1, by1, master in boxes:
        fill(bx0, by0, bx1, by1, (225, 225, 225) if by1 - by0 > 100 else (200, 215, 250))
    overflow = {}
    total = 0
    for kind, capacity, usage, over, gx0, gy0, gx1, gy1 in entries:
        key = (gx0, gy0, gx1, gy1)
        overflow[key] = overflow.get(key, 0) + int(over)
        total += int(over)
    for (gx0, gy0, gx1, gy1), over in sorted(overflow.items(), key=lambda item: item[1]):
        level = min(over, 8) / 8.0
        colour = (255 - int(115 * level), int(220 * (1 - level)), 0)
        fill(float(gx0), float(gy0), float(gx1), float(gy1), colour)
    for bx0, by0, bx1, by1, master in boxes:
        fill(bx0, by0, bx1, by1, (90, 90, 90) if by1 - by0 > 100 else (40, 60, 200), outline=True)
    fill(x0, y0, x1, y1, (0, 0, 0), outline=True)
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(overflow)} gcells with overflow, {total} in all, {len(boxes)} macros")


if __name__ == "__main__":
    main()
