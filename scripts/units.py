# =============================================================================
# units.py : RTL unit of each cell in a gate netlist
# =============================================================================

import gzip
import re
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ANONYMOUS = re.compile(r"^_\d+_$")


class UnitError(Exception):
    pass


def base(name):
    return re.sub(r"\[[^\]]*\]", "", name)


# Splits a hierarchical name at dots and slashes outside brackets.
def components(name):
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char in "./" and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part for part in parts if part]


def cell_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.split("$", 1)[0].strip()


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------
def liberty_cells(masters):
    wanted = defaultdict(set)
    for master in masters:
        match = KIT_CELL.search(master)
        if match:
            wanted[FLAVOURS[match.group(1)]].add(master)
    cells = {}
    for flavour, names in wanted.items():
        for path in sorted(LIBERTY.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")):
            if "FAKE" in path.name:
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = block.split(")", 1)[0].strip().strip('"')
                if name not in names:
                    continue
                pins = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", block))
                cells[name] = {
                    "outputs": {pin for pin, way in pins.items() if way == "output"},
                    "inputs": {pin for pin, way in pins.items() if way == "input"},
                    "flop": bool(re.search(r"\n\s*ff\s*\(", block)),
                    "gate": "clock_gating_integrated_cell" in block,
                }
    missing = sorted(set(master for names in wanted.values() for master in names) - set(cells))
    if missing:
        raise UnitError(f"no Liberty view of {len(missing)} cells, first {missing[0]}")
    for name, cell in cells.items():
        if not cell["outputs"]:
            raise UnitError(f"Liberty cell {name}: no output pin read")
    return cells


def closing(text, at):
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise UnitError("unbalanced parentheses in the RTL")


# -----------------------------------------------------------------------------
# RTL structure
# -----------------------------------------------------------------------------
# Enough of each module to resolve a name: port directions, instances with
# their connections, and the signals the module assigns itself.
class Rtl:
    def __init__(self, folder=ROOT / "rtl"):
        self.modules = {}
        for path in sorted(Path(folder).glob("*.sv")):
            text = re.sub(r"//[^\n]*", "", path.read_text())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                self.modules[match.group(1)] = self.module(match.group(2))
        if not self.modules:
            raise UnitError(f"no RTL modules in {folder}")
        for module in self.modules.values():
            for name, (kind, label, connections) in module["instances"].items():
                child = self.modules.get(kind)
                for port, expression in connections.items():
                    if child and child["ports"].get(port) == "output":
                        for signal in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", expression)):
                            module["drivers"][signal] = (label, name)

    @staticmethod
    def module(text):
        header_end = re.search(r"\)\s*;", text)
        header = text[:header_end.end()] if header_end else ""
        ports = {}
        for line in re.split(r"[,\n]", header):
            match = re.match(r"\s*(input|output|inout)\b.*?(\w+)\s*(\[[^\]]*\]\s*)*\)?\s*;?\s*$", line)
            if match:
                ports[match.group(2)] = match.group(1)
        body = text[header_end.end():] if header_end else text
        instances = {}
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            kind, at = match.group(1), match.end()
            if match.group(2):
                at = closing(body, at - 1) + 1
            name = re.match(r"\s*(u_\w+)\s*\(", body[at:])
            if not name or kind in ("begin", "end"):
                continue
            start = at + name.end() - 1
            end = closing(body, start)
            if not re.match(r"\s*;", body[end + 1:]):
                continue
            before = body[:match.start()]
            labels = re.findall(r"begin\s*:\s*(\w+)", before)
            opened = len(re.findall(r"\bbegin\b", before))
            closed = len(re.findall(r"\bend\b", before))
            label = labels[-1] if labels and opened > closed else None
            connections = {}
            for port in re.finditer(r"\.(\w+)\s*\(", body[start + 1:end]):
                open_at = start + 1 + port.end() - 1
                connections[port.group(1)] = body[open_at + 1:closing(body, open_at)].strip()
            instances[name.group(1)] = (kind, label, connections)
        assigned = set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<?=(?!=)", body))
        copies = defaultdict(set)
        for target, source in re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*=\s*(\w+)\s*(?:\[[^\]]*\]\s*)*;", body):
            copies[target].add(source)
        return {"ports": ports, "instances": instances, "assigned": assigned, "copies": copies, "drivers": {}}

    # The RTL path of the instance whose logic drives a named register or
    # net, or None where that cannot be told from the name. A name taken from
    # an instance's input port is followed through the connection above it.
    def owner(self, module, name):
        parts = components(name)
        if not parts:
            return None
        scopes = [(module, 0)]
        for position, part in enumerate(parts[:-1]):
            current = scopes[-1][0]
            if current not in self.modules:
                return tuple(parts[:scopes[-1][1]])
            entry = self.modules[current]["instances"].get(base(part))
            if entry:
                scopes.append((entry[0], position + 1))
        current, start = scopes[-1]
        if current not in self.modules:
            return tuple(parts[:start])
        signal = base(parts[-1])
        if len(scopes) > 1 and start == len(parts) - 1 and self.modules[current]["ports"].get(signal) == "input":
            parent, parent_start = scopes[-2]
            instance = base(parts[start - 1])
            expression = self.modules[parent]["instances"][instance][2].get(signal, "")
            identifier = re.fullmatch(r"([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)*", expression)
            if not identifier:
                return None
            return self.owner(module, ".".join(parts[:parent_start] + [identifier.group(1)]))
        resolved = self.local_owner(current, signal, set())
        return None if resolved is None else tuple(parts[:start]) + resolved

    def local_owner(self, module, signal, seen):
        spec = self.modules[module]
        if signal in seen:
            return None
        seen.add(signal)
        if signal in spec["drivers"]:
            label, name = spec["drivers"][signal]
            return ((label,) if label else ()) + (name,)
        for source in spec["copies"].get(signal, ()):
            if source in spec["drivers"] or source in spec["copies"]:
                return self.local_owner(module, source, seen)
        if signal in spec["assigned"] or spec["ports"].get(signal) == "output":
            return ()
        return None


