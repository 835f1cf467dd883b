#!/usr/bin/env python3
# =============================================================================
# check_scan_shift.py : scan shift simulation through every chain
# =============================================================================
# python3 scripts/check_scan_shift.py NETLIST_OR_DATABASE [--block NETLIST_OR_DATABASE] [--test]

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist_cells import ROOT, netlist_of, plain  # noqa: E402

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

SHIFT_NS = 10.0
EXTRA_BITS = 64
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def argument(text, start):
    # Text up to the closing parenthesis, with escaped names kept whole
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            if depth == 0:
                return text[start:index].strip(), index
            depth -= 1
        index += 1
    return text[start:].strip(), len(text)


def connections(body):
    pins = {}
    index = 0
    while True:
        match = PIN.search(body, index)
        if not match:
            return pins
        value, index = argument(body, match.end())
        pin = plain(match.group(1).strip())
        if value.startswith("{"):
            bits = [plain(item.strip()) for item in value[1:-1].split(",")]
            for offset, net in enumerate(reversed(bits)):
                pins[f"{pin}[{offset}]"] = net
        elif value:
            pins[pin] = plain(value)


class Module:
    def __init__(self, raw_name, text):
        self.raw_name = raw_name
        self.name = plain(raw_name)
        self.ports = {}
        self.cells = []
        self.aliases = {}
        self.statements = []
        for statement in re.split(r";\s*\n", text):
            statement = statement.strip()
            if not statement:
                continue
            self.statements.append(statement)
            head = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement)
            if head:
                width = int(head.group(2)) - int(head.group(3)) + 1 if head.group(2) else 1
                self.ports[plain(head.group(4))] = (head.group(1), width)
                continue
            assign = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement)
            if assign:
                self.aliases[plain(assign.group(2).strip())] = plain(assign.group(1).strip())
                continue
            cell = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if cell and cell.group(1) not in ("module", "wire", "reg"):
                pins = connections(cell.group(3))
                self.cells.append((plain(cell.group(1)), plain(cell.group(2)), pins, len(self.statements) - 1))
        self.sinks = {}
        for master, name, pins, _ in self.cells:
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and not pin.startswith("scan_out"):
                    self.sinks.setdefault(net, []).append((master, name, pin, pins))

    # Cells that can reach a scan flop's clock, enable or scan input, or a
    # scan output, through any path. The rest never acts on a shift.
    def shift_cone(self, modules):
        drivers = {}
        for index, (master, _, pins, _) in enumerate(self.cells):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("scan_out") or \
                        (master in modules and modules[master].ports.get(pin.split("[")[0], ("",))[0] == "output"):
                    drivers[net] = index
        wanted = [net for name, (direction, width) in self.ports.items() if direction == "output" and name == "scan_out"
                  for net in ([f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name])]
        for master, _, pins, _ in self.cells:
            wanted += [net for pin, net in pins.items() if self.shift_input(master, pin, modules)]
        alias_sources = {target: source for source, target in self.aliases.items()}
        kept = set()
        seen = set()
        while wanted:
            net = wanted.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in alias_sources:
                wanted.append(alias_sources[net])
            index = drivers.get(net)
            if index is None or index in kept:
                continue
            kept.add(index)
            master, _, pins, _ = self.cells[index]
            wanted += [net for pin, net in pins.items() if self.shift_input(master, pin, modules)
                       or not (SCAN_FLOP.match(master) or master.startswith("ICG") or master in modules)
                       and pin not in OUTPUT_PINS]
        return kept

    @staticmethod
    def shift_input(master, pin, modules):
        if SCAN_FLOP.match(master):
            return pin in ("CLK", "SE", "SI")
        if master.startswith("ICG"):
            return pin in ("CLK", "SE")
        if master in modules:
            return re.match(r"(scan_in|scan_en|scan_mode|\w*clk)\b", pin) is not None
        return False

    def pruned_text(self, modules):
        kept = self.shift_cone(modules)
        dropped = {statement for index, (_, _, _, statement) in enumerate(self.cells) if index not in kept}
        body = " ;\n".join(text for index, text in enumerate(self.statements) if index not in dropped)
        return f"module {self.raw_name} {body} ;\nendmodule\n", len(kept), len(self.cells)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            module = Module(match.group(1), match.group(2))
            modules[module.name] = module
    return modules


def next_links(modules, module, net, end):
    # Walk forward through repeaters to the next SI pin, block scan input or
    # the chain's scan_out port
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net == end or module.aliases.get(net) == end:
            found.append(("port", None, None, inversions))
        for master, name, pin, pins in module.sinks.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", master, pins, inversions))
            elif master in modules and pin.startswith("scan_in"):
                found.append(("block", master, (pin, pins), inversions))
            elif REPEATER.match(master):
                pending.append((pins.get("Y"), inversions + bool(INVERTER.match(master))))
    return found


