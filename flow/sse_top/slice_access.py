#!/usr/bin/env python3
# =============================================================================
# slice_access.py : slice abstract with pin access on its spine edge
# =============================================================================

import re
import sys

source, target, clear = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
start = text.index("  OBS")
end = text.index("  END", start)

# The slice abstract blocks M1 to M6 over its core and 0.096 um past the
# spine edge, over its own pins, which leaves the top's detailed router no
# access point. Every blockage is clipped at the edge, and M5, the pin
# layer, is kept clear up to the height given.
def clip(block):
    layer = None
    lines = []
    for line in block.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)
        if rect and layer and layer.startswith("M"):
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            y0 = max(y0, clear if layer == "M5" else 0.0)
            line = f"{rect.group(1)}{x0:g} {y0:g} {x1:g} {y1:g}{rect.group(6)}"
        lines.append(line)
    return "\n".join(lines) + "\n"

open(target, "w").write(text[:start] + clip(text[start:end]) + text[end:])
