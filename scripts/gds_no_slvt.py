#!/usr/bin/env python3
import re
import sys

import klayout.db


def main():
    if len(sys.argv) != 2:
        print("usage: gds_no_slvt.py LAYOUT.gds")
        return 1
    path = sys.argv[1]
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"gds_no_slvt: cannot read {path}: {error}")
        return 1

    names = sorted(layout.cell(index).name for index in range(layout.cells()))
    standard = [name for name in names if re.search(r"_ASAP7_75t_[A-Z]+$", name)]
    slvt = [name for name in names if name.endswith("_SL")]
    by_vt = {}
    for name in standard:
        vt = name.rsplit("_", 1)[1]
        by_vt[vt] = by_vt.get(vt, 0) + 1
    summary = ", ".join(f"{count} {vt}" for vt, count in sorted(by_vt.items()))
    print(f"gds_no_slvt: {path}: {len(names)} cells, standard cells by vt: {summary or 'none'}")

    # A layout without standard cells was not merged, so it proves nothing.
    if not standard:
        print("gds_no_slvt: FAIL, no standard cells in the layout")
        return 1
    if slvt:
        print(f"gds_no_slvt: FAIL, {len(slvt)} SLVT cells: {' '.join(slvt[:10])}")
        return 1
    others = [name for name in standard if not re.search(r"_(R|L)$", name)]
    if others:
        print(f"gds_no_slvt: FAIL, {len(others)} cells neither RVT nor LVT: {' '.join(others[:10])}")
        return 1
    print("gds_no_slvt: PASS, no SLVT cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
