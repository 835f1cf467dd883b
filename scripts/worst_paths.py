#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst sign-off paths by unit
# =============================================================================
# python3 scripts/worst_paths.py rerun RUN_FOLDER... [--map FOLDER=NEW]... [--cores LIST]
# python3 scripts/worst_paths.py tables RUN_FOLDER... [--record runs/worst_paths.rst]
# python3 scripts/worst_paths.py test

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from units import Rtl, UnitError, attribute, unit_label  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
WORK = ROOT / "build" / "worst_paths"
CHECKS = {"setup": ("SS", "max"), "hold": ("FF", "min")}
PATHS_PER_GROUP = 10
FORMAT = "-format full_clock_expanded -fields {fanout cap slew input_pins} -digits 4"
LOOP_REPORT = """set ::so::loop {{}}
foreach ::so::cell [all_registers -cells] {{
    if {{[string match u_loop_block/* [get_full_name $::so::cell]]}} {{ lappend ::so::loop $::so::cell }}
}}
if {{[llength $::so::loop]}} {{
    report_checks -path_delay max -from $::so::loop -to $::so::loop {format} > worst_loop.rpt
    report_checks -path_delay max -to $::so::loop {format} > worst_into_loop.rpt
}}"""
BEGIN = ".. worst_paths.py tables: begin"
END = ".. worst_paths.py tables: end"


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_name(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise Failure(f"no report.json in {folder}")
    return json.loads(report.read_text())


# A file that a run read and that has since gone is looked up again, where
# its path below the run's project root begins with a mapped folder.
def relocated(path, old_root, maps):
    if Path(path).exists() or not path.startswith(old_root + "/"):
        return Path(path)
    relative = path[len(old_root) + 1:]
    for old, new in maps:
        if relative == old or relative.startswith(old.rstrip("/") + "/"):
            return Path(new) / relative[len(old.rstrip("/")):].lstrip("/")
    return Path(path)


# -----------------------------------------------------------------------------
# Rerun of the sign-off's own STA script
# -----------------------------------------------------------------------------
# Only the output folder, the project root and files that have since moved
# are changed, and each moved file must hash as the sign-off run recorded it.
def prepare(folder, corner, maps):
    folder = Path(folder).resolve()
    report = run_name(folder)
    source = folder / "timing" / "func" / corner / "sta.tcl"
    if not source.is_file():
        raise Failure(f"no {source}")
    text = source.read_text()
    here = WORK / report["name"] / corner
    here.mkdir(parents=True, exist_ok=True)

    match = re.search(r'^set ::so::root "([^"]+)"$', text, re.M)
    if not match:
        raise Failure(f"{source}: no project root")
    old_root = match.group(1)

    def moved(quoted):
        original = quoted.group(1)
        path = str(relocated(original, old_root, maps))
        if original.startswith(old_root + "/"):
            relative = original[len(old_root) + 1:]
            recorded = report["inputs"].get(relative)
            if relative.startswith("constraints/"):
                path = str(ROOT / relative)
            if recorded and sha256(path) != recorded:
                raise Failure(f"{path} differs from the {relative} that {report['name']} read")
            if path != original and not recorded:
                raise Failure(f"{report['name']} recorded no hash of {relative}, so {path} cannot stand in")
        return f'"{path}"'

    lines = []
    for line in text.splitlines():
        if line.startswith("set ::so::here "):
            line = f'set ::so::here "{here}"'
        elif line.startswith("set ::so::facts "):
            line = f'set ::so::facts "{here / "sta.tsv"}"'
        elif line.startswith("set ::so::root "):
            line = f'set ::so::root "{ROOT}"'
        elif line.startswith(("set ::so::libs ", "set ::so::sdc ")):
            line = re.sub(r'"([^"]+)"', moved, line)
        elif line.startswith("::so::emit end"):
            for side, word in (("max", "setup"), ("min", "hold")):
                lines.append(f"report_checks -path_delay {side} -group_path_count {PATHS_PER_GROUP} "
                             f"{FORMAT} > worst_{word}.rpt")
            lines += LOOP_REPORT.format(format=FORMAT).splitlines()
        lines.append(line)
    for line in lines:
        if line.startswith(("set ::so::libs ", "set ::so::sdc ", "set ::so::odb ", "set ::so::spef ")):
            for path in re.findall(r'"([^"]+)"', line):
                if not Path(path).is_file():
                    raise Failure(f"{report['name']} {corner}: no file {path}")
    if not any(line.startswith("report_checks -path_delay max -group_path_count") for line in lines):
        raise Failure(f"{source}: no end line to add the reports before")
    (here / "sta.tcl").write_text("\n".join(lines) + "\n")
    return here


def rerun(folders, maps, cores):
    for folder in folders:
        for corner in ("SS", "FF"):
            here = prepare(folder, corner, maps)
            log = here / "sta.log"
            command = (["taskset", "-c", cores] if cores else []) + [
                "openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(here / "sta.tcl")]
            with open(log, "w") as handle:
                result = subprocess.run(command, cwd=here, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0 or "SCRIPT FINISHED" not in log.read_text():
                raise Failure(f"{here}: openroad exit {result.returncode}, see {log}")
            compare(folder, corner, here)
            print(f"worst_paths rerun {here}: done")


# The rerun must give every endpoint the slack that sign-off gave it.
def compare(folder, corner, here):
    def slacks(path):
        with open(path) as handle:
            return sorted(line for line in handle if line.startswith(("slack\t", "worst\t")))

    signed = slacks(Path(folder) / "timing" / "func" / corner / "sta.tsv")
    ours = slacks(here / "sta.tsv")
    if not signed:
        raise Failure(f"{folder} {corner}: no slack lines in the sign-off's sta.tsv")
    if signed != ours:
        differ = len(set(signed) ^ set(ours))
        raise Failure(f"{here}: {differ} of {len(signed)} slack lines differ from the sign-off's")


# -----------------------------------------------------------------------------
# Report reading
# -----------------------------------------------------------------------------
PIN = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]*)\)\s*$")
VALUE = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|"
                   r"clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time|max_delay|min_delay|"
                   r"data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
