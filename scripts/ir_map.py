# ----------------------------------------------------------------------------
# ir_map.py : IR-drop map and worst rows from sign-off
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

SUPPLY_V = 0.7
LIMIT_PCT = 2.5
BIN_UM = 2.0


def read_drops(path, rail):
    """Drop in mV at each supply pin of the sign-off's static analysis."""
    drops = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:2] != ["Instance", "Terminal"]:
            raise ValueError(f"{path} is not a voltage report")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = (SUPPLY_V - volts) if rail == "VDD" else volts
            drops.append((1000.0 * drop, x, y, row[0]))
    if not drops:
        raise ValueError(f"{path} holds no pins")
    return drops


def worst_rows(drops, count):
    rows = defaultdict(lambda: (0.0, 0.0, ""))
    for drop, x, y, name in drops:
        key = round(y, 2)
        if drop > rows[key][0]:
            rows[key] = (drop, x, name)
    return sorted(((value[0], y, value[1], value[2]) for y, value in rows.items()), reverse=True)[:count]


# Green below half the limit, through yellow to red at the limit, magenta above
def colour(drop_mv, limit_mv):
    if drop_mv <= 0:
        return (32, 32, 32)
    share = drop_mv / limit_mv
    if share > 1.0:
        return (255, 0, 255)
    if share < 0.5:
        return (0, int(96 + 318 * share), 0)
    red = int(255 * min(1.0, 2 * (share - 0.5) + 0.4))
    green = int(255 * (1.0 - (share - 0.5) * 2))
    return (red, green, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def render(rails, path, scale):
    width_um = max(x for drops in rails.values() for _, x, _, _ in drops)
    height_um = max(y for drops in rails.values() for _, _, y, _ in drops)
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    limit_mv = 10.0 * SUPPLY_V * LIMIT_PCT
    panels = []
    for rail in sorted(rails):
        worst = defaultdict(float)
        for drop, x, y, _ in rails[rail]:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst[key], drop)
        panel = []
        for row in reversed(range(rows)):
            for repeat in range(scale):
                line = []
                for column in range(columns):
                    line.extend([colour(worst.get((column, row), 0.0), limit_mv)] * scale)
                panel.append(line)
        panels.append(panel)
    gap = [[(255, 255, 255)] * (columns * scale)] * 4
    lines = panels[0] + gap + panels[1] if len(panels) > 1 else panels[0]
    write_png(path, [pixel for line in lines for pixel in line], columns * scale, len(lines))


def main():
    parser = argparse.ArgumentParser(description="Maps the static IR drop that sign-off computed.")
    parser.add_argument("ir", help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--png", help="heat map, VDD above VSS, 2 um bins")
    parser.add_argument("--rows", type=int, default=6, help="worst rows listed for each rail")
    parser.add_argument("--scale", type=int, default=1, help="pixels for each bin")
    args = parser.parse_args()

    rails = {}
    for rail in ("VDD", "VSS"):
        try:
            rails[rail] = read_drops(Path(args.ir) / f"{rail}.voltage.csv", rail)
        except (OSError, ValueError, IndexError) as error:
            print(f"ir_map: FAIL {rail}: {error}")
            sys.exit(1)

    limit_mv = 10.0 * SUPPLY_V * LIMIT_PCT
    for rail, drops in rails.items():
        print(f"{rail}: worst {max(drops)[0]:.1f} mV ({max(drops)[0] / SUPPLY_V / 10:.2f}%) over {len(drops)} pins,"
              f" limit {limit_mv:.1f} mV")
        print(f"  {'row y (um)':>10} {'drop (mV)':>10} {'at x (um)':>10}  instance")
        for drop, y, x, name in worst_rows(drops, args.rows):
            print(f"  {y:10.2f} {drop:10.1f} {x:10.1f}  {name}")
    if args.png:
        render(rails, args.png, args.scale)
        print(f"ir_map: wrote {args.png}")


if __name__ == "__main__":
    main()
