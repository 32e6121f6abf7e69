# ----------------------------------------------------------------------------
# xcheck.py : four-state reset check of cfr_top in Icarus
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "xcheck_tb.sv"
MODELS = [ROOT / "tb" / "models" / "fakeram_256x64.sv", ROOT / "tb" / "models" / "fakeram7_64x28.sv"]
CONTROL_PORTS = ["m_axis_tvalid", "m_axis_tlast", "peak_valid", "ahb_hreadyout", "ahb_hresp"]


class CheckError(Exception):
    pass


def need_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so
# every flop of a cell model stays unknown and the check would fail for the
# simulator's sake. Version 13 ties them to their reference signals.
def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"missing tool {name}")
    result = subprocess.run([path, "-V"], capture_output=True, text=True)
    match = re.search(r"Icarus Verilog (?:runtime )?version (\d+)\.", result.stdout + result.stderr)
    if match is None:
        raise CheckError(f"unparsed version of {path}")
    if int(match.group(1)) < 13:
        raise CheckError(f"{path} is Icarus {match.group(1)}, and the cell models need version 13 or later")
    return path


# ============================================================================
# Cell models
# ============================================================================

# The kit ships behavioural models for the RVT cells only. The netlist uses
# LVT cells, whose function is the same, so each one gets a wrapper around its
# RVT model rather than a renamed copy of the kit.
def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    stdcell = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CheckError(f"no ASAP7 cell models in {stdcell}")

    ports = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, order, body = match.group(1), match.group(2), match.group(3)
            directions = {}
            for line in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in line.group(2).split(","):
                    directions[port.strip()] = line.group(1)
            order = [port.strip() for port in order.split(",") if port.strip()]
            if any(port not in directions for port in order):
                raise CheckError(f"unparsed port list of {name} in {path}")
            ports[name] = [(port, directions[port]) for port in order]
    return files, ports


def netlist_cells(netlists):
    cells = set()
    for path in netlists:
        for match in re.finditer(r"^\s+(\w+_ASAP7_75t_[A-Z]+)\s", path.read_text(), re.M):
            cells.add(match.group(1))
    return cells


# Taps and fillers of a routed netlist have no pins and no function
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[A-Z]+$")


def write_wrappers(cells, ports, path):
    lines = ["`timescale 1ns/10ps"]
    for cell in sorted(cells):
        if PHYSICAL_CELLS.match(cell):
            lines.append(f"module {cell} ();")
            lines.append("endmodule")
            continue
        model = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        if model not in ports:
            raise CheckError(f"no kit model for cell {cell}")
        if model == cell:
            continue
        names = [port for port, _ in ports[model]]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, direction in ports[model]:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {model} u_model ({', '.join(names)});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Tool runs
# ============================================================================

def run(command, log, limit):
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(str(part) for part in command) + "\n")
        output.flush()
        process = subprocess.Popen([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                   cwd=ROOT, start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} did not finish within {limit} s (log {log})")
    seconds = time.monotonic() - start
    if code != 0:
        raise CheckError(f"{Path(command[0]).name} failed with exit code {code} (log {log})")
    return seconds


def sources(args, out):
    netlists = [need_file(args.netlist), need_file(args.engine_netlist)]
    files, ports = kit_models()
    cells = netlist_cells(netlists)
    if not cells:
        raise CheckError("no ASAP7 cells found in the netlists")
    wrappers = out / "cells_lvt.v"
    write_wrappers(cells, ports, wrappers)
    return [wrappers] + files + MODELS + netlists


# ============================================================================
# Logs and verdict
# ============================================================================

# Icarus cannot model one conditional path delay of the kit's flop with
# asynchronous set and reset. Timing is not simulated here, so that line is
# expected, and every other line of the compile log fails the check.
COMPILE_EXPECTED = [r".*/asap7sc7p5t_SEQ_RVT_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\."]

RESULT_ROW = r"\S+\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+(-|[\d.]+)\s+[01xz]"
SIMULATE_EXPECTED = [r"power-up (known|unknown): .*", r"resets released at .*", r"port\s+reset_samples\s.*", RESULT_ROW,
                     r"data \w+: .*", r"scan scan_out: .*", r"XCHECK (PASS|FAIL: .*)", r".*: \$finish called at \d+ .*"]


def unexpected_lines(log, expected):
    lines = Path(log).read_text().splitlines()[1:]
    return [line for line in lines if line and not any(re.fullmatch(pattern, line) for pattern in expected)]


def verdict(log):
    strange = unexpected_lines(log, SIMULATE_EXPECTED)
    if strange:
        raise CheckError(f"unexpected line in {log}: {strange[0]}")
    text = Path(log).read_text()
    for port in CONTROL_PORTS:
        if re.search(rf"^{port}\s", text, re.M) is None:
            raise CheckError(f"no result line for {port} in {log}")
    passed = re.findall(r"^XCHECK PASS$", text, re.M)
    failed = re.findall(r"^XCHECK FAIL.*$", text, re.M)
    return len(passed) == 1 and not failed, text


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of cfr_top")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "cfr_top" / "synth.v")
    parser.add_argument("--engine-netlist", type=Path, default=ROOT / "build" / "flow" / "cfr_engine" / "synth.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    args.netlist = args.netlist.resolve()
    args.engine_netlist = args.engine_netlist.resolve()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "xcheck.rpt"
    report.unlink(missing_ok=True)

    try:
        iverilog = need_tool("iverilog")
        vvp = need_tool("vvp")
        need_file(BENCH)
        for model in MODELS:
            need_file(model)
        files = sources(args, out)

        image = out / "xcheck.vvp"
        image.unlink(missing_ok=True)
        compile_seconds = run([iverilog, "-g2012", "-s", "cfr_xcheck_tb", "-o", image, BENCH, *files],
                              out / "compile.log", args.timeout)
        strange = unexpected_lines(out / "compile.log", COMPILE_EXPECTED)
        if strange:
            raise CheckError(f"unexpected line in {out / 'compile.log'}: {strange[0]}")

        simulate_seconds = run([vvp, "-n", image], out / "simulate.log", args.timeout)
        passed, text = verdict(out / "simulate.log")
    except CheckError as error:
        print(f"xcheck: FAIL: {error}")
        return 1

    summary = [f"netlist     {args.netlist}",
               f"engine      {args.engine_netlist}",
               f"compile     {compile_seconds:.0f} s",
               f"simulate    {simulate_seconds:.0f} s"]
    summary += [line for line in text.splitlines()
                if re.match(r"^(power-up|port|data|scan|resets|XCHECK)|^(" + "|".join(CONTROL_PORTS) + r")\s", line)]
    report.write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"xcheck: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
