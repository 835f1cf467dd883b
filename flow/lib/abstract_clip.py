#!/usr/bin/env python3
# =============================================================================
# abstract_clip.py : clear the pin access of a block abstract
# =============================================================================
# python3 flow/lib/abstract_clip.py BLOCK.lef [CLEAR_UM]
#
# write_abstract_lef -bloat_occupied_layers blocks every used layer over the
# whole core and 0.096 um past the die edge, over the block's own pins, so
# the parent's router finds no access point. Every blockage is clipped at the
# die edge, and on a signal-pin layer it starts CLEAR_UM above the south edge,
# where all the signal pins lie.
import re
import sys

path = sys.argv[1]
clear = float(sys.argv[2]) if len(sys.argv) > 2 else 0.2
text = open(path).read()

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    sys.exit(f"abstract_clip: no SIZE in {path}")
width, height = float(size.group(1)), float(size.group(2))

# ------------------------------------------------------------ signal pins
pin_layers = set()
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            y0, y1 = float(rect.group(2)), float(rect.group(4))
            if y0 > 0.0 or y1 >= clear:
                sys.exit(f"abstract_clip: pin {name} is not on the south edge below {clear} um")
            pin_layers.add(layer)
if not pin_layers:
    sys.exit(f"abstract_clip: no signal pin in {path}")

# ------------------------------------------------------------- blockages
start = text.index("\n  OBS") + 1
end = text.index("\n  END", start)
lines = []
layer = None
for line in text[start:end].splitlines():
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)
    if rect:
        x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, clear if layer in pin_layers else 0.0), min(y1, height)
        if x1 <= x0 or y1 <= y0:
            continue
        line = f"{rect.group(1)}{x0:g} {y0:g} {x1:g} {y1:g}{rect.group(6)}"
    lines.append(line)

open(path, "w").write(text[:start] + "\n".join(lines) + text[end:])
print(f"abstract_clip: {path}, blockages clipped at the die, {' '.join(sorted(pin_layers))} clear below {clear} um")
