#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan targets of a placed database
# =============================================================================
# openroad -python -exit -no_init scripts/check_floorplan.py BLOCK DATABASE [--test]

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The slice core is sized for 52% with the synthesized cells grown 10% for
# repair and the clock tree. The band of 47% to 57% holds from placement to
# the routed database while the placed cell area stays within about 15% of
# that growth. A figure outside it means that the core was sized from another
# netlist or that repair has run away.
TARGETS = {
    "sse_slice": {
        "utilization": (47.0, 57.0),
        "aspect": 1.2,
        "aspect_tolerance": 0.02,
        "max_layer": "M6",
        "scan_chains": 4,
        "chain_groups": {"core_clk": [0, 1, 2, 3]},
        "banks": 8,
        "bank_master": "fakeram_256x64",
    },
    "sse_top": {
        "utilization": None,
        "max_layer": "M7",
        "scan_chains": 36,
        "chain_groups": {"core_clk": [32, 33, 34], "apb_clk": [35]},
        "slice_master": "sse_slice",
        "channel": 12.0,
        "spine": 12.0,
        "keep_out": 45.0,
        "keep_out_margin": 6.0,
        "keep_out_layers": 7,
    },
}

CHAIN_BALANCE = 0.10
CLOCK_CENTRE = 0.01

# Slices sit on a 0.432 um raster while the keep-out is centred on the die,
# so each margin beside the keep-out may exceed its 6 um by up to 0.5 um.
RASTER = 0.5

# Pin groups of the top by edge
TOP_EDGES = [
    (r"fe_(valid|data.*)", "west"),
    (r"cand_.*", "east"),
    (r"frame_pulse", "north"),
    (r"apb_.*", "north"),
    (r"core_rst_n", "north"),
    (r"scan_.*", "north"),
    (r"core_clk", "south"),
]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
ASYNC_FLOP = re.compile(r"^(DFFASR|ASYNC_DFF)")
SYNCHRONIZER = re.compile(r"reset_sync")


class Report:
    def __init__(self):
        self.results = {}

    def item(self, name, passed, figure, detail=""):
        self.results[name] = passed
        print(f"{name:<14} {'PASS' if passed else 'FAIL'}  {figure:<28} {detail}".rstrip())

    def note(self, text):
        print(f"{'':<14}       {text}")

    def failed(self):
        return [name for name, passed in self.results.items() if not passed]


# -----------------------------------------------------------------------------
# Database helpers
# -----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        if not Path(path).is_file():
            raise FileNotFoundError(f"no database at {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.tracks = {}

    def um(self, value):
        return value / self.dbu

    def signal_iterms(self, inst):
        return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]

    def on_track(self, layer, box):
        name = layer.getName()
        if name not in self.tracks:
            grid = self.block.findTrackGrid(layer)
            if grid is None:
                self.tracks[name] = set()
            elif layer.getDirection() == "HORIZONTAL":
                self.tracks[name] = set(grid.getGridY())
            else:
                self.tracks[name] = set(grid.getGridX())
        if layer.getDirection() == "HORIZONTAL":
            return (box.yMin() + box.yMax()) // 2 in self.tracks[name]
        return (box.xMin() + box.xMax()) // 2 in self.tracks[name]


def setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
    if not match:
        raise KeyError(f"no setting {name}")
    return match.group(1)


def side_of(layout, box):
    die = layout.die
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
    if not boxes or not placed:
        return None
    return boxes[0]


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------
def check_utilization(layout, targets, report):
    used = 0
    for inst in layout.block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(("FILLER", "DECAP")):
            continue
        used += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    core = layout.core
    area = core.dx() * core.dy()
    if area <= 0:
        raise ValueError("the database has no core area")
    figure = 100.0 * used / area
    band = targets["utilization"]
    if band is None:
        report.item("utilization", True, f"{figure:.1f} %", "recorded, no target at this level")
        return
    report.item("utilization", band[0] <= figure <= band[1], f"{figure:.1f} %", f"band {band[0]:.0f} .. {band[1]:.0f} %")


