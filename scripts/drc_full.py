"""The kit's KLayout deck on every part of the die.

    drc_full.py GDS TOP FOLDER JOBS KNOWN
    drc_full.py case GDS                   writes a bad input: an M7 and an M8 strap crossing,
                                           with a V7 via whose cut stands 4 nm out of the M8

Sign-off runs the flow's ASAP7 deck on a sample of the die's 10 um windows, drawn towards
the squares that hold more signal wires, so squares of supply grid over the macros are seldom
read. This script cuts the whole die into tiles of TILE_UM, writes each with every shape that
touches it and a margin of MARGIN_UM around it (flattened), and runs the deck on each, JOBS at a
time on one thread each. A marker counts in the tile whose own square it touches; a marker
that two tiles both count is counted once.

KNOWN lists rules, one a line with its reason, whose markers lie in the kit's cells and their
abutment, in wire rules that the technology LEF does not give the router, or in the via arrays
of the flow's supply grid. Their markers are counted, not judged. Every other rule must have
no marker on the whole die. The deck's rule list is read from its own output: a tile whose
report declares no rules, or whose log lacks the deck's last line, fails the run.

Writes FOLDER/markers.txt (rule and box in um of every marker) and FOLDER/summary.txt.
"""

import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TILE_UM, MARGIN_UM = 25.0, 1.2
DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"


def run_time_deck(folder):
    """The deck's text as a plain script, with its tiling, deep mode and thread count taken out
    so that each tile runs flat on one thread; a last line marks a finished run."""
    text = ElementTree.parse(DECK).findtext("text")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    deck = folder / "deck.drc"
    deck.write_text(text + '\nputs "DECK FINISHED"\n')
    return deck


def cut(layout, top, zone, path):
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    box = zone.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_touching(index, box))
        if not region.is_empty():
            cell.shapes(part.layer(info.layer, info.datatype)).insert(region)
    part.write(str(path))


def markers(report):
    root = ElementTree.parse(report).getroot()
    rules = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    found = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, p)) for p in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            raise RuntimeError(f"{report}: a marker of {rule} has no place")
        xs, ys = zip(*points)
        found.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return rules, found


def rule_name(name):
    """The deck leaves one rule's name blank (its text names M1.S.2), writes some names twice
    (LIG.LISD.S.7LIG.LISD.S.7), and runs one name into its text (V7.AUX.1V7.AUX.1 : ...)."""
    name = (name.strip() or "M1.S.2").split(" :")[0]
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def main(gds, top_name, folder, jobs, known_file):
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    gds = str(Path(gds).resolve())
    known = {}
    for line in Path(known_file).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rule, _, reason = line.partition(" ")
            if not reason.strip():
                raise SystemExit(f"{known_file}: {rule} has no reason")
            known[rule] = reason.strip()
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"{gds} has no cell {top_name}")
    outline = top.dbbox()
    columns = int(-(-outline.width() // TILE_UM))
    lines = int(-(-outline.height() // TILE_UM))
    deck = run_time_deck(folder)
    tiles = []
    for i in range(columns):
        for j in range(lines):
            own = db.DBox(outline.left + i * TILE_UM, outline.bottom + j * TILE_UM,
                          min(outline.right, outline.left + (i + 1) * TILE_UM), min(outline.top, outline.bottom + (j + 1) * TILE_UM))
            path = folder / f"tile_{i}_{j}.gds"
            cut(layout, top, own.enlarged(MARGIN_UM, MARGIN_UM), path)
            tiles.append((own, path))
    print(f"{len(tiles)} tiles of {TILE_UM} um with {MARGIN_UM} um margins on a die of {outline.width()} x {outline.height()} um")

    def run(tile):
        own, path = tile
        report, log = path.with_suffix(".lyrdb"), path.with_suffix(".log")
        argv = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
        with open(log, "w") as out:
            status = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT).returncode
        if status or "DECK FINISHED" not in log.read_text():
            raise RuntimeError(f"the deck stopped early on {path.name} (exit {status}); see {log}")
        if not report.exists():
            raise RuntimeError(f"the deck wrote no report for {path.name}; see {log}")
        rules, found = markers(report)
        if not rules:
            raise RuntimeError(f"{report} declares no rule")
        return {rule_name(rule) for rule in rules}, [(rule_name(rule), box) for rule, box in found if db.DBox(*box).touches(own)]

    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(run, tiles))
    rules = set.union(*(r for r, _ in results))
    found = sorted({(rule, tuple(round(v, 4) for v in box)) for _, f in results for rule, box in f})
    if unknown := sorted(set(known) - rules):
        raise SystemExit(f"{known_file} names rules that the deck does not have: {', '.join(unknown)}")
    counts = {}
    for rule, _ in found:
        counts[rule] = counts.get(rule, 0) + 1
    (folder / "markers.txt").write_text("".join(f"{rule} {' '.join(map(str, box))}\n" for rule, box in found))
    judged = {rule: n for rule, n in counts.items() if rule not in known}
    text = [f"kit deck on the whole die: {len(rules)} rules, {len(tiles)} tiles"]
    text += [f"  {rule:22s} {n:7d}  {'counted: ' + known[rule] if rule in known else 'FAIL'}" for rule, n in sorted(counts.items())]
    for rule, n in sorted(judged.items()):
        first = next(box for r, box in found if r == rule)
        text.append(f"FAIL {rule}: {n} markers, the first at ({first[0]}, {first[1]}) um")
    text.append(f"{sum(judged.values())} markers in judged rules, {sum(counts.values()) - sum(judged.values())} in counted ones: "
                f"{'FAIL' if judged else 'PASS'}")
    (folder / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if judged else 0


def bad_case(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    m7, v7, m8 = (layout.layer(n, 0) for n in (70, 75, 80))
    top.shapes(m7).insert(db.Box(0, 0, 544, 3000))
    top.shapes(m8).insert(db.Box(-500, 1000, 1100, 2600))
    top.shapes(v7).insert(db.Box(100, 2572, 132, 2604))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "case":
        sys.exit(bad_case(sys.argv[2]))
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]))
