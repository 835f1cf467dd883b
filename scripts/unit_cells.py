#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : cells and flops of a netlist by unit
# =============================================================================
# python3 scripts/unit_cells.py NETLIST... [--rtl NETLIST=FOLDER] [--label NETLIST=TEXT] [--record FILE]
# python3 scripts/unit_cells.py --test

import argparse
import hashlib
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from units import KIT_CELL, PHYSICAL, ROOT, Rtl, UnitError, attribute, unit_label  # noqa: E402

SLICE_GROUPS = [
    ("loop block and dispatcher", ["address generator", "bank arbiter", "loop block", "dispatcher"]),
    ("sample writer and front end", ["input registers", "NCO mixer", "half-band", "sample writer"]),
    ("read path", ["bank read register", "return path"]),
    ("normalizer", []),
    ("peak tracker and output queue", ["peak tracker", "peak output"]),
]
SLICE_NAMES = {
    "address generator": "address generators", "bank arbiter": "bank arbiters",
    "loop block": "write data and count registers", "bank read register": "bank read registers",
    "half-band": "half-band decimator", "peak output": "peak output queue",
}
TOP_ROWS = [
    ("scheduler", ["scheduler"]),
    ("combiner", ["combiner"]),
    ("sort", ["sort"]),
    ("candidate queue", ["candidate queue"]),
    ("APB and configuration", ["APB", "configuration"]),
    ("time base and sample distribution", ["time base", "sample input", "sample distribution"]),
    ("reset and synchronizers", ["reset synchronizer", "synchronizer"]),
]


def row_of(rtl, top, leaf):
    view = leaf["view"]
    if view is not None and view["gate"]:
        return "clock gating"
    label = unit_label(rtl, top, leaf["owner"])
    return "other" if label.endswith("own logic") or label == "unattributed" else label


def top_of(netlist):
    text = Path(netlist).read_text()
    defined = [name.lstrip("\\") for name in re.findall(r"^module\s+(\\\S+|\w+)", text, re.M)]
    used = {name.lstrip("\\") for name in re.findall(r"^\s+(\\\S+|\w+)\s+\\?\S+\s*\(", text, re.M)}
    roots = [name for name in defined if name not in used]
    if len(roots) != 1:
        raise UnitError(f"{netlist}: {len(roots)} top modules")
    return roots[0]


def tally(netlist, rtl_folder):
    top = top_of(netlist)
    rtl = Rtl(rtl_folder)
    leaves = attribute(netlist, rtl, top)
    standard = [leaf for leaf in leaves if KIT_CELL.search(leaf["master"]) and not PHYSICAL.match(leaf["master"])]
    blocks = [leaf for leaf in leaves if not KIT_CELL.search(leaf["master"])]
    cells, flops, methods = Counter(), Counter(), Counter()
    for leaf in standard:
        row = row_of(rtl, top, leaf)
        cells[row] += 1
        flops[row] += leaf["view"]["flop"]
        if "/" not in leaf["name"]:
            methods[leaf["method"]] += 1
    return top, standard, blocks, cells, flops, methods


def check_cells_count(netlist):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_cells.py"), str(netlist)],
                            capture_output=True, text=True)
    match = re.search(r":\s+(PASS|FAIL)\s+\w+\s+(\d+) cells", result.stdout)
    if not match:
        raise UnitError(f"check_cells.py gave no count for {netlist}: {result.stdout.strip()[-200:]}")
    return int(match.group(2))


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def table(top, standard, blocks, cells, flops):
    rows = []
    if top == "sse_slice":
        engines = sorted((row for row in cells if row.startswith("engine ")), key=lambda row: int(row.split()[1]))
        rows += [(f"{row} (g_engine[{row.split()[1]}])", [row]) for row in engines]
        for group, keys in SLICE_GROUPS:
            rows.append((group, keys or [group]))
            rows += [(f"  {SLICE_NAMES.get(key, key)}", [key]) for key in keys]
    else:
        rows += TOP_ROWS
    rows += [("scan and clock gating", ["clock gating"]), ("other", ["other"])]

    listed = {key for _, keys in rows for key in keys}
    unlisted = set(cells) - listed
    if unlisted:
        raise UnitError(f"units with no row in the table: {sorted(unlisted)}")
    total = len(standard)
    width = max(len(label) for label, _ in rows) + 2
    lines = [f"{'Unit':<{width}}{'Cells':>8}{'Flops':>8}{'Share':>8}"]
    for label, keys in rows:
        count = sum(cells[key] for key in keys)
        registers = sum(flops[key] for key in keys)
        lines.append(f"{label:<{width}}{count:>8,}{registers:>8,}{100.0 * count / total:>7.1f}%")
    lines.append(f"{'total':<{width}}{total:>8,}{sum(flops.values()):>8,}{100.0:>7.1f}%")
    kind = Counter(leaf["master"] for leaf in blocks)
    macros = ", ".join(f"{count} {master}" for master, count in sorted(kind.items()))
    return lines, macros