SKIPPED = re.compile(r"^\s*$|^-+$|^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|^\s+\(.*\)$|"
                     r"^Path Type: (max|min)$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(path):
    text = Path(path).read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = []
    for block in blocks[1:]:
        paths.append(read_path(block, path))
    if not paths:
        raise Failure(f"{path}: no path")
    return paths


def read_path(block, source):
    header = {}
    for key in ("Startpoint", "Endpoint", "Path Group"):
        match = re.search(rf"^{key}: (.+?)(?: \((.*)\))?$", block, re.M)
        if not match:
            raise Failure(f"{source}: a path without {key}")
        header[key] = match.group(1).strip()
    entries, section = [], "arrival"
    for line in block.splitlines()[1:]:
        if re.match(r"^(Endpoint|Path Group): ", line) or SKIPPED.match(line):
            continue
        pin = PIN.match(line)
        value = VALUE.match(line)
        if pin:
            delay, time, edge, name, kind = pin.groups()
            entries.append({"section": section, "pin": name, "kind": kind, "delay": float(delay), "time": float(time)})
        elif value:
            delay, time, label = value.groups()
            entries.append({"section": section, "label": label, "delay": float(delay or 0), "time": float(time)})
            if label == "data arrival time" and section == "arrival":
                section = "required"
            elif label == "data required time" and section == "required":
                section = "summary"
        else:
            raise Failure(f"{source}: unread line in the path to {header['Endpoint']}: {line.strip()}")
    return measure(header, entries, source)


# Launch point, data path, capture point and their clock latencies.
def measure(header, entries, source):
    arrival = [entry for entry in entries if entry["section"] == "arrival"]
    required = [entry for entry in entries if entry["section"] == "required"]
    slack = [entry for entry in entries if entry.get("label", "").startswith("slack")]
    if not arrival or not slack:
        raise Failure(f"{source}: path to {header['Endpoint']} has no arrival or slack")
    start = header["Startpoint"]
    group = header["Path Group"]

    edge = next((entry["time"] for entry in arrival if entry.get("label", "").startswith("clock ")), 0.0)
    external = [index for index, entry in enumerate(arrival) if entry.get("label") == "input external delay"]
    if external:
        launch_index = external[0]
        launch_latency = arrival[external[0] - 1]["time"] - edge
        data_start = external[0] + 1
        launch_time = arrival[external[0]]["time"]
    else:
        found = [index for index, entry in enumerate(arrival) if entry.get("pin") and instance(entry["pin"]) == start]
        if not found:
            raise Failure(f"{source}: no clock pin of {start} in its path")
        launch_index = found[0]
        launch_latency = arrival[launch_index]["time"] - edge
        launch_time = arrival[launch_index]["time"]
        data_start = launch_index + 1
    data = [entry for entry in arrival[data_start:] if "pin" in entry]
    end_entry = data[-1]

    wire = cell = 0.0
    levels = repeaters = 0
    previous = None if external else arrival[launch_index]
    for entry in data:
        if previous is not None and instance(entry["pin"]) != instance(previous["pin"]):
            wire += entry["delay"]
        else:
            cell += entry["delay"]
            if previous is not None and previous is not arrival[launch_index] and "pin" in previous:
                levels += 1
                repeaters += bool(re.match(r"(BUF|INV|HB)", entry["kind"]))
        previous = entry
    delay = end_entry["time"] - launch_time

    capture_edge = next((entry["time"] for entry in required if entry.get("label", "").startswith("clock ")), None)
    capture_pins = [entry for entry in required if "pin" in entry]
    external_out = [entry for entry in required if entry.get("label") == "output external delay"]
    if capture_edge is None:
        skew = None
    elif external_out:
        before = required[required.index(external_out[0]) - 1]
        skew = (before["time"] - capture_edge) - launch_latency
    elif capture_pins:
        skew = (capture_pins[-1]["time"] - capture_edge) - launch_latency
    else:
        raise Failure(f"{source}: no capture clock pin in the path to {header['Endpoint']}")
    crpr = next((entry["delay"] for entry in required if entry.get("label") == "clock reconvergence pessimism"), 0.0)
    return {"group": group, "start": start, "end": end_entry["pin"], "slack": slack[0]["time"], "delay": delay, "wire": wire, "cell": cell, "levels": levels,
            "repeaters": repeaters, "skew": skew, "crpr": crpr}


# -----------------------------------------------------------------------------
# Units and classes
# -----------------------------------------------------------------------------
# The layout netlist that the run timed, and the RTL it read, each file of
# which must hash as the run recorded it. Registers keep their RTL names in
# the layout, and the anonymous rest is placed as in unit_cells.py.
def design(folder, maps):
    folder = Path(folder).resolve()
    report = run_name(folder)
    text = (folder / "timing" / "func" / "SS" / "sta.tcl").read_text()
    old_root = re.search(r'^set ::so::root "([^"]+)"$', text, re.M).group(1)
    netlist = folder / "layout" / "final.v"
    if not netlist.is_file():
        raise Failure(f"no {netlist}")

    def local(relative):
        return relocated(f"{old_root}/{relative}", old_root, maps)

    inputs = report["inputs"]
    sources = [key for key in inputs if key.endswith(".sv") and key.split("/")[-2] == "rtl"]
    folders = {str(Path(key).parent) for key in sources}
    if len(folders) != 1:
        raise Failure(f"{report['name']}: RTL from {sorted(folders) or 'nowhere'}")
    relative = folders.pop()
    rtl = ROOT / "rtl" if relative == "rtl" else local(relative)
    for key in sources:
        if sha256(rtl / Path(key).name) != inputs[key]:
            raise Failure(f"{rtl / Path(key).name} differs from the {key} that {report['name']} read")
    return report, netlist, rtl


class Namer:
    def __init__(self, top, netlist, rtl_folder):
        self.top = top
        self.rtl = Rtl(rtl_folder)
        self.owners = {leaf["name"]: leaf["owner"] for leaf in attribute(netlist, self.rtl, top)}
        self.ports = set()
        text = Path(netlist).read_text()
        header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
        if not header:
            raise Failure(f"{netlist}: no module {top}")
        self.ports = {name.strip().lstrip("\\") for name in header.group(1).split(",")}

    def unit(self, name):
        if base(name) in self.ports or name in self.ports:
            return f"{'slice' if self.top == 'sse_slice' else 'top'} port {re.sub(r'_.*', '_*', base(name))}"
        owner = self.owners.get(name)
        if owner is None:
            raise Failure(f"{self.top}: no unit for {name}, which the layout netlist does not hold")
        return unit_label(self.rtl, self.top, owner, indexed=True)


def base(name):
    return re.sub(r"\[[^\]]*\]", "", name)


def short(name):
    parts = name.split("/")
    return "/".join(part.split("$", 1)[0] for part in parts)


def plain(unit):
    return re.sub(r" \d+$", "", unit)


def path_class(path, start_unit, end_unit):
    pin = path["end"].rsplit("/", 1)[-1]
    units = (plain(start_unit), plain(end_unit))
    if path["group"] == "path delay":
        return "crossing bound"
    if pin == "SI":
        return "scan link"
    if any(unit.startswith(("slice port", "top port")) for unit in units):
        return "port budget"
    if any(unit.startswith("slice ") for unit in units):
        return "slice boundary"
    if "SRAM bank" in units:
        return "SRAM pins"
    if units[0] == units[1]:
        return f"inside {units[0]}"
    return f"{units[0]} to {units[1]}"


def classify(folder, check, namer):
    corner, side = CHECKS[check]
    report = run_name(folder)
    here = WORK / report["name"] / corner
    paths = read_paths(here / f"worst_{check}.rpt")
    confirm(folder, corner, check, paths)
    rows = []
    for path in paths:
        start_instance = path["start"]
        end_instance = instance(path["end"]) if "/" in path["end"] else path["end"]
        start_unit = namer.unit(start_instance)
        end_unit = namer.unit(end_instance)
        rows.append(dict(path, start_unit=start_unit, end_unit=end_unit,
                         kind=path_class(path, start_unit, end_unit)))
    return rows


# The rerun's worst paths must begin with the paths of the sign-off's own report.
def confirm(folder, corner, check, paths):
    signed = read_paths(Path(folder) / "timing" / "func" / corner / f"{check}.rpt")
    groups = {}
    for path in paths:
        groups.setdefault(path["group"], []).append(path)
    for group, found in groups.items():
        if len(found) != PATHS_PER_GROUP:
            raise Failure(f"{folder} {corner} {check}: {len(found)} paths in group {group}")
    for path in signed:
        ours = groups.get(path["group"], [])
        if not any(other["start"] == path["start"] and other["end"].rsplit("/", 1)[0] == path["end"].rsplit("/", 1)[0]
                   and abs(other["slack"] - path["slack"]) < 5e-5 for other in ours):
            raise Failure(f"{folder} {corner} {check}: the sign-off's path {path['start']} to {path['end']} "
                          f"({path['slack']:.4f} ns) is not among the rerun's")


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
COLUMNS = ["#", "Group", "Slack", "Start", "Start unit", "End", "End unit", "Class", "Levels", "Data", "Wire",
           "Skew"]


def cells(index, row):
    skew = "n/a" if row["skew"] is None else f"{1000 * row['skew']:+.1f}"
    levels = f"{row['levels']} ({row['repeaters']})"
    return [str(index), row["group"], f"{1000 * row['slack']:.1f}", short(row["start"]), row["start_unit"],
            short(row["end"]), row["end_unit"], row["kind"], levels, f"{1000 * row['delay']:.0f}",
            f"{100 * row['wire'] / row['delay']:.0f}%" if row["delay"] > 0 else "n/a", skew]


def rst_table(rows):
    body = [cells(index, row) for index, row in enumerate(rows, 1)]
    widths = [max(len(column), *(len(line[number]) for line in body)) for number, column in enumerate(COLUMNS)]
    ruler = "  ".join("=" * width for width in widths)
    out = [ruler, "  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip(), ruler]
    out += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in body]
    return out + [ruler]


# Every endpoint's worst path from the rerun's own slack list, by class, so
# that classes outside the ten worst show how far they are.
def class_summary(report, namer):
    worst = {}
    for check in ("setup", "hold"):
        corner, side = CHECKS[check]
        facts = WORK / report["name"] / corner / "sta.tsv"
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] not in (check, f"output {check}"):
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            path = {"group": "", "end": end}
            try:
                start_unit = namer.unit(instance(start) if "/" in start else start)
                end_unit = namer.unit(end if fields[3] == "1" else instance(end))
                kind = coarse(path_class(path, start_unit, end_unit), plain(start_unit), plain(end_unit))
            except Failure:
                kind = "not in the layout netlist"
            entry = worst.setdefault(kind, {"setup": None, "hold": None, "count": Counter()})
            entry["count"][check] += 1
            if entry[check] is None or slack < entry[check][0]:
                entry[check] = (slack, start, end)
    return worst


