#!/usr/bin/env python3
# =============================================================================
# run_loop_tb.py : loop block unit bench on the model's traces
# =============================================================================
"""Build tb/sse_loop_tb.sv with Verilator and run it on tests/cases/loop/.

With --corrupt, one read is deleted from the first case's trace, and the run
must fail.
"""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import loop  # noqa: E402

CASES = ROOT / "tests" / "cases" / "loop"
RTL = ROOT / "rtl"
WORK = ROOT / "build" / "loop_bench"
KIND = {"--": 0, "WR": 1}


def engines_of_package(rtl):
    text = (rtl / "sse_pkg.sv").read_text()
    return int(re.search(r"ENGINES\s*=\s*(\d+)", text).group(1))


def rtl_files(rtl):
    design = ROOT / "designs" / "sse_slice.json"
    if design.exists():
        files = [ROOT / name for name in json.loads(design.read_text())["files"]]
        files = [rtl / path.name if path.parent == RTL else path for path in files]
        return [path for path in files if path.exists()]
    return sorted(path for path in rtl.glob("sse_*.sv") if not path.name.startswith("sse_top"))


def bank_field(text):
    if text in KIND:
        return KIND[text] << 14
    found = re.fullmatch(r"E(\d+)\.(\d+)", text)
    if not found:
        raise ValueError("bad trace field %r" % text)
    return (2 << 14) | (int(found.group(1)) << 10) | int(found.group(2))


def write_case(name, engines, revision, corrupt=False):
    stimulus = loop.data_lines(CASES / f"{name}_stim.txt")
    suffix = "" if revision == "A" else "_revb"
    trace = loop.data_lines(CASES / f"{name}_trace{suffix}.txt")
    if len(stimulus) != len(trace):
        raise SystemExit(f"{name}: {len(stimulus)} stimulus lines, {len(trace)} trace lines")

    if corrupt:
        for n, text in enumerate(trace):
            fields = text.split()
            reads = [b for b, field in enumerate(fields) if field.startswith("E")]
            if n > 100 and reads:
                fields[reads[0]] = "--"
                trace[n] = " ".join(fields)
                print(f"{name}: trace line {n} corrupted to '{trace[n]}'")
                break

    # Requests, grants and aborts per cycle come from the model itself
    block = loop.LoopBlock(engines, revision)
    prefix = WORK / name
    with open(f"{prefix}.stim.hex", "w") as stim, open(f"{prefix}.banks.hex", "w") as banks, \
            open(f"{prefix}.engines.hex", "w") as signals:
        stim.write("%012x\n" % len(stimulus))
        for line, text in zip(stimulus, trace):
            dispatch, write = loop.parse_stimulus_line(line)
            value = 0
            if dispatch is not None:
                value |= (1 << 46) | (dispatch[0] << 42) | ((dispatch[1] & loop.COUNT_MASK) << 22) | (dispatch[2] << 21)
            if write is not None:
                value |= (1 << 20) | (write & loop.COUNT_MASK)
            stim.write("%012x\n" % value)

            fields = text.split()
            word = 0
            for b, field in enumerate(fields):
                word |= bank_field(field) << (16 * b)
            banks.write("%032x\n" % word)

            result = block.step(dispatch, write)
            requests = sum(1 << e for e in range(engines) if result["requests"][e])
            grants = sum(1 << e for e in range(engines) if result["grants"][e])
            aborts = sum(1 << e for e in set(result["aborts"]))
            signals.write("%012x\n" % ((aborts << 32) | (grants << 16) | requests))
    return prefix


def build(rtl):
    # Another RTL copy builds in a folder of its own, so the two never share objects
    objects = WORK / ("obj" if rtl == RTL else "obj-" + rtl.parent.name)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--top-module", "sse_loop_tb", "--Mdir", str(objects), "-o", "sse_loop_tb"]
    command += [str(path) for path in rtl_files(rtl)] + [str(ROOT / "tb" / "sse_loop_tb.sv")]
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return objects / "sse_loop_tb"


def run(binary, prefix):
    start = time.time()
    result = subprocess.run([str(binary), f"+case={prefix}"], cwd=ROOT, capture_output=True, text=True)
    # Verilator's own closing lines start with "- "
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    return passed, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    parser.add_argument("--corrupt", action="store_true", help="corrupt one trace line; the run must fail")
    parser.add_argument("--revision", choices=("A", "B"), default="A", help="arbiter revision of the traces")
    parser.add_argument("--rtl", type=Path, default=RTL, help="RTL folder to build on (default: rtl/)")
    args = parser.parse_args()

    rtl = args.rtl.resolve()
    if not (rtl / "sse_loop_block.sv").is_file():
        raise SystemExit(f"{args.rtl}: no sse_loop_block.sv")
    engines = engines_of_package(rtl)
    names = args.cases or sorted(path.name[:-len("_stim.txt")] for path in CASES.glob("*_stim.txt"))
    if args.corrupt:
        names = names[:1]
    WORK.mkdir(parents=True, exist_ok=True)
    binary = build(rtl)

    failures = 0
    for name in names:
        prefix = write_case(name, engines, args.revision, args.corrupt)
        passed, lines, seconds = run(binary, prefix)
        if args.corrupt:
            print("\n".join(lines[-4:]))
            print(f"{name}: corrupted trace {'detected' if not passed else 'NOT detected'}")
            failures += passed
            continue
        print(f"{name:10s} {'pass' if passed else 'FAIL'}  {seconds:.2f} s")
        if not passed:
            print("\n".join(lines[-12:]))
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
