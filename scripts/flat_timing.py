# ----------------------------------------------------------------------------
# flat_timing.py : flat timing of a level in every mode
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")
MODES = ["func", "shift"]
PLANTS = ["drop_spef", "fast_clock"]


def fail(text):
    print(f"FLAT_TIMING FAIL {text}")
    sys.exit(1)


# The final netlist is the routed one with fill, from the post-route ECO
# where that stage ran, so its parasitics are the later of the two
# extractions. A level's SPEF serves both corners, because the kit has one
# set of extraction rules.
def level_spef(folder):
    found = [path for path in (folder / "eco.spef", folder / "route.spef") if path.is_file()]
    if not found:
        return folder / "route.spef"
    return max(found, key=lambda path: path.stat().st_mtime)


# The top reads the engine's hand-off netlist and SPEF, as integration does
def default_inputs(level, build):
    revision = "_revb" if level.endswith("_revb") else ""
    engine = build / "flow" / f"cfr_engine{revision}"
    top = build / "flow" / f"cfr_top{revision}"
    if level.removesuffix("_revb") == "cfr_engine":
        return {"netlists": [engine / "final.v"], "spef": level_spef(engine), "partition_spef": None,
                "reference": engine / "port_reference.tcl"}
    return {
        "netlists": [engine / "handoff" / "cfr_engine.v", top / "final.v"],
        "spef": level_spef(top),
        "partition_spef": engine / "handoff" / "cfr_engine_{corner}.spef",
        "reference": top / "port_reference.tcl",
    }


def run_mode(args, inputs, mode):
    design = args.level.removesuffix("_revb")
    log = args.out / f"{design}.{mode}.log"
    environment = {
        **os.environ,
        "LEVEL": design,
        "MODE": mode,
        "OUT_DIR": str(args.out),
        "NETLISTS": " ".join(str(path) for path in inputs["netlists"]),
        "SPEF": str(inputs["spef"]),
        "PARTITION_SPEF": str(inputs["partition_spef"] or ""),
        "SDC": f"constraints/{design}.{mode}.sdc",
        "PORT_REFERENCE": str(inputs["reference"]),
        "THREADS": str(args.threads),
        "PLANT": args.plant or "",
        "EXPECT_FAIL": args.expect_fail or "",
    }
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"{mode}: sta ran past {args.timeout} s, see {log}"
    elapsed = time.time() - started
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("FLAT_TIMING ")]
    caught = [line for line in lines if line.startswith("planted ")]
    for line in lines:
        if line.startswith(("PASS ", "FAIL ", "planted ")):
            print(f"{mode:6s}{line}")
    if len(verdicts) != 1:
        return None, f"{mode}: sta exited with {result.returncode} and no verdict, see {log}"
    print(f"{mode:6s}sta {elapsed:.0f} s, exit {result.returncode}, report {args.out}/{design}.{mode}.rpt")
    if args.expect_fail:
        return result.returncode == 0 and any("caught by" in line for line in caught), verdicts[0]
    return result.returncode == 0 and verdicts[0].startswith("FLAT_TIMING PASS"), verdicts[0]


def main():
    parser = argparse.ArgumentParser(description="Times a routed level flat, with its partitions, in OpenSTA.")
    parser.add_argument("level", choices=["cfr_engine", "cfr_top", "cfr_engine_revb", "cfr_top_revb"])
    parser.add_argument("--build", type=Path, default=Path("build"), help="build folder that holds flow/")
    parser.add_argument("--out", type=Path, required=True, help="folder for the reports")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--netlists", nargs="+", type=Path, help="netlists in place of the routed ones, partitions first")
    parser.add_argument("--spef", type=Path, help="the level's SPEF; {corner} stands for slow or fast")
    parser.add_argument("--partition-spef", type=Path, help="the engine's SPEF for every copy, as --spef")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one mode")
    parser.add_argument("--plant", choices=PLANTS, help="a fault to plant (drop_spef, fast_clock)")
    parser.add_argument("--expect-fail", help="with --plant: the item that must fail")
    args = parser.parse_args()

    if bool(args.plant) != bool(args.expect_fail):
        fail("--plant and --expect-fail go together")
    if shutil.which("sta") is None:
        fail("sta is not installed")
    inputs = default_inputs(args.level, args.build)
    if args.netlists:
        inputs["netlists"] = args.netlists
    if args.spef:
        inputs["spef"] = args.spef
    if args.partition_spef:
        inputs["partition_spef"] = args.partition_spef
    args.out.mkdir(parents=True, exist_ok=True)

    verdicts = []
    failed = []
    for mode in args.modes:
        passed, verdict = run_mode(args, inputs, mode)
        verdicts.append(verdict)
        if not passed:
            failed.append(mode)

    for verdict in verdicts:
        print(verdict)
    if args.expect_fail:
        caught = not failed
        print(f"planted {args.plant}: {'caught by' if caught else 'missed by'} {args.expect_fail} in {', '.join(args.modes)}")
        sys.exit(0 if caught else 1)
    if failed:
        fail(f"{args.level}: {', '.join(failed)} failed")
    print(f"FLAT_TIMING PASS {args.level}: {', '.join(args.modes)}")


if __name__ == "__main__":
    main()
