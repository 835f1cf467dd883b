#!/usr/bin/env python3
# =============================================================================
# floorplan_picture.py : floorplan pictures of the top and the slice
# =============================================================================
# openroad -python -exit -no_init scripts/floorplan_picture.py TOP_ODB SLICE_ODB TOP_PNG SLICE_PNG

import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import odb

SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
TOP_WIDTH_PX = 1400
SLICE_SCALE_PX = 4.0
FONT_CAP = 0.7
HATCHED = {"keepout"}


# -----------------------------------------------------------------------------
# Categories
# -----------------------------------------------------------------------------
# Each entry is (key, legend text, fill colour). The order is the drawing
# order, the last drawn on top, and the legend's order.
TOP_CATEGORIES = [
    ("channel", "channel, row end and middle gap", 0xcfe3f5),
    ("spine", "spine", 0xfbe29b),
    ("keepout", "PLL keep-out (placement and M1-M7 blockage)", 0xb2182b),
    ("slice", "sse_slice instance", 0xeceff2),
    ("bank", "SRAM bank (from the slice database)", 0x7d8b99),
    ("cells", "top-level standard cells", 0xd4501e),
]

ENGINE_COLOURS = [0x1f77b4, 0x2ca02c, 0x9467bd, 0x17becf, 0x27306b, 0x98df8a]

SLICE_CATEGORIES = (
    [("rows", "empty placement sites", 0xe0e0e0),
     ("bank", "SRAM bank (fakeram_256x64)", 0x7d8b99),
     ("loop", "loop block (arbiters, address generators)", 0xd62728)]
    + [(f"engine{index}", f"engine {index}", colour) for index, colour in enumerate(ENGINE_COLOURS)]
    + [("front", "input registers, front end, sample writer", 0xff7f0e),
       ("dispatch", "dispatcher", 0xf7a1c9),
       ("read", "read registers and return path", 0xf2d22e),
       ("normalizer", "power normalizer", 0x8c564b),
       ("peak", "peak tracker and output", 0xc51b7d),
       ("clock", "clock tree, clock gates, scan buffers", 0x101010),
       ("other", "not assigned", 0xc8c8c8)]
)

# Instance name patterns of the slice, flattened except for the loop block
# and the engines. Registers outside the kept modules carry the name of the
# signal that they drive.
SLICE_PATTERNS = [
    (r"^g_engine\[(\d+)\]", "engine"),
    (r"^u_loop_block[./]", "loop"),
    (r"^g_bank\[\d+\]\.u_bank_read_reg\.|^u_return_path\.|^beat_", "read"),
    (r"^u_input_regs\.|^u_nco_mixer\.|^u_halfband\.|^u_sample_writer\.", "front"),
    (r"^(sample|mixed|decimated|mark)_|^nco_increment|^threshold|^peak_ready_q", "front"),
    (r"^u_dispatcher\.|^dispatch_", "dispatch"),
    (r"^u_normalizer\.", "normalizer"),
    (r"^u_peak_tracker\.|^u_peak_output\.|^record_valid|^peak_|^port_buffer_peak_", "peak"),
    (r"^clkbuf_|^clkload|^delaybuf_|^port_buffer_scan_", "clock"),
]


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
def load_block(path):
    if not Path(path).is_file():
        sys.exit(f"floorplan_picture: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"floorplan_picture: {path} holds no block")
    return chip.getBlock()


def box_of(rect, dbu):
    return kdb.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def plain_name(inst):
    return inst.getName().replace("\\", "")


def drawn_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in SKIPPED_TYPES:
            continue
        yield inst


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# -----------------------------------------------------------------------------
# Slice units
# -----------------------------------------------------------------------------
def name_label(inst):
    if inst.getMaster().getName().startswith("ICG"):
        return "clock"
    name = plain_name(inst)
    for pattern, label in SLICE_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return f"engine{match.group(1)}" if label == "engine" else label
    return None


def scan_enable_tree(block):
    # Buffers and inverters fed from the scan enable and scan mode ports
    found = set()
    nets = [block.findNet(name) for name in ("scan_en", "scan_mode")]
    nets = [net for net in nets if net is not None]
    if not nets:
        sys.exit("floorplan_picture: the slice has no scan_en or scan_mode net")
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if not iterm.isInputSignal() or not re.match(r"^(BUF|INV|HB)", name) or inst.getId() in found:
                continue
            found.add(inst.getId())
            nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    return found


def slice_labels(block, cells):
    labels = {}
    for inst in cells:
        label = name_label(inst)
        if label:
            labels[inst.getId()] = label
    for inst_id in scan_enable_tree(block):
        labels[inst_id] = "clock"

    # Unnamed logic and repair buffers take the most common unit among the
    # cells that they share a net with. Clock and scan cells and the banks
    # do not vote. Nets of more than 40 pins are left out until the last
    # round, which only the buffers of such nets are still waiting for.
    cell_ids = {inst.getId() for inst in cells}
    net_members = []
    nets_of = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms()]
        index = len(net_members)
        net_members.append(members)
        for member in members:
            nets_of.setdefault(member, []).append(index)

    for limit in [40] * 12 + [None]:
        found = {}
        for inst_id in cell_ids:
            if inst_id in labels:
                continue
            votes = Counter()
            for index in nets_of.get(inst_id, []):
                if limit and len(net_members[index]) > limit:
                    continue
                for other in net_members[index]:
                    label = labels.get(other)
                    if label and label != "clock" and other in cell_ids:
                        votes[label] += 1
            if votes:
                found[inst_id] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        labels.update(found)
    return labels