def trace(modules, module, chain):
    # Length and inversion parity from scan_in[chain] to scan_out[chain]
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    for _ in range(100000):
        links = next_links(modules, module, net, end)
        if len(links) != 1:
            raise ValueError(f"{module.name} chain {chain} reaches {len(links)} scan inputs after {length} flops at {net}")
        kind, master, pins, inverted = links[0]
        inversions += inverted
        if kind == "port":
            return length, inversions % 2
        if kind == "flop":
            length += 1
            inversions += 1 if "QN" in pins else 0
            net = pins.get("QN", pins.get("Q"))
        else:
            pin, pins = pins
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner_length, inner_inversions = trace(modules, modules[master], inner)
            length += inner_length
            inversions += inner_inversions
            net = pins.get(f"scan_out[{inner}]")
        if net is None:
            raise ValueError(f"{module.name} chain {chain} ends in an open pin after {length} flops")
    raise ValueError(f"{module.name} chain {chain} does not end")


# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------
# The kit ships RVT models only. LVT and SLVT copies are made by renaming the
# cells, since the three flavours share their functions. Taps, fillers and
# decaps get empty modules, and the SRAM model loses its specify block,
# which Icarus cannot parse.
#
# The kit's models have no delay, so a flop's output changes in the same time
# step as its clock edge, some delta cycles later. A register whose clock
# comes through more buffers than its predecessor's in the chain can then
# see the predecessor's new output, and the bit takes two places in one
# shift (run 15's top: chain 33 shifted as 2,071 flops where it holds
# 2,072, after the routed rounds had put skew buffers on register clocks;
# the flop pair was not traced). The flops'
# outputs therefore change FLOP_OUTPUT_DELAY after the edge; latches and
# clock gates keep the kit's zero delay.
FLOP_OUTPUT_DELAY = "0.01"
FLOP_MODULE = re.compile(r"^module ((?:S?DFF|SDF)\w*) \(.*?^endmodule", re.M | re.S)