def check_outline(layout, targets, report):
    width = layout.um(layout.die.dx())
    height = layout.um(layout.die.dy())
    if "aspect" not in targets:
        report.item("outline", True, f"{width:.2f} x {height:.2f} um", "recorded")
        return
    ratio = height / width
    target = targets["aspect"]
    passed = abs(ratio / target - 1) <= targets["aspect_tolerance"]
    report.item("outline", passed, f"{width:.2f} x {height:.2f} um",
                f"height/width {ratio:.4f}, target {target} +/- {100 * targets['aspect_tolerance']:.0f}%")


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def keep_out_box(layout, targets):
    size = targets["keep_out"] * layout.dbu
    centre = (layout.die.xMin() + layout.die.xMax()) / 2
    return (round(centre - size / 2), layout.die.yMin(), round(centre + size / 2), layout.die.yMin() + round(size))


def check_pins(layout, block_name, targets, report):
    problems = []
    sides = {}
    off_track = 0
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            problems.append(f"{name} not placed")
            continue
        side = side_of(layout, box)
        sides[name] = (side, box)
        if not layout.on_track(box.getTechLayer(), box):
            off_track += 1
        if block_name == "sse_slice":
            expected = "south"
        else:
            expected = next((edge for pattern, edge in TOP_EDGES if re.fullmatch(pattern, name)), None)
            if expected is None:
                problems.append(f"{name} belongs to no pin group")
                continue
        if side != expected:
            problems.append(f"{name} on {side} edge, expected {expected}")

    if not sides:
        raise ValueError("the database has no signal pins")
    if "core_clk" not in sides:
        raise KeyError("no core_clk pin")
    box = sides["core_clk"][1]
    clock_x = (box.xMin() + box.xMax()) / 2
    if block_name == "sse_slice":
        middle = (layout.die.xMin() + layout.die.xMax()) / 2
        offset = layout.um(clock_x - middle)
        clock = f"core_clk {offset:+.2f} um from the middle"
        if abs(offset) > CLOCK_CENTRE * layout.um(layout.die.dx()):
            problems.append(f"core_clk {offset:+.2f} um from the middle of the edge")
    else:
        x0, _, x1, _ = keep_out_box(layout, targets)
        distance = layout.um(clock_x - x1)
        clock = f"core_clk {distance:.2f} um east of the keep-out"
        if not 0 <= distance <= targets["keep_out_margin"]:
            problems.append(f"core_clk {distance:.2f} um east of the keep-out, expected 0 .. {targets['keep_out_margin']}")
    if off_track:
        problems.append(f"{off_track} pins off the routing tracks")

    report.item("pins", not problems, f"{len(sides)} pins", clock)
    for line in problems[:10]:
        report.note(line)


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
def pin_edge(inst, iterms):
    box = inst.getBBox()
    edges = set()
    for iterm in iterms:
        pin = iterm.getBBox()
        if pin.xMin() <= box.xMin():
            edges.add("west")
        elif pin.xMax() >= box.xMax():
            edges.add("east")
        elif pin.yMin() <= box.yMin():
            edges.add("south")
        elif pin.yMax() >= box.yMax():
            edges.add("north")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else "mixed"


def centre_of(iterms):
    boxes = [iterm.getBBox() for iterm in iterms]
    x = sum(box.xMin() + box.xMax() for box in boxes) / (2 * len(boxes))
    y = sum(box.yMin() + box.yMax() for box in boxes) / (2 * len(boxes))
    return x, y


def macro_pins_on_track(layout, insts):
    missed = 0
    for inst in insts:
        for iterm in layout.signal_iterms(inst):
            for layer, box in iterm.getGeometries():
                if layer.getType() == "ROUTING" and not layout.on_track(layer, box):
                    missed += 1
    return missed


