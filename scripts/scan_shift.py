# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).with_name("scan_shift.sv")
MODELS = sorted(Path("tb/models").glob("*.sv"))
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"
ENGINES = 8
ENGINE_CHAINS = 4
BUILD_SECONDS = 1500
PLANTS = ["cut_chain", "skip_stage"]


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, stdin=None):
    tool = shutil.which(command[0])
    if tool is None:
        fail(f"{command[0]} is not installed")
    if timeout <= 0:
        fail(f"no time left for {command[0]}")
    # Verilator and make start their own compilers, so a time-out stops the
    # whole process group rather than leave them running
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdin=subprocess.PIPE if stdin else None, text=True, stdout=handle,
                                   stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"},
                                   start_new_session=True)
        try:
            process.communicate(stdin, timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} ran past {timeout:.0f} s, see {log}")
    if process.returncode:
        fail(f"{command[0]} exited with {process.returncode}, see {log}")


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
    libs = [need(lib) for lib in libs.stdout.split()]
    # Cells without a function, the clock gates, are dropped and modelled in
    # the harness. A cell that is used and has no model stops Verilator.
    reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)

    # The Liberty gives the scan flops' next state with a consensus term that
    # still reads D when SE is high. ABC rewrites it as a multiplexer, so that
    # with scan_en tied high Verilator drops the functional logic before D.
    trim = "abc -g AND,OR,MUX SDF*; opt_clean SDF*;"
    cells = out / "cells.v"
    run(["yosys", "-q", "-p", f"{reads} {trim} write_verilog -noattr {cells}"], out / "cells.log", 600)

    # Clock tree repair resizes the gates, so every size gets the harness model
    gates = []
    for lib in libs:
        with (gzip.open if lib.suffix == ".gz" else open)(lib, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match[1]) for match in re.finditer(r"\bcell \((\w+)\)", text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if "clock_gating_integrated_cell : latch_posedge_precontrol;" in text[start:end]:
                gates.append(name)
    if not gates:
        fail("the libraries hold no clock gate")
    wrappers = out / "clock_gates.v"
    wrappers.write_text("".join(
        f"module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
        f"  scan_shift_clock_gate gate (.CLK, .ENA, .SE, .GCLK);\nendmodule\n" for name in sorted(set(gates))))
    return [need(cells), wrappers]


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


# Flop names under each chain line of the report, in shift order
def chain_flops(report):
    flops = {}
    chain = None
    for line in need(report).read_text().splitlines():
        match = re.match(r"\d+\s+scan_in\[(\d+)\]", line)
        if match:
            chain = int(match[1])
            flops[chain] = []
        elif line.startswith("    ") and chain is not None:
            flops[chain].append(line.strip().replace("\\", ""))
    return flops


def scan_width(netlist):
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", netlist.read_text(), re.MULTILINE)
    if not match:
        fail(f"{netlist} has no scan_in bus")
    return int(match[1]) + 1


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def instance_span(text, name):
    escaped = f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(rf"^ \w+ {re.escape(escaped)}\s*\(", text, re.MULTILINE)
    if not match:
        fail(f"no instance {name} in the netlist")
    return match.start(), text.index(");", match.start()) + 2


def scan_pin(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    return (start + match.start(1), start + match.end(1)) if match else None


# cut_chain ties one flop's scan input low, skip_stage feeds a flop from the
# scan input of the one before it, so the chain is one stage short
def plant(netlist, flops, fault, planted):
    text = netlist.read_text()
    for middle in range(len(flops) // 2, len(flops) - 1):
        here = scan_pin(text, flops[middle])
        after = scan_pin(text, flops[middle + 1])
        if here and after:
            break
    else:
        fail("no two flops in a row with an SI pin from the middle of the chain on")
    if fault == "cut_chain":
        start, end = here
        text = text[:start] + "1'b0" + text[end:]
        victim = flops[middle]
    else:
        start, end = after
        text = text[:start] + text[here[0]:here[1]] + text[end:]
        victim = flops[middle + 1]
    planted.write_text(text)
    return planted, victim


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Verilator gives every instance its own scope and orders the logic of all
# of them at once, so the flat top took over 25 minutes to build. At the top
# the engine is verilated once as its own library, which the eight instances
# call.
ENGINE_BLOCK = '`verilator_config\nhier_block -module "cfr_engine"\n'


def build(level, sources, width, out, threads, deadline):
    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
                "--top-module", "scan_shift", f"-GCHAINS={width}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-PINMISSING", "--Mdir", str(obj), "-o", "scan_shift"]
    makefile = ["-f", "Vscan_shift.mk"]
    if level.removesuffix("_revb") == "cfr_top":
        block = out / "engine_block.vlt"
        block.write_text(ENGINE_BLOCK)
        # Verilator runs the block's make itself. Given -j, that make runs
        # the one rule for the block's wrapper and makefile twice at once in
        # the same folder, so the block is verilated serially.
        verilate += ["-DCFR_TOP", "--hierarchical", str(block)]
        makefile = ["-f", "Vscan_shift_hier.mk", "hier_build"]
    else:
        verilate += ["-j", str(threads)]
    run(verilate + [str(path) for path in sources], out / "verilate.log", deadline - time.time())
    verilated = time.time()

    # The shift runs for seconds, so the C++ is built without optimization,
    # which takes about half the time
    run(["make", "-C", str(obj), "-j", str(threads), *makefile, "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"],
        out / "compile.log", deadline - time.time())
    return need(obj / "scan_shift"), verilated


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a stitched netlist.")
    parser.add_argument("level", choices=["cfr_engine", "cfr_top", "cfr_engine_revb", "cfr_top_revb"])
    parser.add_argument("--database", help="the level's placed or routed database")
    parser.add_argument("--netlist", help="a netlist to simulate in place of the database's")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.rpt")
    parser.add_argument("--engine-database", help="cfr_top: the engine's database")
    parser.add_argument("--engine-netlist", help="cfr_top: an engine netlist in place of the database's")
    parser.add_argument("--engine-chains", help="cfr_top: the engine's scan_chains.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--plant", choices=PLANTS, help="a fault to plant in the level's own netlist, which must fail")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    if args.netlist:
        netlists = [need(args.netlist)]
    elif args.database:
        netlists = [write_netlist(args.database, out / f"{args.level.removesuffix('_revb')}.v", args.threads)]
    else:
        fail("give --database or --netlist")
    lengths = chain_lengths(args.chains)
    if args.level.removesuffix("_revb") == "cfr_top":
        if not (args.engine_database or args.engine_netlist) or not args.engine_chains:
            fail("cfr_top needs --engine-database or --engine-netlist, and --engine-chains")
        if args.engine_netlist:
            netlists.append(need(args.engine_netlist))
        else:
            netlists.append(write_netlist(args.engine_database, out / "cfr_engine.v", args.threads))
        engine = chain_lengths(args.engine_chains)
        if sorted(engine) != list(range(ENGINE_CHAINS)):
            fail(f"{args.engine_chains} lists chains {sorted(engine)}")
        for index in range(ENGINES * ENGINE_CHAINS):
            lengths[index] = engine[index % ENGINE_CHAINS]
    width = scan_width(netlists[0])
    if sorted(lengths) != list(range(width)):
        fail(f"{width} scan ports, but lengths for chains {sorted(lengths)}")

    # Planted fault
    if args.plant:
        flops = chain_flops(args.chains)
        own = [chain for chain, names in flops.items() if len(names) > 2]
        if not own:
            fail(f"{args.chains} lists no flops to plant a fault in")
        chain = own[0]
        planted = out / f"{netlists[0].stem}_{args.plant}.v"
        netlists[0], victim = plant(netlists[0], flops[chain], args.plant, planted)
        print(f"scan_shift: planted {args.plant} at {victim} in chain {chain}")

    # Build
    cells = write_cells(out)
    written = time.time()
    binary, verilated = build(args.level, [HARNESS, *cells, *netlists, *MODELS], width, out, args.threads,
                              start + BUILD_SECONDS)
    built = time.time()

    # Shift
    (out / "lengths").write_text("".join(f"{length}\n" for _, length in sorted(lengths.items())))
    run([str(binary), f"+lengths={out / 'lengths'}"], out / "shift.log", 600)
    verdicts = {}
    for line in (out / "shift.log").read_text().splitlines():
        match = re.match(r"scan_shift: chain (\d+) length \d+ (PASS|FAIL)", line)
        if match:
            print(line)
            verdicts[int(match[1])] = match[2]
    missing = [index for index in range(width) if index not in verdicts]
    failed = [index for index, verdict in verdicts.items() if verdict != "PASS"]
    print(f"scan_shift: {args.level} netlists and models {written - start:.0f} s, verilate {verilated - written:.0f} s, "
          f"compile {built - verilated:.0f} s, shift {time.time() - built:.0f} s")
    if missing:
        fail(f"no verdict for chains {missing}, see {out / 'shift.log'}")

    # A planted fault must fail its own chain and no other
    if args.plant:
        if failed != [chain]:
            fail(f"planted {args.plant} in chain {chain}, but chains {failed} differ")
        print(f"scan_shift: planted {args.plant} caught, only chain {chain} differs")
        return
    if failed:
        fail(f"{len(failed)} of {width} chains differ: {failed}")
    print(f"scan_shift: PASS {args.level}, {width} chains, {sum(lengths.values())} flops")


main()
