#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SUFFIXES = ["L", "SL", "R"]


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"missing chain list {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    chains = []
    for row in rows:
        try:
            chain = int(row["chain"])
            length = int(row["length"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line in {path}: {row}")
        if row["clock"] not in ("clk", "pclk") or row["polarity"] not in ("inverting", "non-inverting"):
            fail(f"unparsed line in {path}: {row}")
        chains.append((chain, row["clock"], length, row["polarity"]))
    if sorted(chain for chain, *_ in chains) != list(range(16)):
        fail(f"{path} does not list chains 0 to 15")
    return chains


# CELL MODELS
# The kit's models exist for RVT names only. Each Vt gets a renamed copy in the work folder.
def write_cell_models(model_dir, work):
    files = []
    for suffix in SUFFIXES:
        target = work / f"cells_{suffix}.v"
        with open(target, "w") as out:
            for group in CELL_MODELS:
                matches = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
                if len(matches) != 1:
                    fail(f"expected one {group} model in {model_dir}, found {len(matches)}")
                text = matches[0].read_text()
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="simulator command line, given a file list and plusargs")
    parser.add_argument("--models", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--macro-models", nargs="+", type=Path, metavar="FILE",
                        help="macro models for the netlist, in place of tests/scan/fakeram_256x128.sv")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"missing netlist {args.netlist}")
    chains = read_chains(args.chains)
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    chain_file = args.work / "chains.txt"
    with open(chain_file, "w") as out:
        for chain, clock, length, polarity in chains:
            out.write(f"{chain} {int(clock == 'pclk')} {length} {int(polarity == 'inverting')}\n")

    macro_models = [ROOT / "tests/scan/fakeram_256x128.sv"]
    if args.macro_models:
        for path in args.macro_models:
            if not path.is_file():
                fail(f"missing macro model {path}")
        macro_models = [path.resolve() for path in args.macro_models]

    sources = write_cell_models(args.models, args.work)
    sources += macro_models + [args.netlist.resolve(), ROOT / "tests/scan/scan_shift_tb.sv"]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # SIMULATION
    command = shlex.split(args.simulator) + ["-f", str(file_list), f"+chains={chain_file}"]
    log_path = args.work / "scan_shift.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT).returncode
    log = log_path.read_text()

    # RESULT
    results = {}
    for line in log.splitlines():
        found = re.match(r"CHAIN (\d+) (\w+) length (\d+) ([\w-]+) arrival (-?\d+) mismatches (\d+) (ok|FAIL)$", line.strip())
        if found:
            results[int(found.group(1))] = found
    for chain, clock, length, polarity in chains:
        found = results.get(chain)
        if found is None:
            print(f"chain {chain:2d}: no result in {log_path}")
            continue
        print(f"chain {chain:2d} {clock:4s} length {length:5d} {polarity:13s} "
              f"marker after {found.group(5):>5s} cycles, {found.group(6)} mismatches: {found.group(7)}")

    passed = (status == 0 and "SCAN SHIFT PASS" in log and len(results) == len(chains)
              and all(found.group(7) == "ok" for found in results.values()))
    if not passed:
        fail(f"simulator exit {status}, {sum(found.group(7) == 'ok' for found in results.values())} of "
             f"{len(chains)} chains ok, see {log_path}")
    print(f"scan shift: PASS, {len(chains)} chains on {args.netlist}")


if __name__ == "__main__":
    main()
