#!/usr/bin/env python3
# =============================================================================
# check_cells.py : cell count against the planned size
# =============================================================================
# python3 scripts/check_cells.py NETLIST_OR_DATABASE [--top MODULE] [--test]

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist_cells import ROOT, leaf_cells, netlist_of, split_cells  # noqa: E402

# Planned size corrected to the synthesis of the frozen RTL at E = 6; the
# first estimates were 27,000 and 17,000
PLAN = {"sse_slice": 60055, "sse_top": 26351}
ESTIMATE = {"sse_slice": 27000, "sse_top": 17000}
SLICES = 8
ENGINE_RANGE = (6, 10)


def package_engines():
    text = (ROOT / "rtl" / "sse_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError("rtl/sse_pkg.sv sets no ENGINES")
    return int(match.group(1))


def check(path, top):
    try:
        top, leaves = leaf_cells(path, top)
        if top not in PLAN:
            raise ValueError(f"top module {top} has no planned size")
        standard, macros = split_cells(leaves)
        unmapped = [master for _, master in macros if master.startswith("$")]
        if unmapped:
            raise ValueError(f"{len(unmapped)} unmapped cells, first {unmapped[0]}")
        if not standard:
            raise ValueError("no standard cells")
        engines = package_engines()
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_cells {path}: FAIL, not counted: {error}")
        return 1

    problems = []
    if not ENGINE_RANGE[0] <= engines <= ENGINE_RANGE[1]:
        problems.append(f"ENGINES {engines} outside {ENGINE_RANGE[0]}..{ENGINE_RANGE[1]}")
    if top == "sse_slice":
        built = {int(index) for name, _ in standard for index in re.findall(r"g_engine\[(\d+)\]", name)}
        seen = f"{len(built)} engines in the netlist"
        if len(built) != engines:
            problems.append(f"the netlist holds {len(built)} engines, the package sets {engines}")
    else:
        slices = [name for name, master in macros if master == "sse_slice"]
        seen = f"{len(slices)} slices as blocks"
        if len(slices) != SLICES:
            problems.append(f"{len(slices)} sse_slice instances, expected {SLICES}")

    plan = PLAN[top]
    count = len(standard)
    verdict = "FAIL" if problems else "PASS"
    print(f"check_cells {path}: {verdict}  {top} {count} cells, plan {plan} ({100.0 * (count - plan) / plan:+.1f}%, "
          f"first estimate {ESTIMATE[top]}), "
          f"ENGINES {engines}, {seen}")
    for line in problems:
        print(f"  {line}")
    return 1 if problems else 0


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# A slice netlist with one engine's cells removed must fail against the
# package's engine count, as must a missing file and an unmapped netlist.
def run_tests(path, top):
    work = ROOT / "build" / "checks" / "cells_test"
    work.mkdir(parents=True, exist_ok=True)
    top = top or leaf_cells(path)[0]
    lines = Path(netlist_of(path)).read_text().splitlines(keepends=True)
    kept = []
    skipping = False
    for line in lines:
        if re.match(r"\s*\\?\S+\s+\\?\S*g_engine\[0\]\S*\s*\(", line) and not line.lstrip().startswith("module"):
            skipping = True
        if not skipping:
            kept.append(line)
        if skipping and line.rstrip().endswith(");"):
            skipping = False
    (work / "engine_removed.v").write_text("".join(kept))
    (work / "unmapped.v").write_text("module sse_slice (a, y);\n  input a;\n  output y;\n"
                                     "  \\$_NOT_  g0 (.A(a), .Y(y));\nendmodule\n")
    cases = [("clean", path, 0), ("engine_removed", work / "engine_removed.v", 1),
             ("absent", work / "absent.v", 1), ("unmapped", work / "unmapped.v", 1)]
    failures = 0
    clean = None
    for case, case_path, expected in cases:
        code = check(case_path, top if case in ("clean", "engine_removed") else None)
        clean = code if clean is None else clean
        shown = code == expected and (case != "engine_removed" or clean == 0)
        failures += not shown
        print(f"  {case:<14} exit {code}, expected {expected}: {'ok' if shown else 'NOT SHOWN'}")
    print(f"check_cells test: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="check_cells.py")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()
    if args.test:
        return run_tests(args.netlist, args.top)
    return check(args.netlist, args.top)


sys.exit(main())