def rows_of(insts):
    rows = {}
    for inst in insts:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    return [sorted(row, key=lambda inst: inst.getBBox().xMin()) for _, row in sorted(rows.items(), reverse=True)]


def check_banks(layout, targets, report):
    banks = [inst for inst in layout.block.getInsts() if inst.getMaster().getName() == targets["bank_master"]]
    problems = []
    if len(banks) != targets["banks"]:
        raise ValueError(f"{len(banks)} {targets['bank_master']} instances, expected {targets['banks']}")
    loop = [region for region in layout.block.getRegions() if "loop" in region.getName()]
    if not loop or not loop[0].getBoundaries():
        raise ValueError("no loop block region")
    fence = loop[0].getBoundaries()[0]
    loop_x = (fence.xMin() + fence.xMax()) / 2
    loop_y = (fence.yMin() + fence.yMax()) / 2

    for inst in banks:
        if not inst.isFixed():
            problems.append(f"{inst.getName()} is not fixed")

    rows = rows_of(banks)
    if [len(row) for row in rows] != [4, 4]:
        problems.append(f"rows of {[len(row) for row in rows]} banks, expected two of four")
    streets = []
    for row in rows:
        for west, east in zip(row[0::2], row[1::2]):
            west_edge = pin_edge(west, layout.signal_iterms(west))
            east_edge = pin_edge(east, layout.signal_iterms(east))
            if (west_edge, east_edge) != ("east", "west"):
                problems.append(f"{west.getName()} pins {west_edge}, {east.getName()} pins {east_edge}: pair does not face its street")
            streets.append(layout.um(east.getBBox().xMin() - west.getBBox().xMax()))

    for inst in banks:
        control = [iterm for iterm in layout.signal_iterms(inst)
                   if re.match(r"(addr_in|ce_in|we_in|clk)", iterm.getMTerm().getName())]
        data = [iterm for iterm in layout.signal_iterms(inst)
                if re.match(r"(rd_out|wd_in)", iterm.getMTerm().getName())]
        if not control or not data:
            raise ValueError(f"{inst.getName()} has no address or data pins")
        control_x, control_y = centre_of(control)
        data_x, data_y = centre_of(data)
        if abs(control_y - loop_y) + abs(control_x - loop_x) >= abs(data_y - loop_y) + abs(data_x - loop_x):
            problems.append(f"{inst.getName()} ({inst.getOrient()}) turns its address end away from the loop block")

    missed = macro_pins_on_track(layout, banks)
    if missed:
        problems.append(f"{missed} bank pins off the routing tracks")

    orients = " ".join(str(inst.getOrient()) for row in rows for inst in row)
    report.item("macros", not problems, f"{len(banks)} banks",
                f"streets {' '.join(f'{street:.2f}' for street in streets)} um, {orients}")
    for line in problems[:10]:
        report.note(line)


def check_slices(layout, targets, report):
    slices = {}
    for inst in layout.block.getInsts():
        if inst.getMaster().getName() != targets["slice_master"]:
            continue
        match = re.search(r"_a(\d)_r(\d)$", inst.getName())
        if not match:
            raise ValueError(f"slice {inst.getName()} does not name its antenna and raster")
        slices[(int(match.group(2)), int(match.group(1)))] = inst
    if sorted(slices) != [(row, column) for row in (0, 1) for column in range(4)]:
        raise ValueError(f"slices {sorted(slices)}, expected two rows of four")

    problems = []
    for (row, column), inst in sorted(slices.items()):
        expected = "R0" if row == 0 else "MX"
        if str(inst.getOrient()) != expected:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, expected {expected}")
        if not inst.isFixed():
            problems.append(f"{inst.getName()} is not fixed")
        if column and inst.getBBox().xMin() <= slices[(row, column - 1)].getBBox().xMin():
            problems.append(f"{inst.getName()} is not east of antenna {column - 1}")
        edge = pin_edge(inst, [iterm for iterm in layout.signal_iterms(inst)])
        if edge != ("south" if row == 0 else "north"):
            problems.append(f"{inst.getName()} pins face {edge}, not the spine")

    missed = macro_pins_on_track(layout, slices.values())
    if missed:
        problems.append(f"{missed} slice pins off the routing tracks")
    report.item("macros", not problems, "8 slices", " ".join(str(slices[(r, c)].getOrient()) for r in (0, 1) for c in range(4)))
    for line in problems[:10]:
        report.note(line)
    return slices


