"""Test layouts for the short-edge deck (signoff/short_edges.drc).

    short_edges_cases.py write FOLDER          writes FOLDER/bad.gds and FOLDER/good.gds
    short_edges_cases.py judge FOLDER          reads FOLDER/bad.lyrdb and FOLDER/good.lyrdb

bad.gds holds, for each rule of the deck, one pair of shapes 1 nm closer than the rule allows,
each in a square of its own; good.gds holds the same pairs at exactly the rule's spacing.
judge passes only if every rule marks its own square in bad.gds, no rule marks another rule's
square, and good.gds has no marker at all.
"""

import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYERS = {1: 19, 2: 20, 3: 30, 8: 80, 9: 90}
SQUARE = 5000  # nm between the cases' origins


def pairs(n):
    """(rule, spacing in nm, two shapes as a function of the gap) for metal n."""
    if n <= 3:
        return [
            # an 18 nm tip against the long side of a tall shape
            (f"M{n}.S.2", 25, lambda g: [(0, 0, 200, 18), (200 + g, -100, 300 + g, 118)]),
            # two 30 nm tips
            (f"M{n}.S.3", 27, lambda g: [(0, 0, 200, 30), (200 + g, 0, 400 + g, 30)]),
            # two 18 nm tips
            (f"M{n}.S.4", 31, lambda g: [(0, 0, 200, 18), (200 + g, 0, 400 + g, 18)]),
            # an 18 nm tip against a 30 nm tip
            (f"M{n}.S.5", 31, lambda g: [(0, 0, 200, 18), (200 + g, -6, 400 + g, 24)]),
        ]
    return [
        # a 50 nm tip against the long side of a wide shape
        (f"M{n}.S.2", 43, lambda g: [(0, 0, 1000, 50), (1000 + g, -500, 2000 + g, 550)]),
        # two 50 nm tips
        (f"M{n}.S.3", 46, lambda g: [(0, 0, 1000, 50), (1000 + g, 0, 2000 + g, 50)]),
        # a 70 nm tip against the long side of a wide shape
        (f"M{n}.S.4", 60, lambda g: [(0, 0, 1000, 70), (1000 + g, -500, 2000 + g, 570)]),
    ]


def write(folder):
    folder.mkdir(parents=True, exist_ok=True)
    cases = []
    for name, closer in (("bad", 1), ("good", 0)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("cases")
        at = 0
        for n, gds in LAYERS.items():
            layer = layout.layer(gds, 0)
            for rule, spacing, shapes in pairs(n):
                x = at * SQUARE
                for x0, y0, x1, y1 in shapes(spacing - closer):
                    top.shapes(layer).insert(db.Box(x + x0, y0, x + x1, y1))
                if name == "bad":
                    cases.append({"rule": rule, "square": [x - SQUARE / 2, -SQUARE / 2, x + SQUARE / 2, SQUARE / 2]})
                at += 1
        layout.write(str(folder / f"{name}.gds"))
    (folder / "cases.json").write_text(json.dumps(cases, indent=1))
    print(f"wrote {len(cases)} cases to {folder}/bad.gds and good.gds")


def markers(path):
    root = ElementTree.parse(path).getroot()
    rules = [entry.findtext("name") for entry in root.iterfind(".//categories/category")]
    found = []
    for item in root.iterfind("items/item"):
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x) * 1000, float(y) * 1000) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
        if not points:
            raise SystemExit(f"{path}: a marker of {item.findtext('category')} has no place: {text!r}")
        found.append((item.findtext("category").strip("'\""), points))
    return rules, found


def judge(folder):
    cases = json.loads((folder / "cases.json").read_text())
    rules, bad = markers(folder / "bad.lyrdb")
    faults = []
    if missing := sorted({case["rule"] for case in cases} - set(rules)):
        faults.append(f"the deck declares no rule {', '.join(missing)}")

    def inside(points, square):
        return all(square[0] <= x <= square[2] and square[1] <= y <= square[3] for x, y in points)

    for case in cases:
        hits = [rule for rule, points in bad if inside(points, case["square"])]
        if case["rule"] not in hits:
            faults.append(f"{case['rule']}: no marker on its pair 1 nm too close")
        if others := sorted(set(hits) - {case["rule"]}):
            faults.append(f"{case['rule']}: its pair also marked by {', '.join(others)}")
    _, good = markers(folder / "good.lyrdb")
    faults += [f"{rule}: a marker on a pair at exactly its spacing" for rule, _ in good]
    for fault in faults:
        print("FAIL", fault)
    print(f"short-edge deck: {len(cases)} rules, {len(bad)} markers on the pairs too close, "
          f"{len(good)} on the pairs at the limit: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "judge"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "write":
        write(Path(sys.argv[2]))
    else:
        sys.exit(judge(Path(sys.argv[2])))