def report(netlist, rtl_folder):
    top, standard, blocks, cells, flops, methods = tally(netlist, rtl_folder)
    counted = check_cells_count(netlist)
    if counted != len(standard):
        raise UnitError(f"{netlist}: {len(standard)} cells by unit, check_cells.py counts {counted}")
    lines, macros = table(top, standard, blocks, cells, flops)
    return {"netlist": netlist, "rtl": rtl_folder, "top": top, "lines": lines, "macros": macros,
            "methods": methods, "counted": counted, "sha": hashlib.sha256(Path(netlist).read_bytes()).hexdigest()}


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
TITLES = {"sse_slice": "Slice", "sse_top": "Top"}


def shown_path(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT.resolve()))
    except ValueError:
        return f"build/{path.parent.name}/{path.name}"


def record(results, command):
    text = ["=======================", "Cells and flops by unit", "=======================", "",
            ".. Generated file: written by scripts/unit_cells.py, do not edit by hand.", "",
            "This file is generated by ``scripts/unit_cells.py`` from the synthesized netlists named",
            "below, with::", "", f"    {command}", "",
            "Every leaf cell of the netlist is given the RTL instance that holds its logic. The",
            "engines, the loop block and the reset synchronizers are kept as modules by synthesis,",
            "so their cells are known from the module. Everything else is flattened into the top",
            "module. There, registers keep their RTL names and some nets keep theirs, but most",
            "combinational cells are anonymous. An anonymous cell is given the unit of the nearest",
            "named logic that it feeds, and failing that, of the nearest named logic that feeds it.",
            "A name taken from a unit's input port is followed to the unit that drives it. The",
            "counts are therefore exact for the kept modules and an attribution by connectivity for",
            "the rest. Clock gates (ICG cells) are counted apart from their units. The netlists",
            "are taken before scan insertion, so they hold no scan flops or scan multiplexers.",
            "The total of each table is checked against the count of ``scripts/check_cells.py``",
            "for the same netlist, and the script fails where they differ.", ""]
    for number, result in enumerate(results, 1):
        title = f"{number}. {TITLES[result['top']]}, {result['label']}"
        text += [title, "=" * len(title), ""]
        text += [f"Netlist ``{shown_path(result['netlist'])}`` (SHA-256 {result['sha'][:16]}) of the RTL in",
                 f"``{shown_path(result['rtl'])}``. Blocks, which are not counted: {result['macros']}.",
                 f"``check_cells.py`` counts {result['counted']:,} cells, equal to the total below.", ""]
        text += ["The table gives the standard cells and flops of each unit.", ""]
        text += ["::", ""] + [f"    {line}" for line in result["lines"]] + [""]
        flat = sum(result["methods"].values())
        methods = result["methods"]
        text += [f"Of the {flat:,} cells outside the kept modules, {methods.get('name', 0):,} were placed by their own",
                 f"name, {methods.get('net', 0):,} by the name of their output net, {methods.get('load', 0):,} by the "
                 f"named logic they feed,",
                 f"{methods.get('data input', 0):,} by the logic at a register's data input, "
                 f"{methods.get('driver', 0):,} by the logic that feeds them, and",
                 f"{methods.get('none', 0):,} not at all.", ""]
    return "\n".join(text)


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# A small RTL and netlist pair with each way of attribution, then inputs that
# must fail: a cell without a Liberty view, an absent netlist, and a netlist
# whose count check_cells.py does not confirm.
SMALL_RTL = """
module small_top (input logic clk, input logic a, output logic y);
  logic q;
  small_unit u_unit (.clk (clk), .d (a), .q (q));
  small_sink u_sink (.clk (clk), .d (q), .q (y));
endmodule

module small_unit (input logic clk, input logic d, output logic q);
  always_ff @(posedge clk) q <= ~d;
endmodule

module small_sink (input logic clk, input logic d, output logic q);
  logic held;
  always_ff @(posedge clk) begin
    held <= d;
    q    <= held & d;
  end
endmodule
"""