# -----------------------------------------------------------------------------
# Top channels and keep-out
# -----------------------------------------------------------------------------
def check_channels(layout, targets, slices, report):
    channel = targets["channel"]
    slack = 1e-3
    problems = []
    widths = []
    for row in (0, 1):
        for column in (1, 2, 3):
            gap = layout.um(slices[(row, column)].getBBox().xMin() - slices[(row, column - 1)].getBBox().xMax())
            widths.append(gap)
            if row == 1 and column == 2:
                continue
            if gap > channel + slack:
                problems.append(f"row {row} channel {column - 1}-{column} is {gap:.3f} um")
    upper = min(slices[(0, column)].getBBox().yMin() for column in range(4))
    lower = max(slices[(1, column)].getBBox().yMax() for column in range(4))
    spine = layout.um(upper - lower)
    if spine > targets["spine"] + slack or spine <= 0:
        problems.append(f"spine {spine:.3f} um")

    x0, y0, x1, y1 = keep_out_box(layout, targets)
    west = layout.um(x0 - slices[(1, 1)].getBBox().xMax())
    east = layout.um(slices[(1, 2)].getBBox().xMin() - x1)
    for label, margin in (("west", west), ("east", east)):
        if not targets["keep_out_margin"] - slack <= margin <= targets["keep_out_margin"] + RASTER:
            problems.append(f"keep-out {label} margin {margin:.3f} um, expected {targets['keep_out_margin']:.1f} "
                            f"to {targets['keep_out_margin'] + RASTER:.1f}")

    report.item("channels", not problems, f"max {max(w for i, w in enumerate(widths) if i != 4):.3f} um",
                f"middle {widths[4]:.3f} um, spine {spine:.3f} um, keep-out margins {west:.2f} {east:.2f} um")
    for line in problems:
        report.note(line)


def via_layers(via):
    return [via.getBottomLayer(), via.getTopLayer()] if via is not None else []


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                for layer in via_layers(shape.getTechVia() or shape.getVia()):
                    yield layer, shape
            else:
                yield segment.layer, shape


def special_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for layer in via_layers(sbox.getTechVia() or sbox.getBlockVia()):
                    yield layer, sbox
            else:
                yield sbox.getTechLayer(), sbox


