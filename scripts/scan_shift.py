# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).with_name("scan_shift.sv")
MODELS = sorted(Path("tb/models").glob("*.sv"))
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"
ENGINES = 8
ENGINE_CHAINS = 4


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, stdin=None):
    tool = shutil.which(command[0])
    if tool is None:
        fail(f"{command[0]} is not installed")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, input=stdin, text=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def need(path):
    if not Path(path).is_file():
        fail(f"there is no {path}")
    return Path(path)


# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

# Physical-only cells have no model and no pins, so they are left out
def write_netlist(database, netlist, threads):
    netlist.unlink(missing_ok=True)
    script = f"read_db {need(database)}\nwrite_verilog -remove_cells {{{PHYSICAL_CELLS}}} {netlist}\n"
    run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit"],
        netlist.with_suffix(".log"), 600, stdin=script)
    return need(netlist)


def write_cells(out):
    query = "source flow/lib/kit.tcl\nputs [kit_libs typical]\n"
    libs = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
    if libs.returncode or not libs.stdout.split():
        fail(f"flow/lib/kit.tcl gave no libraries: {libs.stderr.strip()}")
    # Cells without a function, the clock gates, are dropped and modelled in
    # the harness. A cell that is used and has no model stops Verilator.
    reads = " ".join(f"read_liberty -ignore_miss_func {need(lib)};" for lib in libs.stdout.split())
    cells = out / "cells.v"
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], out / "cells.log", 600)
    return need(cells)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def chain_lengths(report):
    lengths = {}
    for line in need(report).read_text().splitlines():
        match = re.fullmatch(r"\d+\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+\w+", line.strip())
        if match:
            if match[1] != match[2]:
                fail(f"{report}: scan_in[{match[1]}] ends at scan_out[{match[2]}]")
            lengths[int(match[1])] = int(match[3])
    if not lengths:
        fail(f"{report} lists no chains")
    return lengths


def scan_width(netlist):
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", netlist.read_text(), re.MULTILINE)
    if not match:
        fail(f"{netlist} has no scan_in bus")
    return int(match[1]) + 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a stitched netlist.")
    parser.add_argument("level", choices=["cfr_engine", "cfr_top"])
    parser.add_argument("--database", help="the level's placed or routed database")
    parser.add_argument("--netlist", help="a netlist to simulate in place of the database's")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.rpt")
    parser.add_argument("--engine-database", help="cfr_top: the engine's database")
    parser.add_argument("--engine-chains", help="cfr_top: the engine's scan_chains.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    if args.netlist:
        netlists = [need(args.netlist)]
    elif args.database:
        netlists = [write_netlist(args.database, out / f"{args.level}.v", args.threads)]
    else:
        fail("give --database or --netlist")
    lengths = chain_lengths(args.chains)
    if args.level == "cfr_top":
        if not args.engine_database or not args.engine_chains:
            fail("cfr_top needs --engine-database and --engine-chains")
        netlists.append(write_netlist(args.engine_database, out / "cfr_engine.v", args.threads))
        engine = chain_lengths(args.engine_chains)
        if sorted(engine) != list(range(ENGINE_CHAINS)):
            fail(f"{args.engine_chains} lists chains {sorted(engine)}")
        for index in range(ENGINES * ENGINE_CHAINS):
            lengths[index] = engine[index % ENGINE_CHAINS]
    width = scan_width(netlists[0])
    if sorted(lengths) != list(range(width)):
        fail(f"{width} scan ports, but lengths for chains {sorted(lengths)}")

    # Build
    cells = write_cells(out)
    binary = out / "obj" / "scan_shift"
    binary.unlink(missing_ok=True)
    # The shift runs for well under a second, so the C++ is built without
    # optimization, which takes about half the time
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", "scan_shift",
             f"-GCHAINS={width}", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-PINMISSING",
             "--Mdir", str(out / "obj"), "-o", "scan_shift"]
    if args.level == "cfr_top":
        build.append("-DCFR_TOP")
    run(build + [str(path) for path in [HARNESS, cells, *netlists, *MODELS]], out / "build.log", 3600)
    built = time.time()

    # Shift
    (out / "lengths").write_text("".join(f"{length}\n" for _, length in sorted(lengths.items())))
    run([str(need(binary)), f"+lengths={out / 'lengths'}"], out / "shift.log", 600)
    verdicts = {}
    for line in (out / "shift.log").read_text().splitlines():
        match = re.match(r"scan_shift: chain (\d+) length \d+ (PASS|FAIL)", line)
        if match:
            print(line)
            verdicts[int(match[1])] = match[2]
    missing = [index for index in range(width) if index not in verdicts]
    failed = [index for index, verdict in verdicts.items() if verdict != "PASS"]
    print(f"scan_shift: {args.level} build {built - start:.0f} s, shift {time.time() - built:.0f} s")
    if missing:
        fail(f"no verdict for chains {missing}, see {out / 'shift.log'}")
    if failed:
        fail(f"{len(failed)} of {width} chains differ: {failed}")
    print(f"scan_shift: PASS {args.level}, {width} chains, {sum(lengths.values())} flops")


main()
