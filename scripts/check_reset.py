#!/usr/bin/env python3
# =============================================================================
# check_reset.py : four-state reset simulation of a level's RTL
# =============================================================================
# python3 scripts/check_reset.py sse_slice|sse_top [--design JSON] [--test]

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# Control inputs are held idle and data inputs unknown, so a control output
# that depends on a data input or on a flop without reset shows as x. Ready
# inputs are held low because an if on an unknown takes its else branch,
# and a high ready would then clear an unreset valid flop.
LEVELS = {
    "sse_slice": {
        "clocks": {"core_clk": 1.01725},
        "resets": {"core_rst_n": "core_clk"},
        "idle": {"smp_valid": 0, "cfg_we": 0, "peak_ready": 0, "scan_en": 0, "scan_mode": 0},
        "controls": ["peak_valid", "peak_last"],
        "damage": "sse_peak_output",
    },
    "sse_top": {
        "clocks": {"core_clk": 1.01725, "apb_clk": 10.0},
        "resets": {"core_rst_n": "core_clk", "apb_rst_n": "apb_clk"},
        "idle": {"fe_valid": 0, "cand_ready": 0, "frame_pulse": 0, "apb_psel": 0, "apb_penable": 0,
                 "scan_en": 0, "scan_mode": 0},
        "controls": ["cand_valid", "apb_pready", "apb_pslverr"],
        "damage": "sse_top_queue",
    },
}

RESET_NS = 100.0
RUN_NS = 400.0
PORT = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):0\])?\s*(\w+)\s*[,)]?")


def ports_of(top, files):
    source = next((Path(name) for name in files if Path(name).stem == top), None)
    if source is None:
        raise ValueError(f"no file {top}.sv in the design")
    text = source.read_text()
    header = re.search(rf"module\s+{top}\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no port list in {source}")
    ports = [(direction, int(msb) + 1 if msb else 1, name) for direction, msb, name in PORT.findall(header.group(1))]
    if not ports:
        raise ValueError(f"no ports read from {source}")
    return ports


# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------
# The kit SRAM model ORs a write into the old word. A run-time copy is
# corrected to a plain write, and the run fails if the line is not found.
# Its specify block goes too, because Icarus cannot parse the edge path.
def kit_models(work):
    work.mkdir(parents=True, exist_ok=True)
    sram = (KIT / "fakeram_256x64.v").read_text()
    fixed, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", sram)
    if count != 1:
        raise ValueError("the kit fakeram_256x64 write line was not found, so the model cannot be corrected")
    fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
    (work / "fakeram_256x64.v").write_text(fixed)
    sequential = KIT / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not sequential.is_file():
        raise FileNotFoundError(f"no kit model {sequential}")
    return [work / "fakeram_256x64.v", sequential]


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def testbench(top, level, ports):
    lines = ["`timescale 1ns/1ps", "", "module reset_check_tb;", ""]
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", f"  {top} dut (.*);", ""]

    for clock, period in level["clocks"].items():
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{period / 2:.6f} {clock} = ~{clock};")
    lines.append("")

    controls = level["controls"]
    lines += ["  integer unknown;", "  integer samples;", "  integer first_known [0:%d];" % (len(controls) - 1), ""]
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in level["clocks"]:
            continue
        if name in level["resets"]:
            lines.append(f"    {name} = 1'b0;")
        elif name in level["idle"]:
            lines.append(f"    {name} = {width}'d{level['idle'][name]};")
        else:
            lines.append(f"    {name} = 'x;")
    lines += ["    unknown = 0;", "    samples = 0;"]
    for index in range(len(controls)):
        lines.append(f"    first_known[{index}] = -1;")
    lines.append(f"    #{RESET_NS};")
    for reset, clock in level["resets"].items():
        lines.append(f"    @(negedge {clock}) {reset} = 1'b1;")
    lines.append(f"    #{RUN_NS};")
    lines.append('    $display("RESULT samples %0d unknown %0d", samples, unknown);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Sample on the falling edge once every reset is released
    released = " && ".join(level["resets"])
    lines.append("  always @(negedge core_clk) begin")
    lines.append(f"    if ({released}) begin")
    lines.append("      samples = samples + 1;")
    for index, name in enumerate(controls):
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append(f'        if (unknown <= 10) $display("UNKNOWN {name} = %b at %0t ps", {name}, $time);')
        lines.append(f"      end else if (first_known[{index}] < 0) begin")
        lines.append(f"        first_known[{index}] = samples;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    for index, name in enumerate(controls):
        lines.append(f'    if (first_known[{index}] < 0) $display("CONTROL {name} never known");')
        lines.append(f'    else $display("CONTROL {name} known from cycle %0d", first_known[{index}]);')
    lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def simulate(top, files, work):
    level = LEVELS[top]
    started = time.time()
    try:
        missing = [name for name in files if not Path(name).is_file()]
        if missing:
            raise FileNotFoundError(f"missing RTL {' '.join(missing)}")
        ports = ports_of(top, files)
        names = {name for _, _, name in ports}
        absent = [name for name in list(level["controls"]) + list(level["resets"]) if name not in names]
        if absent:
            raise ValueError(f"{top} has no port {' '.join(absent)}")
        models = kit_models(work / "kit")
        bench = work / "reset_check_tb.sv"
        bench.write_text(testbench(top, level, ports))
    except (OSError, ValueError) as error:
        print(f"check_reset {top}: FAIL, not run: {error}")
        return 1

    binary = work / "reset_check.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_check_tb",
                       *map(str, models), *map(str, files), str(bench)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print(f"check_reset {top}: FAIL, iverilog stopped: {(errors or ['see compile.log'])[0]}")
        return 1

    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    summary = re.search(r"RESULT samples (\d+) unknown (\d+)", output)
    assertions = [line for line in output.splitlines() if line.startswith("ERROR")]
    elapsed = time.time() - started
    if result.returncode != 0 or summary is None:
        print(f"check_reset {top}: FAIL, the simulation did not finish (see {work / 'simulation.log'})")
        return 1
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "CONTROL")):
            print(f"  {line}")
    passed = samples > 0 and unknown == 0 and not assertions
    detail = f"{unknown} unknown control samples in {samples} cycles after reset"
    if assertions:
        detail += f", {len(assertions)} assertion failures, first: {assertions[0].strip()}"
    print(f"check_reset {top}: {'PASS' if passed else 'FAIL'}  {detail} ({elapsed:.0f} s)")
    return 0 if passed else 1


