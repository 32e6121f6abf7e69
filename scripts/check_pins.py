# ----------------------------------------------------------------------------
# check_pins.py : revision B's pins against revision A's
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import odb

# Revision B keeps the width and the south edge of revision A's die and
# loses a strip at the north edge. West, east and south pins keep their
# shapes exactly, and north pins keep theirs moved down by the strip.
EDGES = ("west", "east", "south", "north")

# A planted pin moves this far along its edge
PLANT_STEP_UM = 1.0

# ============================================================================
# Results
# ============================================================================

results = []


def check(item, passed, text, details=()):
    results.append((item, bool(passed), text, list(details)))


def cannot_run(item, text):
    check(item, False, f"cannot run: {text}")


# ============================================================================
# Database access
# ============================================================================

def open_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"there is no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return db, block


def signal_bterms(block):
    return {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def shapes(bterm):
    """Every box of the pin as (layer, x1, y1, x2, y2) in database units."""
    found = []
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def edge_of(die, boxes):
    """The die edge that the pin's shapes touch, or none."""
    for _, x1, y1, x2, y2 in boxes:
        if x1 <= die.xMin():
            return "west"
        if x2 >= die.xMax():
            return "east"
        if y1 <= die.yMin():
            return "south"
        if y2 >= die.yMax():
            return "north"
    return "none"


def lowered(boxes, drop):
    return sorted((layer, x1, y1 - drop, x2, y2 - drop) for layer, x1, y1, x2, y2 in boxes)


def describe(unit, boxes):
    if not boxes:
        return "no shape"
    return ", ".join(f"{layer} ({x1 / unit:.3f}, {y1 / unit:.3f}) to ({x2 / unit:.3f}, {y2 / unit:.3f})"
                     for layer, x1, y1, x2, y2 in boxes)


# ============================================================================
# Checks
# ============================================================================

def check_outline(unit, die_a, die_b):
    same = die_a.xMin() == die_b.xMin() and die_a.xMax() == die_b.xMax()
    check("outline/width", same, f"x from {die_b.xMin() / unit:g} to {die_b.xMax() / unit:g} um in both" if same else
          f"x from {die_b.xMin() / unit:g} to {die_b.xMax() / unit:g} um, revision A's {die_a.xMin() / unit:g} to {die_a.xMax() / unit:g} um")
    lower = die_a.yMin() == die_b.yMin() and die_b.yMax() < die_a.yMax()
    check("outline/north_edge", lower, f"{die_b.yMax() / unit:g} um, {(die_a.yMax() - die_b.yMax()) / unit:g} um below revision A's "
          f"{die_a.yMax() / unit:g} um, south edge at {die_b.yMin() / unit:g} um in both" if lower else
          f"y from {die_b.yMin() / unit:g} to {die_b.yMax() / unit:g} um, revision A's {die_a.yMin() / unit:g} to {die_a.yMax() / unit:g} um")


def check_pins(unit, die_a, die_b, pins_a, pins_b):
    names_a, names_b = set(pins_a), set(pins_b)
    missing, extra = sorted(names_a - names_b), sorted(names_b - names_a)
    details = [f"{name}: no pin in revision B" for name in missing] + [f"{name}: no pin in revision A" for name in extra]
    check("pins/names", not details, f"the same {len(names_a)} signal pins in both revisions" if not details else
          f"{len(missing)} missing and {len(extra)} added", details)

    by_edge = {edge: [] for edge in EDGES + ("none",)}
    for name in sorted(names_a):
        by_edge[edge_of(die_a, shapes(pins_a[name]))].append(name)
    off = by_edge.pop("none")
    counts = ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES)
    check("pins/edges", names_a and not off, f"in revision A: {counts}" if not off else f"{len(off)} pins of revision A on no edge",
          [f"{name}: {describe(unit, shapes(pins_a[name]))}" for name in off])

    # Every pin on an edge of revision A keeps its shapes, lowered by the strip
    # on the north edge, and stands on the same edge of revision B
    drop = die_a.yMax() - die_b.yMax()
    for edge in EDGES:
        names = [name for name in by_edge[edge] if name in pins_b]
        if not by_edge[edge]:
            continue
        wrong = []
        for name in names:
            boxes_a, boxes_b = shapes(pins_a[name]), shapes(pins_b[name])
            wanted = lowered(boxes_a, drop) if edge == "north" else boxes_a
            if boxes_b != wanted or edge_of(die_b, boxes_b) != edge:
                text = f"{name}: {describe(unit, boxes_b)} on the {edge_of(die_b, boxes_b)} edge in revision B, " \
                       f"{describe(unit, boxes_a)} in revision A"
                wrong.append(text + (f", so {describe(unit, wanted)} wanted" if edge == "north" else ""))
        rule = f"{drop / unit:g} um lower" if edge == "north" else "at revision A's coordinates"
        check(f"pins/{edge}", not wrong, f"{len(names)} pins {rule}" if not wrong else
              f"{len(wrong)} of {len(names)} pins moved", wrong)

    # North pins in the same order along the edge
    north = [name for name in by_edge["north"] if name in pins_b]
    if north:
        def order(pins):
            return [name for _, name in sorted((min(box[1] for box in shapes(pins[name])), name) for name in north)]
        order_a, order_b = order(pins_a), order(pins_b)
        check("pins/north_order", order_a == order_b, f"{len(north)} pins from {order_b[0]} to {order_b[-1]} west to east"
              if order_a == order_b else "the order differs",
              [] if order_a == order_b else [f"revision A: {' '.join(order_a)}", f"revision B: {' '.join(order_b)}"])