SMALL = """
module small_top(clk, a, y);
  input clk;
  wire clk;
  input a;
  wire a;
  output y;
  wire y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire \\u_sink.held ;
  INVx1_ASAP7_75t_R _10_ (
    .A(a),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \\u_sink.d$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  DFFHQNx1_ASAP7_75t_R _11_ (
    .CLK(clk),
    .D(_2_),
    .QN(\\u_sink.held )
  );
  NAND2x1_ASAP7_75t_R _12_ (
    .A(\\u_sink.held ),
    .B(_2_),
    .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_R \\y$_DFF_P_  (
    .CLK(clk),
    .D(_3_),
    .QN(y)
  );
endmodule
"""

SMALL_EXPECTED = {"_10_": (("u_unit",), "load"), "u_sink.d$_DFF_P_": (("u_unit",), "name"),
                  "_11_": (("u_sink",), "net"), "_12_": (("u_sink",), "load"), "y$_DFF_P_": (("u_sink",), "name")}


def run_tests():
    work = ROOT / "build" / "checks" / "unit_cells_test"
    (work / "rtl").mkdir(parents=True, exist_ok=True)
    (work / "rtl" / "small.sv").write_text(SMALL_RTL)
    (work / "small.v").write_text(SMALL)
    (work / "no_view.v").write_text(SMALL.replace("NAND2x1_ASAP7_75t_R", "NAND9x1_ASAP7_75t_R"))
    failures = 0

    try:
        leaves = attribute(work / "small.v", Rtl(work / "rtl"), "small_top")
        found = {leaf["name"]: (leaf["owner"], leaf["method"]) for leaf in leaves}
    except UnitError as error:
        found = {"error": str(error)}
    shown = found == SMALL_EXPECTED
    failures += not shown
    print(f"  attribution     {'ok' if shown else 'NOT SHOWN: ' + str(found)}")

    for case, netlist in (("no view", work / "no_view.v"), ("absent", work / "absent.v"), ("uncounted", work / "small.v")):
        try:
            report(netlist, work / "rtl")
            shown = False
        except (UnitError, OSError):
            shown = True
        failures += not shown
        print(f"  {case:<15} {'fails, ok' if shown else 'NOT SHOWN'}")
    print(f"unit_cells test: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="unit_cells.py")
    parser.add_argument("netlists", nargs="*", type=Path)
    parser.add_argument("--rtl", action="append", default=[], help="NETLIST=FOLDER, for a netlist of other RTL")
    parser.add_argument("--label", action="append", default=[], help="NETLIST=TEXT, the section's name")
    parser.add_argument("--record", type=Path)
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()
    if args.test:
        return run_tests()
    if not args.netlists:
        parser.error("no netlist")
    folders = dict(pair.split("=", 1) for pair in args.rtl)
    labels = dict(pair.split("=", 1) for pair in args.label)
    results = []
    try:
        for netlist in args.netlists:
            result = report(netlist, Path(folders.get(str(netlist), ROOT / "rtl")))
            result["label"] = labels.get(str(netlist), "revision A")
            print(f"{netlist} ({result['top']}, RTL {result['rtl']})")
            print("\n".join(result["lines"]))
            print(f"blocks {result['macros']}, check_cells.py {result['counted']} cells, "
                  f"flattened cells by {dict(result['methods'])}\n")
            results.append(result)
    except (UnitError, OSError) as error:
        print(f"unit_cells: FAIL, {error}")
        return 1
    if args.record:
        command = "python3 scripts/unit_cells.py " + " ".join(
            [shown_path(path) for path in args.netlists]
            + [f"--rtl {shown_path(netlist)}={shown_path(folder)}" for netlist, folder in folders.items()]
            + [f"--label {shown_path(netlist)}='{text}'" for netlist, text in labels.items()]
            + [f"--record {args.record}"])
        args.record.write_text(record(results, command) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