LOOP = {"address generator", "bank arbiter", "loop block"}
READ = {"bank read register", "return path"}
CONFIGURATION = {"APB", "configuration", "synchronizer"}
COMBINING = {"combiner", "sort", "candidate queue"}


def coarse(kind, start, end):
    if kind in ("scan link", "port budget", "slice boundary", "SRAM pins"):
        return {"scan link": "scan links", "port budget": "ports", "slice boundary": "slice boundary",
                "SRAM pins": "SRAM pins"}[kind]
    if start.startswith("engine") and end.startswith("engine"):
        return "inside an engine"
    if start == end and start not in LOOP | READ:
        return f"inside the {start}"
    if start in LOOP and end in LOOP:
        return "request-grant loop"
    if end in LOOP:
        return "into the loop block"
    if start in LOOP:
        return "out of the loop block"
    if start in READ or end in READ:
        return "read path"
    if start == "reset synchronizer":
        return "reset fan-out"
    if start in CONFIGURATION or end in CONFIGURATION:
        return "configuration and crossings"
    if start in COMBINING and end in COMBINING:
        return "combiner, sort and queue"
    return "other, between units"


def summary_table(worst):
    header = ["Class", "Endpoints", "Setup at SS", "Hold at FF"]
    body = []
    for kind, entry in sorted(worst.items(), key=lambda item: (item[1]["setup"] or (9e9,))[0]):
        setup = f"{1000 * entry['setup'][0]:.1f}" if entry["setup"] else "none"
        hold = f"{1000 * entry['hold'][0]:.1f}" if entry["hold"] else "none"
        body.append([kind, str(max(entry["count"].values())), setup, hold])
    widths = [max(len(header[number]), *(len(line[number]) for line in body)) for number in range(len(header))]
    ruler = "  ".join("=" * width for width in widths)
    out = [ruler, "  ".join(column.ljust(width) for column, width in zip(header, widths)).rstrip(), ruler]
    out += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in body]
    return out + [ruler]