def check_keep_out(layout, targets, report):
    x0, y0, x1, y1 = keep_out_box(layout, targets)
    top_level = targets["keep_out_layers"]
    problems = []

    blocked = [blockage for blockage in layout.block.getBlockages()
               if not blockage.isSoft() and blockage.getBBox().xMin() <= x0 and blockage.getBBox().yMin() <= y0
               and blockage.getBBox().xMax() >= x1 and blockage.getBBox().yMax() >= y1]
    if not blocked:
        problems.append("no hard placement blockage covers it")
    covered = set()
    for obstruction in layout.block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1:
            covered.add(box.getTechLayer().getRoutingLevel())
    missing = [f"M{level}" for level in range(1, top_level + 1) if level not in covered]
    if missing:
        problems.append(f"no routing obstruction on {' '.join(missing)}")

    intruders = [inst.getName() for inst in layout.block.getInsts()
                 if inst.isPlaced() and overlaps(inst.getBBox(), x0, y0, x1, y1)]
    if intruders:
        problems.append(f"{len(intruders)} instances inside, first {intruders[0]}")

    shapes = 0
    for net in layout.block.getNets():
        source = special_shapes(net) if net.isSpecial() else wire_shapes(net)
        for layer, box in source:
            if layer is not None and 0 < layer.getRoutingLevel() <= top_level and overlaps(box, x0, y0, x1, y1):
                shapes += 1
    if shapes:
        problems.append(f"{shapes} wire shapes on M1..M{top_level} inside")

    report.item("keep-out", not problems, f"{targets['keep_out']:.0f} x {targets['keep_out']:.0f} um",
                f"at {layout.um(x0):.2f} .. {layout.um(x1):.2f} um on the south edge")
    for line in problems:
        report.note(line)


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
def check_layers(layout, targets, setup_text, limits, report):
    routing = limits["routing"]
    signal_limit = layout.tech.findLayer(routing["top_layer"])
    supply_limit = layout.tech.findLayer(routing["top_supply_layer"])
    if signal_limit is None or supply_limit is None:
        raise KeyError("the limits name an unknown routing layer")
    flow_layer = setting(setup_text, "max_layer")
    problems = []
    if flow_layer != targets["max_layer"] or flow_layer != routing["top_layer"]:
        problems.append(f"flow max_layer {flow_layer}, specification {targets['max_layer']}, limits {routing['top_layer']}")
    stored = layout.block.getMaxRoutingLayer()
    if stored > signal_limit.getRoutingLevel():
        problems.append(f"database routing layers reach level {stored}")

    above = {}
    for net in layout.block.getNets():
        if net.isSpecial():
            limit, source = supply_limit, special_shapes(net)
        else:
            limit, source = signal_limit, wire_shapes(net)
        for layer, _ in source:
            if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                above[net.getName()] = layer.getName()
    for bterm in layout.block.getBTerms():
        box = pin_box(bterm)
        limit = supply_limit if bterm.getSigType() in ("POWER", "GROUND") else signal_limit
        if box is not None and box.getTechLayer().getRoutingLevel() > limit.getRoutingLevel():
            above[bterm.getName()] = box.getTechLayer().getName()
    for name, layer in list(above.items())[:10]:
        problems.append(f"{name} uses {layer}")
    if above:
        problems.append(f"{len(above)} nets or pins above their limit")

    report.item("layers", not problems, f"signal {routing['top_layer']}, supply {routing['top_supply_layer']}",
                f"flow max_layer {flow_layer}")
    for line in problems:
        report.note(line)


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def input_iterm(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def next_links(net):
    # Walk forward through repeaters to the next SI pin, block pin or scan_out
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", iterm))
            elif SCAN_FLOP.match(master.getName()) and pin == "SI":
                found.append(("flop", iterm))
            elif REPEATER.match(master.getName()):
                output = output_iterm(inst)
                if output is not None:
                    pending.append(output.getNet())
    return found


SOURCES = {}


def source_port(iterm):
    # Walk back through repeaters and clock gates to the driving port
    net = iterm.getNet()
    path = []
    found = None
    while net is not None and net.getId() not in path:
        if net.getId() in SOURCES:
            found = SOURCES[net.getId()]
            break
        path.append(net.getId())
        if net.getBTerms():
            found = net.getBTerms()[0].getName()
            break
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif FLOP.match(name) or inst.getMaster().isBlock():
            break
        else:
            single = input_iterm(inst)
            net = single.getNet() if single is not None else None
    for net_id in path:
        SOURCES[net_id] = found
    return found


def trace_chain(layout, index):
    start = layout.block.findBTerm(f"scan_in[{index}]")
    end_name = f"scan_out[{index}]"
    if start is None or layout.block.findBTerm(end_name) is None:
        raise KeyError(f"no scan_in[{index}] or scan_out[{index}] port")
    net = start.getNet()
    flops = []
    through = []
    for _ in range(200000):
        links = next_links(net)
        if len(links) != 1:
            kinds = ", ".join(kind for kind, _ in links) or "nothing"
            return flops, through, f"after {len(flops)} flops the chain reaches {kinds}"
        kind, item = links[0]
        if kind == "port":
            if item.getName() != end_name:
                return flops, through, f"ends at {item.getName()}"
            return flops, through, None
        inst = item.getInst()
        if kind == "block":
            pin = item.getMTerm().getName()
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not match:
                return flops, through, f"enters {inst.getName()} at {pin}"
            through.append((inst.getName(), int(match.group(1))))
            net = inst.findITerm(f"scan_out[{match.group(1)}]").getNet()
            continue
        if inst.getId() in {flop.getId() for flop in flops[-2:]}:
            return flops, through, f"loops at {inst.getName()}"
        flops.append(inst)
        net = output_iterm(inst).getNet() if output_iterm(inst) is not None else None
    return flops, through, "does not end"


def check_scan(layout, block_name, targets, setup_text, report):
    count = targets["scan_chains"]
    ports = [bterm for bterm in layout.block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    problems = []
    if len(ports) != count:
        problems.append(f"{len(ports)} scan_in ports, expected {count}")
    if block_name == "sse_slice" and int(setting(setup_text, "scan_chains")) != count:
        problems.append(f"flow scan_chains {setting(setup_text, 'scan_chains')}, expected {count}")

    slices = {}
    if block_name == "sse_top":
        for inst in layout.block.getInsts():
            match = re.search(r"_a(\d)_r(\d)$", inst.getName())
            if inst.getMaster().isBlock() and match:
                slices[4 * int(match.group(2)) + int(match.group(1))] = inst.getName()

    chains = {}
    placed = set()
    for index in range(count):
        flops, through, error = trace_chain(layout, index)
        if error:
            problems.append(f"chain {index} {error}")
            continue
        for flop in flops:
            placed.add(flop.getId())
        chains[index] = flops
        if block_name == "sse_top" and index < 32:
            expected = [(slices.get(index // 4), index % 4)]
            if through != expected or flops:
                problems.append(f"chain {index} runs through {through} and {len(flops)} top flops, expected {expected}")

    lengths = {index: len(flops) for index, flops in chains.items()}
    for clock, group in targets["chain_groups"].items():
        sizes = [lengths[index] for index in group if index in lengths]
        if len(sizes) != len(group):
            continue
        if min(sizes) == 0:
            problems.append(f"{clock} chains {group} include an empty chain")
        elif max(sizes) > (1 + CHAIN_BALANCE) * min(sizes):
            problems.append(f"{clock} chains {sizes} differ by more than {100 * CHAIN_BALANCE:.0f}%")
        for index in group:
            foreign = [flop.getName() for flop in chains.get(index, []) if source_port(flop.findITerm("CLK")) != clock]
            if foreign:
                problems.append(f"chain {index} holds {len(foreign)} flops not clocked by {clock}, first {foreign[0]}")

    outside = []
    exempt = 0
    scan_enable = layout.block.findBTerm("scan_en")
    if scan_enable is None:
        raise KeyError("no scan_en port")
    loose_enable = 0
    for inst in layout.block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name) or name.startswith("ICG"):
            if source_port(inst.findITerm("SE")) != "scan_en":
                loose_enable += 1
        if not FLOP.match(name) or inst.getId() in placed:
            continue
        if ASYNC_FLOP.match(name) and SYNCHRONIZER.search(inst.getName()):
            exempt += 1
        else:
            outside.append(f"{inst.getName()} ({name})")
    if outside:
        problems.append(f"{len(outside)} flops on no chain, first {outside[0]}")
    if loose_enable:
        problems.append(f"{loose_enable} scan flops or clock gates with SE not from scan_en")

    figure = f"{len(lengths)} chains, {sum(lengths.values())} flops"
    detail = " ".join(str(lengths[index]) for index in sorted(lengths) if lengths[index]) or "no chain traced"
    report.item("scan", not problems, figure, f"lengths {detail}; {exempt} reset synchronizer flops left out")
    for line in problems[:40]:
        report.note(line)
    if len(problems) > 40:
        report.note(f"and {len(problems) - 40} more")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def run_check(block_name, database, setup_path, limits_path):
    report = Report()
    targets = TARGETS[block_name]
    print(f"check_floorplan {block_name} {database}")
    steps = ["utilization", "outline", "pins", "macros"]
    if block_name == "sse_top":
        steps += ["channels", "keep-out"]
    steps += ["layers", "scan"]

    try:
        layout = Layout(database)
        setup_text = Path(setup_path).read_text()
        limits = tomllib.loads(Path(limits_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        for name in steps:
            report.item(name, False, "not run", str(error))
        return report

    slices = None
    for name in steps:
        try:
            if name == "utilization":
                check_utilization(layout, targets, report)
            elif name == "outline":
                check_outline(layout, targets, report)
            elif name == "pins":
                check_pins(layout, block_name, targets, report)
            elif name == "macros" and block_name == "sse_slice":
                check_banks(layout, targets, report)
            elif name == "macros":
                slices = check_slices(layout, targets, report)
            elif name == "channels":
                if slices is None:
                    raise ValueError("slices not found")
                check_channels(layout, targets, slices, report)
            elif name == "keep-out":
                check_keep_out(layout, targets, report)
            elif name == "layers":
                check_layers(layout, targets, setup_text, limits, report)
            elif name == "scan":
                check_scan(layout, block_name, targets, setup_text, report)
        except (KeyError, ValueError, AttributeError, TypeError) as error:
            report.item(name, False, "not run", f"{type(error).__name__}: {error}")
    return report


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Each case damages a copy of the database or of its settings, and the item
# that it aims at must pass on the clean database and fail on the copy.
def damage_bank(block):
    bank = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
    x, y = bank.getLocation()
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R0")
    bank.setLocation(x, y)
    bank.setPlacementStatus("FIRM")


def damage_slice(block):
    inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_a1_r1"))
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + 2 * block.getDbUnitsPerMicron(), y)
    inst.setPlacementStatus("FIRM")


def damage_pin(block):
    die = block.getDieArea()
    pin = block.findBTerm("core_clk").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBox.destroy(box)
    x = box.xMin() + die.dx() // 8
    odb.dbBox.create(pin, layer, x, die.yMax() - height, x + width, die.yMax())


def damage_cells(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("TAP", "FILLER", "DECAP"))]
    for inst in cells[::2]:
        odb.dbInst.destroy(inst)


def damage_chain(block):
    flops = sorted((inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())),
                   key=lambda inst: inst.getName())
    iterm = flops[len(flops) // 2].findITerm("SI")
    iterm.disconnect()


def damage_layer(block):
    # One layer above the level's limit, reached by a via from the top layer
    tech = block.getDataBase().getTech()
    level = int(TARGETS[block.getName()]["max_layer"][1:])
    net = next(net for net in block.getNets() if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getITerms())
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(f"M{level}"), "ROUTED")
    die = block.getDieArea()
    encoder.addPoint(die.xMin() + 2000, die.yMin() + 2000)
    encoder.addTechVia(tech.findVia(f"VIA{level}{level + 1}"))
    encoder.addPoint(die.xMin() + 2000, die.yMin() + 9000)
    encoder.end()


def damage_keep_out(block):
    die = block.getDieArea()
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUF") or
                inst.getMaster().getName().startswith("INV"))
    cell.setPlacementStatus("PLACED")
    cell.setLocation((die.xMin() + die.xMax()) // 2, die.yMin() + 10 * block.getDbUnitsPerMicron())


def damage_keep_out_wire(block):
    tech = block.getDataBase().getTech()
    net = next(net for net in block.getNets() if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getITerms())
    wire = net.getWire() or odb.dbWire.create(net)
    die = block.getDieArea()
    x = (die.xMin() + die.xMax()) // 2
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M3"), "ROUTED")
    encoder.addPoint(x, die.yMin() + 5000)
    encoder.addPoint(x, die.yMin() + 30000)
    encoder.end()


def run_tests(block_name, database, setup_path, limits_path):
    work = ROOT / "build" / "checks" / "floorplan_test" / block_name
    work.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-python", "-exit", "-no_init", __file__]

    def run(case, db_path, setup, limits, item):
        result = subprocess.run(command + [block_name, str(db_path), "--setup", str(setup), "--limits", str(limits)],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(item + " ")]
        status = lines[0].split()[1] if lines else "MISSING"
        (work / f"{case}.log").write_text(result.stdout + result.stderr)
        return result.returncode, status

    clean = run_check(block_name, database, setup_path, limits_path)
    cases = [("bank_flipped", "macros", damage_bank), ("pin_moved", "pins", damage_pin),
             ("cells_removed", "utilization", damage_cells), ("chain_cut", "scan", damage_chain),
             ("wire_on_m7", "layers", damage_layer)]
    if block_name == "sse_top":
        cases = [("slice_moved", "channels", damage_slice), ("pin_moved", "pins", damage_pin),
                 ("cell_in_keep_out", "keep-out", damage_keep_out),
                 ("wire_in_keep_out", "keep-out", damage_keep_out_wire), ("chain_cut", "scan", damage_chain),
                 ("wire_on_m8", "layers", damage_layer)]

    print()
    print(f"{'case':<20} {'item':<12} {'clean':<6} {'damaged':<8} verdict")
    failures = 0
    for case, item, damage in cases:
        db = odb.dbDatabase.create()
        odb.read_db(db, str(database))
        damage(db.getChip().getBlock())
        copy = work / f"{case}.odb"
        odb.write_db(db, str(copy))
        code, status = run(case, copy, setup_path, limits_path, item)
        before = "PASS" if clean.results.get(item) else "FAIL"
        shown = before == "PASS" and status == "FAIL" and code != 0
        failures += not shown
        print(f"{case:<20} {item:<12} {before:<6} {status:<8} {'caught' if shown else 'NOT SHOWN'}")

    # Missing inputs must fail, never pass
    setup_copy = work / "setup_without_layer.tcl"
    setup_copy.write_text(re.sub(r"^\s*set\s+max_layer.*$", "", Path(setup_path).read_text(), flags=re.M))
    limits_copy = work / "limits_without_routing.toml"
    limits_copy.write_text(re.sub(r"\[routing\][^\[]*", "", Path(limits_path).read_text()))
    missing = [("no_database", work / "absent.odb", setup_path, limits_path, "utilization"),
               ("no_max_layer", database, setup_copy, limits_path, "layers"),
               ("no_routing_limits", database, setup_path, limits_copy, "layers")]
    for case, db_path, setup, limits, item in missing:
        code, status = run(case, db_path, setup, limits, item)
        shown = status == "FAIL" and code != 0
        failures += not shown
        print(f"{case:<20} {item:<12} {'-':<6} {status:<8} {'caught' if shown else 'NOT SHOWN'}")

    print(f"check_floorplan test {block_name}: {'PASS' if not failures else f'FAIL ({failures} cases not shown)'}")
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("database")
    parser.add_argument("--setup")
    parser.add_argument("--limits")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()
    setup_path = args.setup or ROOT / "flow" / args.block / "setup.tcl"
    limits_path = args.limits or ROOT / "signoff" / f"{args.block}.limits.toml"

    if args.test:
        return run_tests(args.block, args.database, setup_path, limits_path)
    report = run_check(args.block, args.database, setup_path, limits_path)
    failed = report.failed()
    print(f"check_floorplan {args.block}: {'PASS' if not failed else 'FAIL ' + ' '.join(failed)}")
    return 1 if failed else 0


sys.exit(main())