def delayed_flop_outputs(text):
    def delay(match):
        body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_OUTPUT_DELAY}) (\2, ", match.group(0), flags=re.M)
        if count != 1:
            raise ValueError(f"kit model {match.group(1)} has {count} output buffers, not one")
        return body
    return FLOP_MODULE.sub(delay, text)


def kit_models(work, modules):
    work.mkdir(parents=True, exist_ok=True)
    models = []
    for name in KIT_FILES:
        source = KIT / name
        if not source.is_file():
            raise FileNotFoundError(f"no kit model {source}")
        text = source.read_text()
        if "_SEQ_" in name:
            text = delayed_flop_outputs(text)
        for flavour in ("R", "L", "SL"):
            copy = work / name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)

    sram = KIT.parent / "fakeram_256x64.v"
    if not sram.is_file():
        raise FileNotFoundError(f"no kit model {sram}")
    copy = work / sram.name
    copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", sram.read_text(), flags=re.S))
    models.append(copy)

    physical = sorted({master for module in modules.values() for master, *_ in module.cells
                       if re.match(r"(TAPCELL|FILLER|DECAP)", master)})
    empty = work / "physical_cells.v"
    empty.write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))
    models.append(empty)
    return models


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def testbench(top, chains, bits):
    inputs = [(name, width) for name, (direction, width) in top.ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in top.ports.items() if direction == "output"]
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, width in inputs + outputs:
        lines.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += ["", f"  {top.name} dut (.*);", ""]
    lines += [f"  logic [{count - 1}:0] pattern [0:{bits - 1}];", "  integer cycle;", "  integer file;", ""]
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    for name, width in inputs:
        value = {"scan_en": "1'b1", "scan_mode": "1'b1"}.get(name, f"{width}'d0")
        if name.endswith("_rst_n"):
            value = "1'b1"
        if name.endswith("_clk"):
            value = "1'b0"
        lines.append(f"    {name} = {value};")
    lines.append('    file = $fopen("shift.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {bits}; cycle = cycle + 1) begin")
    lines.append('      $fdisplay(file, "%b", scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    clocks = [name for name, _ in inputs if name.endswith("_clk")]
    lines.append(f"      #{SHIFT_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{SHIFT_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def simulate(netlist, blocks, work):
    started = time.time()
    try:
        files = [netlist_of(netlist)] + [netlist_of(block) for block in blocks]
        modules = read_netlists(files)
        children = {master for module in modules.values() for master, *_ in module.cells}
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            raise ValueError(f"the netlists hold {len(roots)} top modules")
        top = modules[roots[0]]
        if "scan_in" not in top.ports:
            raise ValueError(f"{top.name} has no scan_in port")
        count = top.ports["scan_in"][1]
        chains = [trace(modules, top, chain) for chain in range(count)]
        if any(length == 0 for length, _ in chains):
            raise ValueError("a chain holds no flop")
        models = kit_models(work / "kit", modules)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"check_scan_shift {netlist}: FAIL, not run: {error}")
        return 1

    work.mkdir(parents=True, exist_ok=True)
    shifted = work / "shift_cone.v"
    kept = total = 0
    with open(shifted, "w") as output:
        for module in modules.values():
            text, module_kept, module_total = module.pruned_text(modules)
            output.write(text)
            kept += module_kept
            total += module_total
    bits = max(length for length, _ in chains) + EXTRA_BITS
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(bits)]
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, chains, bits))

    binary = work / "scan_shift.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                             *map(str, models), str(shifted), str(bench)], capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print(f"check_scan_shift {netlist}: FAIL, iverilog stopped: {(errors or ['see compile.log'])[0]}")
        return 1
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    samples = (work / "shift.txt").read_text().split() if (work / "shift.txt").is_file() else []
    if result.returncode != 0 or len(samples) != bits:
        print(f"check_scan_shift {netlist}: FAIL, the simulation did not finish (see {work / 'simulation.log'})")
        return 1

    # Bit n of scan_out carries the bit shifted in `length` cycles earlier
    failed = []
    for chain, (length, parity) in enumerate(chains):
        wrong = 0
        for cycle in range(length, bits):
            seen = samples[cycle][count - 1 - chain]
            expected = str(pattern[cycle - length][chain] ^ parity)
            wrong += seen != expected
        if wrong:
            failed.append(f"chain {chain} ({length} flops): {wrong} of {bits - length} bits wrong")
    lengths = sorted({length for length, _ in chains})
    for line in failed[:12]:
        print(f"  {line}")
    verdict = "FAIL" if failed else "PASS"
    print(f"check_scan_shift {netlist}: {verdict}  {count} chains, {sum(length for length, _ in chains)} flops, "
          f"lengths {lengths[0]}..{lengths[-1]}, {bits} shift cycles, {kept} of {total} cells in the shift cone "
          f"({time.time() - started:.0f} s)")
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# In a copy of the netlist the first flop of chain 0 loses its scan enable.
# The chain stays whole, so the tracer still passes and only the shifted
# data can show the fault. A missing netlist must fail too.
def run_tests(netlist, blocks, work):
    clean = simulate(netlist, blocks, work / "clean")
    source = Path(netlist_of(netlist))
    text = source.read_text()
    module = next(iter(read_netlists([source]).values()))
    first = [name for master, name, pin, _ in module.sinks.get("scan_in[0]", []) if SCAN_FLOP.match(master) and pin == "SI"]
    damaged = text
    if first:
        written = re.escape(first[0]) if re.fullmatch(r"\w+", first[0]) else re.escape("\\" + first[0]) + r"\s"
        statement = re.search(written + r"\s*\((.*?)\);", text, re.S)
        if statement:
            body = re.sub(r"\.SE\(\s*(\\\S+\s|[^)]*)\)", ".SE(1'b0)", statement.group(1), count=1)
            damaged = text[:statement.start(1)] + body + text[statement.end(1):]
    shown = []
    if damaged == text:
        print("  no scan enable found on the first flop of chain 0, no damaged copy made")
        shown.append(False)
    else:
        copy = work / "damaged" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(damaged)
        print(f"  scan enable of {first[0]} tied low in {copy}")
        shown.append(clean == 0 and simulate(copy, blocks, work / "damaged") == 1)
    shown.append(simulate(work / "absent.v", blocks, work / "absent") == 1)
    print(f"  clean run exit {clean}; damaged copy {'caught' if shown[0] else 'NOT SHOWN'}; "
          f"missing netlist {'caught' if shown[1] else 'NOT SHOWN'}")
    print(f"check_scan_shift test: {'PASS' if all(shown) else 'FAIL'}")
    return 0 if all(shown) else 1


def main():
    parser = argparse.ArgumentParser(prog="check_scan_shift.py")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()
    # One folder per netlist and block views, so that two revisions can run side by side
    name = "_".join([Path(args.netlist).parent.name] + [Path(block).parent.name for block in args.block])
    work = ROOT / "build" / "checks" / "scan_shift" / name
    if args.test:
        return run_tests(args.netlist, args.block, work / "test")
    return simulate(args.netlist, args.block, work)


sys.exit(main())