TITLES = {"sse_slice": "Slice, revision A", "sse_top": "Top, revision A", "sse_slice_revb": "Slice, revision B",
          "sse_top_revb": "Top, revision B"}


def tables(folders, maps):
    text = []
    for folder in folders:
        report, netlist, rtl = design(folder, maps)
        namer = Namer(report["top"], netlist, rtl)
        for check in ("setup", "hold"):
            corner, _ = CHECKS[check]
            rows = classify(folder, check, namer)
            title = f"{TITLES.get(report['name'], report['name'])}, {check} at {corner}"
            text += [title, "-" * len(title), ""]
            text += [f"From the rerun of ``{Path(folder).name}`` in mode func, ten paths per group.", ""]
            text += rst_table(rows) + [""]
        if report["top"] == "sse_slice":
            rows = []
            for name in ("worst_loop.rpt", "worst_into_loop.rpt"):
                for path in read_paths(WORK / report["name"] / "SS" / name):
                    start_unit, end_unit = namer.unit(path["start"]), namer.unit(instance(path["end"]))
                    rows.append(dict(path, start_unit=start_unit, end_unit=end_unit,
                                     kind=path_class(path, start_unit, end_unit)))
            title = f"{TITLES.get(report['name'], report['name'])}, loop block at SS"
            text += [title, "-" * len(title), ""]
            text += ["The worst setup path between two loop block registers, and the worst ending at one.", ""]
            text += rst_table(rows) + [""]
        title = f"{TITLES.get(report['name'], report['name'])}, every endpoint by class"
        text += [title, "-" * len(title), ""]
        text += ["Each endpoint is counted in the class of its own worst path (slack in ps).", ""]
        text += summary_table(class_summary(report, namer)) + [""]
    return text


