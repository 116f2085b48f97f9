#!/usr/bin/env python3
"""Draw where the ECO's cells stand: die, macros and the new cells of a DEF, as a PNG.

usage: eco_cells_picture.py LAYOUT.def MACRO.lef... OUT.png"""
import re
import subprocess
import sys

SCALE = 4.0
PATTERN = re.compile(r"^(eco_refusal|u_csr\.u_refusal\.)")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, lef_paths, out = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    macros = []
    cells = []
    for entry in section.split(";"):
        found = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry, re.S)
        if not found:
            continue
        name, master, x, y = found.groups()
        name = name.replace("\\", "")
        if master in sizes:
            macros.append((float(x) / units, float(y) / units) + sizes[master])
        elif PATTERN.match(name):
            cells.append((float(x) / units, float(y) / units))
    if not cells:
        sys.exit(f"eco cells picture: no cell of the ECO in {def_path}")
    width = int((die[2] - die[0]) * SCALE)
    height = int((die[3] - die[1]) * SCALE)
    draw = ["fill white stroke black rectangle 0,0 %d,%d" % (width - 1, height - 1), "fill #b0b0b0 stroke #808080"]
    for x, y, w, h in macros:
        draw.append("rectangle %d,%d %d,%d" % (x * SCALE, height - (y + h) * SCALE, (x + w) * SCALE, height - y * SCALE))
    draw.append("fill #d00000 stroke none")
    for x, y in cells:
        draw.append("rectangle %d,%d %d,%d" % (x * SCALE - 1, height - y * SCALE - 2, x * SCALE + 2, height - y * SCALE + 1))
    subprocess.run(["convert", "-size", f"{width}x{height}", "xc:white", "-draw", " ".join(draw), out], check=True)
    print(f"eco cells picture: {len(cells)} cells of the ECO, {len(macros)} macros, written to {out}")


main()