# -----------------------------------------------------------------------------
# Top areas
# -----------------------------------------------------------------------------
def top_areas(block, slices, dbu):
    core = box_of(block.getCoreArea(), dbu)
    middle = (core.bottom + core.top) / 2
    upper = sorted((box for box in slices if box.center().y > middle), key=lambda box: box.left)
    lower = sorted((box for box in slices if box.center().y <= middle), key=lambda box: box.left)
    if len(upper) != 4 or len(lower) != 4:
        sys.exit("floorplan_picture: expected two rows of four slices")

    keepouts = [box_of(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    if not keepouts:
        sys.exit("floorplan_picture: the top has no hard placement blockage for the keep-out")

    spine = kdb.DBox(core.left, max(box.top for box in lower), core.right, min(box.bottom for box in upper))
    channels = []
    for row in (upper, lower):
        bottom = min(box.bottom for box in row)
        top = max(box.top for box in row)
        edges = [core.left] + [x for box in row for x in (box.left, box.right)] + [core.right]
        for left, right in zip(edges[0::2], edges[1::2]):
            if right - left < 1.0:
                continue
            area = kdb.DBox(left, bottom, right, top)
            if left == core.left:
                kind = "WEST END"
            elif right == core.right:
                kind = "EAST END"
            elif any(area.overlaps(keepout) for keepout in keepouts):
                kind = "MIDDLE GAP"
            else:
                kind = "CHANNEL"
            channels.append((area, kind))
    return channels, spine, keepouts


def placed_banks(top_inst, top_dbu, slice_block):
    # Bank boxes of the slice database, turned and moved like the instance
    orientations = {"R0": kdb.DTrans.R0, "R180": kdb.DTrans.R180, "MX": kdb.DTrans.M0, "MY": kdb.DTrans.M90}
    orient = top_inst.getOrient()
    if orient not in orientations:
        sys.exit(f"floorplan_picture: {top_inst.getName()} has orientation {orient}")
    slice_dbu = slice_block.getDbUnitsPerMicron()
    outline = box_of(slice_block.getDieArea(), slice_dbu)
    placed = box_of(top_inst.getBBox(), top_dbu)
    if abs(outline.width() - placed.width()) > 0.01 or abs(outline.height() - placed.height()) > 0.01:
        sys.exit("floorplan_picture: the slice database does not match the slice in the top")
    turn = kdb.DTrans(orientations[orient])
    turned = turn * outline
    move = kdb.DTrans(placed.left - turned.left, placed.bottom - turned.bottom)
    return [(move * turn) * box_of(bank.getBBox(), slice_dbu) for bank in macros(slice_block)]


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
class Picture:
    def __init__(self, categories):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.colours = {}
        self.layers = {}
        extra = [("frame", "", 0x303030), ("halo", "", 0xffffff), ("text", "", 0x000000)]
        for number, (key, _, colour) in enumerate(categories + extra):
            self.layers[key] = self.layout.layer(number + 1, 0)
            self.colours[key] = colour
        self.font = kdb.TextGenerator.default_generator()

    def boxes(self, key, boxes, close=0.0):
        # Closing joins cells of one unit across the gaps of unplaced sites
        region = kdb.Region()
        for box in boxes:
            region.insert(box.to_itype(self.layout.dbu))
        if close:
            step = round(close / self.layout.dbu)
            region = region.sized(step).sized(-step)
        self.cell.shapes(self.layers[key]).insert(region.merged())

    def outline(self, box, width, key="frame"):
        outer = kdb.Region(box.to_itype(self.layout.dbu))
        inner = kdb.Region(box.enlarged(-width, -width).to_itype(self.layout.dbu))
        self.cell.shapes(self.layers[key]).insert(outer - inner)

    def text(self, string, x, y, height, anchor="left", upright=False, halo=0.0):
        shape = self.font.text(string, self.layout.dbu, height / FONT_CAP)
        if upright:
            shape.transform(kdb.Trans(kdb.Trans.R90))
        size = shape.bbox()
        if anchor == "centre":
            dx, dy = -size.left - size.width() / 2, -size.bottom - size.height() / 2
        else:
            dx, dy = -size.left, -size.bottom
        shape.move(round(x / self.layout.dbu + dx), round(y / self.layout.dbu + dy))
        if halo:
            self.cell.shapes(self.layers["halo"]).insert(shape.sized(round(halo / self.layout.dbu)))
        self.cell.shapes(self.layers["text"]).insert(shape)

    def legend(self, entries, x, y, height, column_width, columns):
        for index, (key, text) in enumerate(entries):
            column, row = index % columns, index // columns
            left = x + column * column_width
            bottom = y - row * height * 2.0
            swatch = kdb.DBox(left, bottom - height * 0.2, left + height * 1.6, bottom + height * 1.2)
            self.boxes(key, [swatch])
            self.outline(swatch, height * 0.08)
            self.text(text, left + height * 2.2, bottom, height)

    def save(self, path, view_box, width, height, notes):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.clear_layers()
        for key, layer in self.layers.items():
            info = self.layout.get_info(layer)
            node = klay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = self.colours[key]
            node.frame_color = self.colours[key]
            node.dither_pattern = 6 if key in HATCHED else 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(str(path), width, height, 0, 1, 0, view_box, False)
        label_png(path, notes)


def label_png(path, notes):
    # Text chunks go in after the header chunk
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"floorplan_picture: {path} is not a PNG file")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    chunks = b""
    for keyword, text in notes.items():
        body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    Path(path).write_bytes(data[:header_end] + chunks + data[header_end:])


# -----------------------------------------------------------------------------
# Top picture
# -----------------------------------------------------------------------------
def draw_top(top_path, slice_block, png):
    block = load_block(top_path)
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), dbu)
    slice_insts = sorted(macros(block), key=lambda inst: inst.getName())
    if len(slice_insts) != 8 or any(inst.getMaster().getName() != "sse_slice" for inst in slice_insts):
        sys.exit("floorplan_picture: the top does not hold eight sse_slice instances")
    slices = [box_of(inst.getBBox(), dbu) for inst in slice_insts]
    channels, spine, keepouts = top_areas(block, slices, dbu)
    cells = list(drawn_cells(block))
    if not cells:
        sys.exit("floorplan_picture: the top has no standard cells")
    for inst in slice_insts:
        if not re.search(r"_a\d_r\d$", inst.getName()):
            sys.exit(f"floorplan_picture: {inst.getName()} does not name its antenna and raster")

    picture = Picture(TOP_CATEGORIES)
    pixel = die.width() / (TOP_WIDTH_PX - 20)
    picture.boxes("channel", [area for area, _ in channels])
    picture.boxes("spine", [spine])
    picture.boxes("keepout", keepouts)
    picture.boxes("slice", slices)
    banks = [bank for inst in slice_insts for bank in placed_banks(inst, dbu, slice_block)]
    picture.boxes("bank", banks)
    picture.boxes("cells", [box_of(inst.getBBox(), dbu) for inst in cells])

    # Labels with the widths read from the database
    picture.outline(die, pixel)
    for inst, box in zip(slice_insts, slices):
        picture.outline(box, pixel * 1.5)
        label_y = box.bottom + box.height() * (0.14 if box.center().y > spine.center().y else 0.86)
        picture.text(f"{inst.getName().upper()}  ({inst.getOrient()})", box.center().x, label_y, pixel * 13, "centre")
    for keepout in keepouts:
        picture.outline(keepout, pixel * 1.5)
        picture.text("PLL", keepout.center().x, keepout.center().y + pixel * 9, pixel * 10, "centre", halo=pixel * 1.5)
        picture.text("KEEP-OUT", keepout.center().x, keepout.center().y - pixel * 9, pixel * 10, "centre", halo=pixel * 1.5)
    picture.text(f"SPINE {spine.height():.2f} UM", slices[0].center().x, spine.center().y, pixel * 10, "centre", halo=pixel)
    for area, kind in channels:
        text = f"{kind} {area.width():.2f} UM"
        if area.width() > 40:
            picture.text(text, area.center().x, area.top - pixel * 20, pixel * 10, "centre", halo=pixel * 1.5)
        else:
            picture.text(text, area.center().x, area.center().y, pixel * 10, "centre", upright=True, halo=pixel)

    # Legend below the die
    legend_y = die.bottom - pixel * 34
    entries = [(key, text.upper()) for key, text, _ in TOP_CATEGORIES]
    picture.legend(entries, die.left, legend_y, pixel * 11, pixel * 460, 3)
    title = f"SSE_TOP 6_FINAL   DIE {die.width():.2f} X {die.height():.2f} UM   {len(cells):,} TOP-LEVEL CELLS"
    picture.text(title, die.left, legend_y - pixel * 50, pixel * 11)

    view_box = kdb.DBox(die.left - pixel * 10, legend_y - pixel * 62, die.right + pixel * 10, die.top + pixel * 10)
    height = round(view_box.height() / pixel)
    picture.save(png, view_box, TOP_WIDTH_PX, height, {
        "Title": "sse_top floorplan from 6_final",
        "Software": "scripts/floorplan_picture.py (make picture)",
        "Source": str(top_path),
    })
    print(f"floorplan_picture: {png} {TOP_WIDTH_PX} x {height} px, {len(cells)} top cells, "
          f"{len(banks)} banks, {len(channels)} channel areas, spine {spine.height():.2f} um")