def write_record(record, lines, folders):
    text = record.read_text()
    if BEGIN not in text or END not in text:
        raise Failure(f"{record} has no '{BEGIN}' and '{END}' lines")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    names = ", ".join(f"``{Path(folder).name}``" for folder in folders)
    body = [BEGIN, "", f".. Generated by scripts/worst_paths.py tables from the sign-off runs {names}.", ""] + lines
    record.write_text(head + "\n".join(body).rstrip("\n") + "\n\n" + END + tail)


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# A path with known wire, cell and clock figures, then inputs that must fail:
# an unread report line, a sign-off path the rerun lacks, and slack lines
# that differ from the sign-off's.
SMALL_PATH = """Startpoint: a$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: b$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     2   15.1749    0.1257    0.0600    0.0600 ^ clk (in)
                    0.0214    0.0100    0.0700 ^ a$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
     4    8.5821    0.0377    0.0500    0.1200 v a$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
                    0.0377    0.0200    0.1400 v u1/A (INVx1_ASAP7_75t_L)
     1    1.0000    0.0427    0.0300    0.1700 ^ u1/Y (INVx1_ASAP7_75t_L)
                    0.0427    0.0100    0.1800 ^ u2/A (NAND2x1_ASAP7_75t_L)
     1    1.0000    0.0427    0.0400    0.2200 v u2/Y (NAND2x1_ASAP7_75t_L)
                    0.0427    0.0300    0.2500 v b$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                                        0.2500   data arrival time

                              1.0000    1.0000   clock clk (rise edge)
                              0.0000    1.0000   clock source latency
     2   13.9528    0.1157    0.0500    1.0500 ^ clk (in)
                    0.0144    0.0100    1.0600 ^ b$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
                             -0.0300    1.0300   clock uncertainty
                              0.0000    1.0300   clock reconvergence pessimism
                             -0.0200    1.0100   library setup time
                                        1.0100   data required time
-------------------------------------------------------------------------------------
                                        1.0100   data required time
                                       -0.2500   data arrival time
-------------------------------------------------------------------------------------
                                        0.7600   slack (MET)

"""
SMALL_FIGURES = {"delay": 0.18, "wire": 0.06, "cell": 0.12, "levels": 2, "repeaters": 1, "skew": -0.01,
                 "slack": 0.76}


