# =============================================================================
# netlist_cells.py : leaf cells of a gate netlist or database
# =============================================================================

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = plain(match.group(1))
                modules[current] = []
                continue
            if current is None:
                continue
            if line.lstrip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


def netlist_of(path):
    # A database is written out as Verilog first
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"no netlist or database at {path}")
    if path.suffix != ".odb":
        return path
    work = ROOT / "build" / "checks" / "netlists"
    work.mkdir(parents=True, exist_ok=True)
    verilog = work / f"{path.parent.name}_{path.stem}.v"
    script = work / f"{path.parent.name}_{path.stem}.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {verilog}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not verilog.is_file():
        raise RuntimeError(f"openroad could not write {path} as Verilog: {result.stderr.strip()[-300:]}")
    return verilog


def leaf_cells(path, top=None):
    modules = read_modules(netlist_of(path))
    if not modules:
        raise ValueError(f"{path} holds no module")
    if top is None:
        children = {master for cells in modules.values() for master, _ in cells}
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            raise ValueError(f"{path} has {len(roots)} top modules, name one")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")

    leaves = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for master, instance in modules[module]:
            if master in modules:
                pending.append((master, f"{prefix}{instance}/"))
            else:
                leaves.append((f"{prefix}{instance}", master))
    return top, leaves


def split_cells(leaves):
    standard = [(name, master) for name, master in leaves if KIT_CELL.search(master) and not PHYSICAL.match(master)]
    macros = [(name, master) for name, master in leaves if not KIT_CELL.search(master)]
    return standard, macros
