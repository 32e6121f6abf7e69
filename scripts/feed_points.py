# ----------------------------------------------------------------------------
# feed_points.py : the top's supply feed points under the bump array
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import odb

# Bump array from the specification (section 13): 16 um pads at a pitch of
# 50 um for each rail. Columns step 25 um with the rails alternating, and
# the two rows stand 50 um apart about revision A's middle, so that the
# rails also alternate up each column. The bumps belong to the chip, so
# revision B keeps the rows where they are.
PAD_UM = 16.0
COLUMN_STEP_UM = 25.0
ROWS_UM = (47.5, 97.5)
POINTS_ALONG_PAD_UM = (-6.0, 0.0, 6.0)
LAYER = "M9"

HEADER = """\
# ----------------------------------------------------------------------------
# cfr_top.power.toml : feed points of the top, written by scripts/feed_points.py
# ----------------------------------------------------------------------------

# Generated from the top's floorplan database; do not edit by hand. Each
# bump feeds every M9 strap of its rail under it at three points along the pad.
"""


def fail(text):
    print(f"feed_points: FAIL {text}")
    sys.exit(1)


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    if not found:
        fail(f"{net_name} has no {LAYER} strap")
    return found


def feed_points(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / unit
    height = die.yMax() / unit
    rails = {"VDD": straps(block, "VDD"), "VSS": straps(block, "VSS")}

    rows = ROWS_UM
    points = {"VDD": [], "VSS": []}
    column = 0
    x = COLUMN_STEP_UM
    while x + PAD_UM / 2.0 <= width:
        for index, y in enumerate(rows):
            rail = "VDD" if (column + index) % 2 == 0 else "VSS"
            under = [s for s in rails[rail]
                     if s[0] / unit >= x - PAD_UM / 2.0 and s[1] / unit <= x + PAD_UM / 2.0
                     and s[2] / unit <= y - PAD_UM / 2.0 and s[3] / unit >= y + PAD_UM / 2.0]
            if not under:
                fail(f"no {rail} {LAYER} strap lies under the pad at ({x:.1f}, {y:.1f}) um")
            for strap in sorted(under):
                strap_x = (strap[0] + strap[1]) / 2.0 / unit
                for offset in POINTS_ALONG_PAD_UM:
                    points[rail].append((strap_x, y + offset))
        column += 1
        x += COLUMN_STEP_UM
    return width, height, points


def render(points):
    lines = [HEADER, "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        entries = [f'  ["{LAYER}", {x:7.3f}, {y:6.1f}]' for x, y in points[rail]]
        lines.append(",\n".join(entries))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's floorplan or later database")
    parser.add_argument("--out", required=True, help="TOML file of the sources")
    parser.add_argument("--check", action="store_true", help="fail if the file differs instead of writing it")
    args = parser.parse_args()

    width, height, points = feed_points(args.database)
    text = render(points)
    summary = (f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points "
               f"on a {width:.2f} x {height:.2f} um die")
    out = Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            fail(f"{out} does not hold the feed points of {args.database} ({summary})")
        print(f"feed_points: PASS {out} matches, {summary}")
        return
    out.write_text(text)
    print(f"feed_points: wrote {out}, {summary}")


if __name__ == "__main__":
    main()
