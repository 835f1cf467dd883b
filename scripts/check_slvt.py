#!/usr/bin/env python3
# =============================================================================
# check_slvt.py : SLVT share of the standard cells
# =============================================================================
# python3 scripts/check_slvt.py NETLIST_OR_DATABASE [--top MODULE] [--test]

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist_cells import ROOT, leaf_cells, netlist_of, split_cells  # noqa: E402

LIMIT_PCT = 28.0


def measure(path, top):
    _, leaves = leaf_cells(path, top)
    standard, macros = split_cells(leaves)
    unmapped = [master for _, master in macros if master.startswith("$")]
    if unmapped:
        raise ValueError(f"{len(unmapped)} unmapped cells, first {unmapped[0]}")
    if not standard:
        raise ValueError("no standard cells")
    flavours = Counter(re.search(r"_ASAP7_75t_(\w+)$", master).group(1) for _, master in standard)
    share = 100.0 * flavours["SL"] / len(standard)
    return share, len(standard), flavours


def check(path, top):
    try:
        share, total, flavours = measure(path, top)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_slvt {path}: FAIL, not measured: {error}")
        return 1
    mix = "  ".join(f"{name}VT {flavours[name]}" for name in ("L", "R", "SL"))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"check_slvt {path}: {verdict}  SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)  {mix}")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# A copy with every third standard cell turned SLVT must fail, as must a
# missing file and a netlist with no mapped cell.
def run_tests(path, top):
    work = ROOT / "build" / "checks" / "slvt_test"
    work.mkdir(parents=True, exist_ok=True)
    text = Path(netlist_of(path)).read_text()

    counter = iter(range(10**9))
    heavy = re.sub(r"(?m)^(\s*\\?[A-Za-z]\w*_ASAP7_75t_)(L|R)(\s)",
                   lambda match: match.group(1) + ("SL" if next(counter) % 3 == 0 else match.group(2)) + match.group(3),
                   text)
    (work / "slvt_heavy.v").write_text(heavy)
    (work / "unmapped.v").write_text("module empty_top (a, y);\n  input a;\n  output y;\n"
                                     "  \\$_NOT_  g0 (.A(a), .Y(y));\nendmodule\n")
    cases = [("clean", path, 0), ("slvt_heavy", work / "slvt_heavy.v", 1),
             ("absent", work / "absent.v", 1), ("unmapped", work / "unmapped.v", 1)]
    failures = 0
    clean = None
    for case, case_path, expected in cases:
        code = check(case_path, top if case in ("clean", "slvt_heavy") else None)
        clean = code if clean is None else clean
        shown = code == expected and (case != "slvt_heavy" or clean == 0)
        failures += not shown
        print(f"  {case:<12} exit {code}, expected {expected}: {'ok' if shown else 'NOT SHOWN'}")
    print(f"check_slvt test: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="check_slvt.py")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()
    if args.test:
        return run_tests(args.netlist, args.top)
    return check(args.netlist, args.top)


sys.exit(main())
