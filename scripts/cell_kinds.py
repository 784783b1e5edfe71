"""Standard cells of a database by kind: count and area.

    openroad -python -no_init -no_splash -exit scripts/cell_kinds.py DATABASE.odb

Kinds: registers, clock gates, clock buffers (cells that drive a clock net), hold buffers
(holdN), other buffers and inverters, logic, and taps, decaps and fill. Macros are left out.
"""

import re
import sys

import odb

KINDS = ["registers", "clock gates", "clock buffers", "hold buffers", "buffers and inverters",
         "logic", "taps, decaps and fill"]


def kind_of(inst, master):
    name = master.getName()
    if re.match(r"^(TAPCELL|DECAP|FILLER)", name):
        return "taps, decaps and fill"
    if re.match(r"^(SDF|DFF|ASYNC)", name):
        return "registers"
    if name.startswith("ICG"):
        return "clock gates"
    drives_clock = any(iterm.isOutputSignal() and iterm.getNet() and iterm.getNet().getSigType() == "CLOCK"
                       for iterm in inst.getITerms())
    if drives_clock:
        return "clock buffers"
    if re.match(r"^hold\d+$", inst.getName()):
        return "hold buffers"
    if re.match(r"^(BUF|INV|HB)", name):
        return "buffers and inverters"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_kinds.py DATABASE.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    count = dict.fromkeys(KINDS, 0)
    area = dict.fromkeys(KINDS, 0.0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = kind_of(inst, master)
        count[kind] += 1
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    if not count["registers"]:
        sys.exit(f"no registers in {sys.argv[1]}")
    cells = sum(count[kind] for kind in KINDS[:-1])
    cell_area = sum(area[kind] for kind in KINDS[:-1])
    print(f"cell kinds: {sys.argv[1]}")
    print(f"{'kind':24s} {'cells':>7s} {'area um2':>10s}")
    for kind in KINDS:
        print(f"{kind:24s} {count[kind]:7d} {area[kind]:10.1f}")
    print(f"{'cells without fill':24s} {cells:7d} {cell_area:10.1f}")


if __name__ == "__main__":
    main()