# ============================================================================
# Planted faults
# ============================================================================

def plant(block, fault):
    """Move revision B's first pin in memory, so that the check is seen to fail."""
    if fault != "moved_pin":
        raise ValueError(f"no planted fault {fault}")
    pins = signal_bterms(block)
    name = min(pins)
    die = block.getDieArea()
    edge = edge_of(die, shapes(pins[name]))
    step = round(PLANT_STEP_UM * block.getDbUnitsPerMicron())
    dx, dy = (0, step) if edge in ("west", "east") else (step, 0)
    for pin in list(pins[name].getBPins()):
        moved = [(box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy) for box in pin.getBoxes()]
        status = pin.getPlacementStatus()
        odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(pins[name])
        for layer, x1, y1, x2, y2 in moved:
            odb.dbBox.create(pin, layer, x1, y1, x2, y2)
        pin.setPlacementStatus(status)
    print(f"planted moved_pin: {name} moved {PLANT_STEP_UM:g} um along the {edge} edge of revision B in memory")


# ============================================================================
# Open items
# ============================================================================

# Misses stand in the project's list of open items under keys such as
# check_pins/cfr_top_revb/pins/north (only * is special)
PENDING = [Path("signoff/pending"), Path("tb/pending")]


def open_items(level):
    lists = [path for path in PENDING if path.is_file()]
    if len(lists) > 1:
        raise RuntimeError("there are two lists of open items, signoff/pending and tb/pending")
    rows = {}
    for line in lists[0].read_text().splitlines() if lists else []:
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and words[0].startswith(f"check_pins/{level}/"):
            rows[words[0].removeprefix(f"check_pins/{level}/")] = words[1] if len(words) > 1 else ""
    return rows


def covered(pattern, item):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), item) is not None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds revision B's pins to revision A's at one level.")
    parser.add_argument("level", choices=["cfr_engine_revb", "cfr_top_revb"])
    parser.add_argument("--revision-a", required=True, help="revision A's final (or floorplan) database of the level")
    parser.add_argument("--revision-b", required=True, help="revision B's final (or floorplan) database of the level")
    parser.add_argument("--plant", help="a fault to plant in revision B's database (moved_pin)")
    parser.add_argument("--expect-fail", help="with --plant: the item that must fail")
    args = parser.parse_args(sys.argv[1:])

    try:
        db_a, block_a = open_block(args.revision_a)
        db_b, block_b = open_block(args.revision_b)
        if block_a.getDbUnitsPerMicron() != block_b.getDbUnitsPerMicron():
            raise RuntimeError("the databases have different units")
        if args.plant:
            plant(block_b, args.plant)
        unit = block_a.getDbUnitsPerMicron()
        check_outline(unit, block_a.getDieArea(), block_b.getDieArea())
        check_pins(unit, block_a.getDieArea(), block_b.getDieArea(), signal_bterms(block_a), signal_bterms(block_b))
    except (FileNotFoundError, RuntimeError) as error:
        cannot_run("databases", str(error))

    try:
        rows = {} if args.expect_fail else open_items(args.level)
    except RuntimeError as error:
        rows = {}
        cannot_run("pending", str(error))

    failed, still_open = [], []
    for item, passed, text, details in results:
        pattern = next((pattern for pattern in rows if covered(pattern, item)), None)
        word = "PASS" if passed else "OPEN" if pattern else "FAIL"
        print(f"{word:<5} {args.level}:{item:<20} {text}")
        for line in details:
            print(f"      {line}")
        if not passed:
            (still_open if pattern else failed).append(item)
    stale = [pattern for pattern in rows if not any(covered(pattern, item) for item in still_open)]
    for pattern in stale:
        print(f"FAIL  {args.level}:pending              check_pins/{args.level}/{pattern} covers nothing that fails; remove the row")
    failed += stale
    if still_open:
        print(f"{len(still_open)} open: {', '.join(still_open)}")
    print(f"{sum(passed for _, passed, _, _ in results)} passed, {len(failed)} failed")

    if args.expect_fail:
        caught = args.expect_fail in failed
        print(f"planted {args.plant}: {'caught by' if caught else 'missed by'} {args.expect_fail}")
        sys.exit(0 if caught and args.plant else 1)
    sys.exit(1 if failed else 0)

main()