def run_tests():
    work = ROOT / "build" / "checks" / "worst_paths_test"
    signed = work / "signed" / "timing" / "func" / "SS"
    signed.mkdir(parents=True, exist_ok=True)
    (work / "small.rpt").write_text(SMALL_PATH)
    (work / "unread.rpt").write_text(SMALL_PATH.replace("clock source latency", "clock source latency\n   odd line", 1))
    (signed / "setup.rpt").write_text(SMALL_PATH.replace("0.7600   slack", "0.7500   slack"))
    (signed / "sta.tsv").write_text("slack\tmax\tsetup\t0\t0.760000\tb/D\ta/QN\nworst\tmax\t0.760000\n")
    (work / "sta.tsv").write_text("slack\tmax\tsetup\t0\t0.761000\tb/D\ta/QN\nworst\tmax\t0.760000\n")
    failures = 0

    try:
        path = read_paths(work / "small.rpt")[0]
        shown = all(abs(path[key] - value) < 1e-9 for key, value in SMALL_FIGURES.items())
    except Failure as error:
        path, shown = {"error": str(error)}, False
    failures += not shown
    print(f"  figures         {'ok' if shown else 'NOT SHOWN: ' + str(path)}")

    same = work / "same" / "timing" / "func" / "SS"
    same.mkdir(parents=True, exist_ok=True)
    (same / "setup.rpt").write_text(SMALL_PATH)
    (same / "sta.tsv").write_text((work / "sta.tsv").read_text())
    small = read_paths(work / "small.rpt")
    cases = (("unread line", True, lambda: read_paths(work / "unread.rpt")),
             ("path present", False, lambda: confirm(work / "same", "SS", "setup", small * 10)),
             ("path missing", True, lambda: confirm(work / "signed", "SS", "setup", small * 10)),
             ("nine paths", True, lambda: confirm(work / "same", "SS", "setup", small * 9)),
             ("slack same", False, lambda: compare(work / "same", "SS", work)),
             ("slack differs", True, lambda: compare(work / "signed", "SS", work)))
    for case, fails, action in cases:
        try:
            action()
            failed = False
        except Failure:
            failed = True
        failures += failed != fails
        print(f"  {case:<15} {'fails' if failed else 'passes'}, {'ok' if failed == fails else 'NOT SHOWN'}")
    print(f"worst_paths test: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="worst_paths.py")
    parser.add_argument("step", choices=["rerun", "tables", "test"])
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--map", action="append", default=[],
                        help="FOLDER=NEW: a file the run read below FOLDER of its root, since moved to NEW")
    parser.add_argument("--record", type=Path)
    parser.add_argument("--cores", help="taskset CPU list for the STA sessions")
    args = parser.parse_args()
    try:
        maps = [tuple(pair.split("=", 1)) for pair in args.map]
        if args.step == "rerun":
            rerun(args.runs, maps, args.cores)
        elif args.step == "tables":
            lines = tables(args.runs, maps)
            print("\n".join(lines))
            if args.record:
                write_record(args.record, lines, args.runs)
        else:
            return run_tests()
    except (Failure, UnitError, OSError, ValueError) as error:
        print(f"worst_paths {args.step}: FAIL, {error}")
        return 1
    return 0


sys.exit(main())