def design_files(design):
    data = json.loads(Path(design).read_text())
    return data["top"], [str(ROOT / name) for name in data["files"]]


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# The module behind the control outputs loses its reset in a copy of the RTL,
# and the run must fail where the clean run passes. A missing RTL file must
# fail as well.
def run_tests(top, files, work):
    clean = simulate(top, files, work / "clean")
    damaged_dir = work / "damaged"
    damaged_dir.mkdir(parents=True, exist_ok=True)
    target = LEVELS[top]["damage"]
    source = next((Path(name) for name in files if Path(name).stem == target), None)
    shown = []
    if source is None:
        print(f"  no {target}.sv in the design")
        shown.append(False)
    else:
        text, count = re.subn(r"if\s*\(\s*!\s*rst_n\s*\)", "if (1'b0)", source.read_text())
        copy = damaged_dir / source.name
        copy.write_text(text)
        damaged = [str(copy) if Path(name) == source else name for name in files]
        print(f"  {target}: {count} resets removed in {copy}")
        shown.append(clean == 0 and count > 0 and simulate(top, damaged, damaged_dir) == 1)
    absent = [name for name in files if Path(name).stem != target] + [str(damaged_dir / "absent.sv")]
    shown.append(simulate(top, absent, work / "absent") == 1)
    print(f"  clean run exit {clean}; damaged copy {'caught' if shown[0] else 'NOT SHOWN'}; "
          f"missing file {'caught' if shown[1] else 'NOT SHOWN'}")
    print(f"check_reset test {top}: {'PASS' if all(shown) else 'FAIL'}")
    return 0 if all(shown) else 1


def main():
    parser = argparse.ArgumentParser(prog="check_reset.py")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--design")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()
    try:
        top, files = design_files(args.design or ROOT / "designs" / f"{args.level}.json")
    except (OSError, KeyError, ValueError) as error:
        print(f"check_reset {args.level}: FAIL, no design description: {error}")
        return 1
    if top != args.level:
        print(f"check_reset {args.level}: FAIL, the design description is for {top}")
        return 1
    work = ROOT / "build" / "checks" / "reset" / (Path(args.design).stem if args.design else top)
    if args.test:
        return run_tests(top, files, work / "test")
    return simulate(top, files, work)


sys.exit(main())