# -----------------------------------------------------------------------------
# Gate netlist
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s*(\[\d+(?::\d+)?\])?|([A-Za-z_][\w$]*)\s*(\[\d+(?::\d+)?\])?|(\d+)'[bhdo]([0-9a-fA-FxzXZ_]+)|[{},]")


class Netlist:
    def __init__(self, path):
        self.modules = {}
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            self.modules[cell_name_raw(match.group(1))] = self.module(match.group(3))
        if not self.modules:
            raise UnitError(f"{path}: no module")

    def module(self, body):
        widths = {}
        for kind, low_high, name in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            key = cell_name_raw(name)
            if low_high:
                high, low = map(int, re.findall(r"\d+", low_high))
                widths[key] = (min(high, low), max(high, low), high > low)
            else:
                widths[key] = None
        cells, assigns = [], []
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                assigns.append((self.bits(left, widths), self.bits(right, widths)))
                continue
            match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise UnitError(f"unread netlist statement: {statement[:80]}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", match.group(3)):
                pins[pin] = self.bits(expression, widths)
            cells.append((cell_name_raw(match.group(1)), cell_name_raw(match.group(2)), pins))
        return {"cells": cells, "assigns": assigns, "widths": widths}

    @staticmethod
    def bits(expression, widths):
        found = []
        for match in TOKEN.finditer(expression):
            escaped, escaped_select, plain, plain_select, _, _ = match.groups()
            if match.group(0) in "{},":
                continue
            if match.group(5) is not None:
                found.extend([None] * int(match.group(5)))
                continue
            name = escaped if escaped is not None else plain
            select = escaped_select if escaped is not None else plain_select
            if select:
                numbers = list(map(int, re.findall(r"\d+", select)))
                if len(numbers) == 1:
                    found.append((name, numbers[0]))
                else:
                    step = -1 if numbers[0] > numbers[1] else 1
                    found.extend((name, index) for index in range(numbers[0], numbers[1] + step, step))
            elif widths.get(name):
                low, high, descending = widths[name]
                indices = range(high, low - 1, -1) if descending else range(low, high + 1)
                found.extend((name, index) for index in indices)
            else:
                found.append((name, None))
        return found