# -----------------------------------------------------------------------------
# Slice picture
# -----------------------------------------------------------------------------
def pin_edge(bterm, die, dbu):
    box = box_of(bterm.getBBox(), dbu)
    distances = {"SOUTH": box.bottom - die.bottom, "NORTH": die.top - box.top,
                 "WEST": box.left - die.left, "EAST": die.right - box.right}
    return min(distances, key=distances.get)


def draw_slice(block, slice_path, png):
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), dbu)
    banks = macros(block)
    if len(banks) != 8 or any(bank.getMaster().getName() != "fakeram_256x64" for bank in banks):
        sys.exit("floorplan_picture: the slice does not hold eight fakeram_256x64 banks")
    region = block.findRegion("loop_block")
    if region is None:
        sys.exit("floorplan_picture: the slice has no loop_block region")
    fences = [box_of(boundary, dbu) for boundary in region.getBoundaries()]

    cells = list(drawn_cells(block))
    labels = slice_labels(block, cells)
    grouped = {}
    for inst in cells:
        grouped.setdefault(labels.get(inst.getId(), "other"), []).append(box_of(inst.getBBox(), dbu))

    picture = Picture(SLICE_CATEGORIES)
    pixel = 1.0 / SLICE_SCALE_PX
    picture.boxes("rows", [box_of(row.getBBox(), dbu) for row in block.getRows()])
    picture.boxes("bank", [box_of(bank.getBBox(), dbu) for bank in banks])
    for key, _, _ in SLICE_CATEGORIES[2:]:
        picture.boxes(key, grouped.get(key, []), close=pixel * 2)

    picture.outline(die, pixel)
    for bank in banks:
        box = box_of(bank.getBBox(), dbu)
        picture.outline(box, pixel * 1.5)
        index = re.search(r"g_bank\[(\d+)\]", plain_name(bank))
        if index is None:
            sys.exit(f"floorplan_picture: bank {bank.getName()} has no index")
        picture.text(f"BANK {index.group(1)}", box.center().x, box.center().y, pixel * 10, "centre")
    for fence in fences:
        picture.outline(fence, pixel * 1.5)
        picture.text("LOOP BLOCK", fence.center().x, fence.center().y, pixel * 12, "centre", halo=pixel * 1.5)

    # Engine labels at the median of their cells
    for index in range(len(ENGINE_COLOURS)):
        boxes = grouped.get(f"engine{index}", [])
        if boxes:
            x = sorted(box.center().x for box in boxes)[len(boxes) // 2]
            y = sorted(box.center().y for box in boxes)[len(boxes) // 2]
            picture.text(f"E{index}", x, y, pixel * 14, "centre", halo=pixel * 1.5)

    # Legend to the east of the die
    counts = {key: len(grouped.get(key, [])) for key, _, _ in SLICE_CATEGORIES}
    counts["bank"] = len(banks)
    entries = [(key, text.upper() + (f"  {counts[key]:,}" if key != "rows" else "")) for key, text, _ in SLICE_CATEGORIES]
    legend_x = die.right + pixel * 24
    legend_y = die.top - pixel * 60
    picture.legend(entries, legend_x, legend_y, pixel * 10, 0, 1)
    picture.text("SSE_SLICE 6_FINAL", legend_x, die.top - pixel * 16, pixel * 12)
    picture.text(f"DIE {die.width():.1f} X {die.height():.1f} UM, CELLS BY UNIT", legend_x, die.top - pixel * 36, pixel * 10)
    edges = Counter(pin_edge(bterm, die, dbu) for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND"))
    picture.text(", ".join(f"{count} SIGNAL PINS ON THE {edge} EDGE" for edge, count in sorted(edges.items())),
                 legend_x, legend_y - pixel * 20 * len(entries), pixel * 10)

    longest = max(len(text) for _, text in entries)
    view_box = kdb.DBox(die.left - pixel * 10, die.bottom - pixel * 10,
                        legend_x + pixel * (30 + longest * 10 * 0.6 / FONT_CAP), die.top + pixel * 10)
    width = round(view_box.width() / pixel)
    height = round(view_box.height() / pixel)
    picture.save(png, view_box, width, height, {
        "Title": "sse_slice floorplan from 6_final",
        "Software": "scripts/floorplan_picture.py (make picture)",
        "Source": str(slice_path),
    })
    unassigned = counts["other"]
    print(f"floorplan_picture: {png} {width} x {height} px, {len(cells)} cells, {unassigned} not assigned")
    for key, text, _ in SLICE_CATEGORIES[1:]:
        print(f"    {key:<11} {counts[key]:>7}  {text}")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: floorplan_picture.py TOP_ODB SLICE_ODB TOP_PNG SLICE_PNG")
    top_path, slice_path, top_png, slice_png = sys.argv[1:]
    for path in (top_path, slice_path):
        if not Path(path).is_file():
            sys.exit(f"floorplan_picture: {path} is missing")
    for png in (top_png, slice_png):
        Path(png).parent.mkdir(parents=True, exist_ok=True)

    slice_block = load_block(slice_path)
    draw_slice(slice_block, slice_path, slice_png)
    draw_top(top_path, slice_block, top_png)


main()
