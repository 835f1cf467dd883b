# =============================================================================
# make_probe.py : cut an edge-short probe out of a routed top
# =============================================================================
# openroad -python -exit make_probe.py   (settings in the environment below)
#
# PROBE_DB      routed or globally routed top database (read only)
# PROBE_GUIDES  guide file of that database's global route
# PROBE_NETS    nets to keep, or PROBE_NETS_FILE naming a file of them;
#               nets with a port are left out
# PROBE_OUT     folder for probe.def and probe.guide
#
# The probe keeps the top's die, tracks and slice placement, so that the
# gcell grid and every track lie where they lie in the top. It holds the
# slices that the nets pass over, the nets' own cells (renamed) and the
# top's M7 supply straps near the nets.
import os
import re
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PROBE_DB"])
block = database.getChip().getBlock()
if "PROBE_NETS_FILE" in os.environ:
    names = open(os.environ["PROBE_NETS_FILE"]).read().split()
else:
    names = os.environ["PROBE_NETS"].split()
skipped = [name for name in names if block.findNet(name) is not None and block.findNet(name).getBTerms()]
names = [name for name in names if name not in skipped]
out = os.environ["PROBE_OUT"]
os.makedirs(out, exist_ok=True)

# Nets and their cells
components = {}
nets = []
for name in names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"make_probe: no net {name}")
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName() not in components:
            block_master = inst.getMaster().isBlock()
            components[inst.getName()] = inst.getName() if block_master else f"cell_{len(components)}"
        pins.append((components[inst.getName()], iterm.getMTerm().getName()))
    # names that need escapes in DEF are replaced
    alias = name if re.fullmatch(r"\w+", name) else f"net_{len(nets)}"
    nets.append((alias, pins, net.getSigType()))

# Window around the nets' guides
guides = {}
with open(os.environ["PROBE_GUIDES"]) as handle:
    current = None
    for line in handle:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            current = words[0] if words[0] in names else None
        elif current and len(words) == 5:
            guides.setdefault(current, []).append(line)
boxes = [[int(v) for v in line.split()[:4]] for lines in guides.values() for line in lines]
margin = 5000
window = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
          max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

def overlaps(box):
    return not (box.xMax() < window[0] or box.xMin() > window[2] or box.yMax() < window[1] or box.yMin() > window[3])

slices = [inst for inst in block.getInsts()
          if inst.getMaster().isBlock() and overlaps(inst.getBBox()) and inst.getName() not in components]
die = block.getDieArea()
orients = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}

# ------------------------------------------------------------------ DEF text
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN edge_probe ;",
         f"UNITS DISTANCE MICRONS {block.getDefUnits()} ;",
         f"DIEAREA ( {die.xMin()} {die.yMin()} ) ( {die.xMax()} {die.yMax()} ) ;"]
for grid in block.getTrackGrids():
    layer = grid.getTechLayer().getName()
    for index in range(grid.getNumGridPatternsX()):
        origin, count, step = grid.getGridPatternX(index)
        lines.append(f"TRACKS X {origin} DO {count} STEP {step} LAYER {layer} ;")
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        lines.append(f"TRACKS Y {origin} DO {count} STEP {step} LAYER {layer} ;")

placed = [(inst.getName(), inst, "FIXED") for inst in slices]
placed += [(alias, block.findInst(name), "FIXED") for name, alias in components.items()]
lines.append(f"COMPONENTS {len(placed)} ;")
for alias, inst, status in placed:
    x, y = inst.getLocation()
    lines.append(f"- {alias} {inst.getMaster().getName()} + {status} ( {x} {y} ) {orients[inst.getOrient()]} ;")
lines.append("END COMPONENTS")

straps = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M7" or not overlaps(box):
                continue
            straps.append((net.getName(), box))
special = sorted({name for name, _ in straps})
lines.append(f"SPECIALNETS {len(special)} ;")
for name in special:
    lines.append(f"- {name}")
    for strap_net, box in straps:
        if strap_net != name:
            continue
        width = box.xMax() - box.xMin()
        x = (box.xMin() + box.xMax()) // 2
        y0, y1 = max(box.yMin(), window[1]), min(box.yMax(), window[3])
        lines.append(f"  + ROUTED M7 {width} + SHAPE STRIPE ( {x} {y0} ) ( * {y1} )")
    lines.append(f"  + USE {'POWER' if name == 'VDD' else 'GROUND'} ;")
lines.append("END SPECIALNETS")

lines.append(f"NETS {len(nets)} ;")
for name, pins, use in nets:
    lines.append(f"- {name} " + " ".join(f"( {alias} {pin} )" for alias, pin in pins) + f" + USE {use} ;")
lines.append("END NETS")
lines.append("END DESIGN")
with open(os.path.join(out, "probe.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(out, "probe.guide"), "w") as handle:
    for name, (alias, _, _) in zip(names, nets):
        handle.write(f"{alias}\n(\n" + "".join(guides[name]) + ")\n")
print(f"make_probe: {len(nets)} nets ({len(skipped)} with a port left out), {len(components)} cells, {len(slices)} slices, "
      f"{len(straps)} M7 straps, window {[v / 1000 for v in window]}")