def cell_name_raw(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# -----------------------------------------------------------------------------
# Attribution
# -----------------------------------------------------------------------------
# Each leaf cell gets the RTL path of its unit. A kept module gives its own
# path. Inside a flattened module a register keeps its name and many nets
# keep theirs; what stays anonymous takes the unit of the nearest named
# logic it feeds, else of the logic that feeds it. A register without a name
# takes the unit of the logic at its data input.
def attribute(netlist_path, rtl, top):
    netlist = Netlist(netlist_path)
    if top not in netlist.modules:
        raise UnitError(f"{netlist_path}: no module {top}")
    masters = {master for module in netlist.modules.values() for master, _, _ in module["cells"]}
    library = liberty_cells({master for master in masters - set(netlist.modules) if not PHYSICAL.match(master)})
    leaves = []
    walk(netlist, rtl, library, top, top, (), "", leaves)
    return leaves


def walk(netlist, rtl, library, module, rtl_module, owner_prefix, name_prefix, leaves):
    spec = netlist.modules[module]
    cells = []
    for master, name, pins in spec["cells"]:
        if master in netlist.modules:
            child = child_module(rtl, rtl_module, name)
            if child is None:
                raise UnitError(f"kept module {name} ({master}) has no RTL instance under {rtl_module}")
            walk(netlist, rtl, library, master, child, owner_prefix + tuple(components(name)),
                 f"{name_prefix}{name}/", leaves)
        elif PHYSICAL.match(master):
            continue
        elif KIT_CELL.search(master) and master not in library:
            raise UnitError(f"no Liberty view of {master}")
        else:
            cells.append((master, name, pins))
    scopes = [name.rsplit("/", 1)[0] if "/" in name else "" for _, name, _ in cells]

    alias = net_aliases(spec["assigns"])
    drivers, loads = {}, defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        view = library.get(master)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = alias.get(net, net)
                if view is not None and pin in view["outputs"]:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    owners = {}
    for index, (master, name, pins) in enumerate(cells):
        view = library.get(master)
        if view is None:
            owners[index] = (tuple(components(cell_name(name))), "name")
            continue
        if not ANONYMOUS.match(name):
            owner = rtl.owner(rtl_module, cell_name(name))
            if owner is not None:
                owners[index] = (owner, "name")
                continue
        for pin in sorted(view["outputs"]):
            for net in pins.get(pin, []):
                if net is None or ANONYMOUS.match(net[0]) or index in owners:
                    continue
                owner = rtl.owner(rtl_module, net[0])
                if owner is not None:
                    owners[index] = (owner, "net")

    def flop(index):
        view = library.get(cells[index][0])
        return view is not None and view["flop"]

    def spread(toward_drivers, method):
        frontier = list(owners)
        while frontier:
            votes = defaultdict(Counter)
            for index in frontier:
                master, _, pins = cells[index]
                view = library.get(master)
                for pin, nets in pins.items():
                    is_output = view is not None and pin in view["outputs"]
                    if is_output == toward_drivers:
                        continue
                    for net in nets:
                        if net is None:
                            continue
                        net = alias.get(net, net)
                        if toward_drivers:
                            others = [drivers[net]] if net in drivers else []
                        else:
                            others = loads.get(net, [])
                        for other in others:
                            if other not in owners and not (toward_drivers and flop(other)) \
                                    and scopes[other] == scopes[index]:
                                votes[other][owners[index][0]] += 1
            frontier = []
            for index, counter in votes.items():
                owners[index] = (max(counter.items(), key=lambda item: (item[1], item[0]))[0], method)
                frontier.append(index)

    while True:
        spread(True, "load")
        found = 0
        for index, (master, name, pins) in enumerate(cells):
            if index in owners or not flop(index):
                continue
            for net in pins.get("D", []):
                driver = drivers.get(alias.get(net, net)) if net else None
                if driver in owners:
                    owners[index] = (owners[driver][0], "data input")
                    found += 1
        if not found:
            break
    spread(False, "driver")

    # A flat layout keeps a kept module's path before a slash, which bounds
    # its anonymous cells when nothing named inside reaches them.
    for index, scope in enumerate(scopes):
        if index not in owners and scope:
            owners[index] = (tuple(components(scope)), "module")

    for index, (master, name, pins) in enumerate(cells):
        owner, method = owners.get(index, (None, "none"))
        leaves.append({"name": name_prefix + name, "master": master, "method": method,
                       "owner": owner_prefix + owner if owner is not None else None,
                       "view": library.get(master)})


def child_module(rtl, rtl_module, name):
    current = rtl_module
    for part in components(name):
        entry = rtl.modules.get(current, {}).get("instances", {}).get(base(part))
        if entry:
            current = entry[0]
    return current if current != rtl_module else None


def net_aliases(assigns):
    alias = {}
    for left, right in assigns:
        if len(left) != len(right):
            raise UnitError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                alias[target] = alias.get(source, source)
    return alias


# -----------------------------------------------------------------------------
# Unit names
# -----------------------------------------------------------------------------
LABELS = {
    "sse_address_gen": "address generator", "sse_bank_arbiter": "bank arbiter", "sse_loop_block": "loop block",
    "sse_dispatcher": "dispatcher", "sse_input_regs": "input registers", "sse_nco_mixer": "NCO mixer",
    "sse_halfband": "half-band", "sse_sample_writer": "sample writer", "sse_sram_bank": "SRAM bank",
    "sse_bank_read_reg": "bank read register", "sse_return_path": "return path", "sse_normalizer": "normalizer",
    "sse_normalizer_divider": "normalizer", "sse_peak_tracker": "peak tracker", "sse_peak_output": "peak output",
    "sse_top_scheduler": "scheduler", "sse_top_combiner": "combiner", "sse_top_sort": "sort",
    "sse_top_queue": "candidate queue", "sse_top_apb": "APB", "sse_top_config": "configuration",
    "sse_top_time_base": "time base", "sse_top_input": "sample input", "sse_top_stream": "sample distribution",
    "sse_reset_sync": "reset synchronizer", "sse_sync": "synchronizer",
}


# Module types along an owner path, outermost first.
def kinds(rtl, top, owner):
    found, current = [], top
    for part in owner:
        entry = rtl.modules.get(current, {}).get("instances", {}).get(base(part))
        if entry:
            current = entry[0]
            found.append((part, current))
    return found


# The innermost listed module names the unit, so that a sort or a
# synchronizer stands apart from the unit around it, and a clock gate's
# enable logic stays with its unit.
def unit_label(rtl, top, owner, indexed=False):
    if owner is None:
        return "unattributed"
    path = kinds(rtl, top, owner)
    for part, kind in path:
        if kind == "sse_engine":
            index = re.search(r"\[(\d+)\]", owner[0])
            return f"engine {index.group(1)}" if index else "engine"
        if kind == "sse_slice" and top != "sse_slice":
            return f"slice {part[len('u_slice_'):].replace('_', ' ')}"
    for part, kind in reversed(path):
        if kind in LABELS:
            label = LABELS[kind]
            position = owner.index(part)
            index = re.search(r"\[(\d+)\]", owner[position - 1]) if indexed and position else None
            return f"{label} {index.group(1)}" if index else label
    return f"{top} own logic"
