# ----------------------------------------------------------------------------
# check_vt.py : threshold-voltage mix of a level's database
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import odb

# Share of standard cells, from the specification's Vt target. LVT and RVT
# have no limit.
SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Taps and fillers are drawn in every flavour that a row holds and carry no
# logic, so only cells of these classes are counted
COUNTED = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")

# ============================================================================
# Results
# ============================================================================

results = []


def check(item, passed, text):
    results.append((item, bool(passed), text))


def cannot_run(item, text):
    check(item, False, f"cannot run: {text}")


# ============================================================================
# Counting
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


def count_flavours(block):
    """Counts by flavour, the cells of no known flavour, and what was left out."""
    counts = {name: 0 for name in FLAVOURS.values()}
    unknown, skipped = [], {"macros": 0, "taps": 0, "fillers": 0, "other": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            skipped["macros"] += 1
        elif kind == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            skipped["taps"] += 1
        elif master.isFiller() or kind == "CORE_SPACER":
            skipped["fillers"] += 1
        elif kind not in COUNTED:
            skipped["other"] += 1
        else:
            match = FLAVOUR.search(master.getName())
            if match:
                counts[FLAVOURS[match[1]]] += 1
            else:
                unknown.append(master.getName())
    return counts, unknown, skipped


def check_database(stage, path, plant_fault):
    try:
        db, block = open_block(path)
    except (FileNotFoundError, RuntimeError) as error:
        cannot_run(f"{stage}/database", str(error))
        return
    if plant_fault:
        plant(db, block, plant_fault)

    counts, unknown, skipped = count_flavours(block)
    total = sum(counts.values()) + len(unknown)
    left_out = ", ".join(f"{number} {name}" for name, number in skipped.items() if number or name != "other")
    check(f"{stage}/counted", total > 0 and not unknown,
          f"{total} standard cells; not counted: {left_out}" if not unknown else
          f"{len(unknown)} cells of no known flavour: {', '.join(sorted(set(unknown))[:4])}")
    if total == 0:
        return
    mix = ", ".join(f"{name} {number} ({100.0 * number / total:.1f}%)" for name, number in counts.items())
    share = 100.0 * counts["SLVT"] / total
    check(f"{stage}/slvt_share", share <= SLVT_LIMIT_PCT, f"{mix}; SLVT at most {SLVT_LIMIT_PCT:g}%")


# ============================================================================
# Planted faults
# ============================================================================

def plant(db, block, fault):
    """Swap cells to SLVT in memory, so that the check is seen to fail."""
    if fault != "slvt_swap":
        raise ValueError(f"no planted fault {fault}")
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    wanted = int(0.40 * len(cells))
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L"):
            twin = db.findMaster(name.removesuffix("_L") + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    print(f"planted slvt_swap: {swapped} LVT cells swapped to SLVT in memory")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Counts a level's standard cells by threshold flavour.")
    parser.add_argument("level", choices=["cfr_engine", "cfr_top", "cfr_engine_revb", "cfr_top_revb"])
    parser.add_argument("databases", nargs="+", help="databases to count; each is named by its file's stem")
    parser.add_argument("--plant", help="a fault to plant in every database (slvt_swap)")
    parser.add_argument("--expect-fail", help="with --plant: the item that must fail")
    args = parser.parse_args(sys.argv[1:])

    for path in args.databases:
        check_database(Path(path).stem, path, args.plant)

    failed = []
    for item, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL':<5} {args.level}:{item:<20} {text}")
        if not passed:
            failed.append(item)
    print(f"{sum(passed for _, passed, _ in results)} passed, {len(failed)} failed")

    if args.expect_fail:
        caught = args.expect_fail in failed
        print(f"planted {args.plant}: {'caught by' if caught else 'missed by'} {args.expect_fail}")
        sys.exit(0 if caught and args.plant else 1)
    sys.exit(1 if failed else 0)

main()
