#!/usr/bin/env python3
"""Floorplan picture of a placed or routed block: SRAM macros labelled, standard cells by half, no wires."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TRANSMIT = {"u_chi_ingress", "u_tx_stage", "u_tx_arb", "u_tx_pack", "u_replay", "u_tx_frame", "u_gate_tx"}
RECEIVE = {"u_rx_check", "u_rx_queue", "u_chi_egress", "u_gate_rx", "u_gate_queue"}
CONTROL = {"u_link_ctrl", "u_regs", "u_reg_port", "u_core_reset", "u_port_reset", "u_core_ready"}
CLOCK_TREE = re.compile(r"^(clkbuf_|clkcluster_|clkleaf_|clkload)")
NOT_DRAWN = re.compile(r"^(FILLER_|TAP_|PHY_)")
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")
PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

MACRO_LABELS = [
    (re.compile(r"^u_replay\.g_ram\[(\d+)\]"), "replay {0}", "transmit"),
    (re.compile(r"^u_tx_stage\.g_dat_ram\[(\d+)\]"), "staging {0}", "transmit"),
    (re.compile(r"^u_rx_queue\.g_dat\[(\d+)\]"), "DAT {0}", "receive"),
    (re.compile(r"^u_rx_queue\.g_req\[(\d+)\]"), "REQ {0}", "receive"),
    (re.compile(r"^u_rx_queue\.u_snp_(low|high)"), "SNP {0}", "receive"),
    (re.compile(r"^u_rx_queue\.u_rsp"), "RSP", "receive"),
]

# Nets wider than this (clocks, resets, scan enable, wide enables) carry no vote
VOTING_FANOUT = 24

# colours by layer
COLOURS = {
    "macro_transmit": 0xf7dcc6,
    "macro_receive": 0xd2e1f3,
    "transmit": 0xe07b39,
    "receive": 0x3b78c4,
    "control": 0x4e9a4e,
    "other": 0xb0b0b0,
    "ink": 0x202020,
}
LEGEND = [
    ("transmit", "transmit cells"),
    ("receive", "receive cells"),
    ("control", "link control, registers"),
    ("other", "clock tree, unassigned"),
    ("macro_transmit", "replay, DAT staging SRAM"),
    ("macro_receive", "receive queue SRAM"),
]


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    die = None
    components = {}
    nets = []
    section = None
    statement = ""
    connecting = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", stripped)][:4]
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section == "components":
                statement += " " + stripped
                if stripped.endswith(";"):
                    match = PLACEMENT.match(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                    statement = ""
            elif section == "nets":
                # connections come before the first '+', the routing after it
                if stripped.startswith("- "):
                    nets.append([])
                    connecting = True
                if not connecting:
                    continue
                head, plus, _ = stripped.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[-1].append((instance.replace("\\", ""), pin))
                if plus or stripped.endswith(";"):
                    connecting = False
    if die is None or not components or not nets:
        fail(f"{path} has no DIEAREA, COMPONENTS or NETS")
    return die, components, nets


def unit_half(unit):
    if unit in TRANSMIT:
        return "transmit"
    if unit in RECEIVE:
        return "receive"
    if unit in CONTROL:
        return "control"
    return None


# Flat synthesis names a register after the top-level signal that it drives, so each such
# signal takes the half of the instance whose output it is
def signal_halves(rtl_dir, top):
    with open(os.path.join(rtl_dir, f"{top}.sv")) as source:
        text = source.read()
    instances = re.findall(r"^\s*(clb_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);", text, re.S | re.M)
    if not instances:
        fail(f"no instances in {top}.sv")
    drivers = {}
    readers = collections.defaultdict(set)
    for module, instance, body in instances:
        directions = {}
        with open(os.path.join(rtl_dir, f"{module}.sv")) as source:
            for line in source:
                match = re.match(r"\s*(input|output)\b.*?(\w+)\s*,?\s*(//.*)?$", line)
                if match:
                    directions[match.group(2)] = match.group(1)
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body):
            if directions.get(port) == "output":
                drivers[signal] = instance
            else:
                readers[signal].add(instance)
    halves = {signal: unit_half(instance) for signal, instance in drivers.items()}
    for signal, instances_reading in readers.items():
        found = {unit_half(instance) for instance in instances_reading}
        if signal not in halves and len(found) == 1:
            halves[signal] = found.pop()
    return halves


def named_half(name, signals):
    if CLOCK_TREE.match(name):
        return "other"
    if name.startswith("u_"):
        return unit_half(name.split(".")[0])
    match = re.match(r"^([A-Za-z_]\w*)(\[|\$|$)", name)
    return signals.get(match.group(1)) if match else None


# Most cells of a flat netlist have no hierarchical name. Each takes the half that most of
# its neighbours on narrow nets have, round by round from the named cells and the ports.
def classify(components, nets, signals):
    halves = {}
    for name, (master, *_) in components.items():
        if master not in MACROS and not NOT_DRAWN.match(name):
            half = named_half(name, signals)
            if half:
                halves[name] = half

    neighbours = collections.defaultdict(list)
    for net in nets:
        if len(net) > VOTING_FANOUT:
            continue
        ends = []
        for instance, pin in net:
            if instance == "PIN":
                ends.append(("PIN", signals.get(re.sub(r"\[.*", "", pin))))
            elif instance in components and not NOT_DRAWN.match(instance):
                ends.append((instance, None))
        for instance, _ in ends:
            if instance != "PIN" and components[instance][0] not in MACROS:
                neighbours[instance].extend(end for end in ends if end[0] != instance)

    while True:
        settled = {}
        for name, ends in neighbours.items():
            if name in halves:
                continue
            votes = collections.Counter()
            for other, port_half in ends:
                half = port_half if other == "PIN" else halves.get(other)
                if half in ("transmit", "receive", "control"):
                    votes[half] += 1
            ranked = votes.most_common(2)
            if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
                settled[name] = ranked[0][0]
        if not settled:
            return halves
        halves.update(settled)


def macro_label(name):
    for pattern, label, half in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups()), half
    fail(f"macro {name} has no label")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="clb")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
    sizes = lef_sizes(lefs + [os.path.join(kit, f"{name}.lef") for name in MACROS])

    die, components, nets = read_def(args.def_file)
    signals = signal_halves(args.rtl, args.top)
    halves = classify(components, nets, signals)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLOURS)}
    font = db.TextGenerator.default_generator()

    def words(string, height_um):
        return font.text(string, layout.dbu, height_um / font.dheight(), False, 0.06)

    def frame(box):
        top.shapes(layers["ink"]).insert(db.Region(box) - db.Region(box.enlarged(-300, -300)))

    # cells
    counts = collections.Counter()
    macros = []
    for name, (master, x, y, orient) in components.items():
        if NOT_DRAWN.match(name):
            continue
        if master not in sizes:
            fail(f"{master} of {name} is in none of the LEFs")
        width, height = (round(size / layout.dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in MACROS:
            macros.append((name, box))
        else:
            half = halves.get(name, "other")
            counts[half] += 1
            top.shapes(layers[half]).insert(box)

    # macros
    for name, box in macros:
        label, half = macro_label(name)
        top.shapes(layers["macro_" + half]).insert(box)
        frame(box)
        text = words(label, 3.0).transformed(db.Trans(db.Trans.R90))
        text.move(box.center().x - text.bbox().center().x, box.center().y - text.bbox().center().y)
        top.shapes(layers["ink"]).insert(text)

    # outline and edges
    left, bottom, right, upper = die
    frame(db.Box(left, bottom, right, upper))
    captions = [
        ("receive half, CHI to mesh", left + (right - left) // 4, upper + 3000, "above"),
        ("transmit half, CHI from mesh", left + 3 * (right - left) // 4, upper + 3000, "above"),
        ("PHY on the south edge", (left + right) // 2, bottom - 3000, "below"),
    ]
    for string, centre, edge, side in captions:
        text = words(string, 3.6)
        shift = edge - text.bbox().bottom if side == "above" else edge - text.bbox().top
        text.move(centre - text.bbox().center().x, shift)
        top.shapes(layers["ink"]).insert(text)

    # legend, two rows of three under the die
    for index, (layer, string) in enumerate(LEGEND):
        key_x = left + (index % 3) * (right - left) // 3
        key_y = bottom - 15000 - (index // 3) * 7000
        swatch = db.Box(key_x, key_y, key_x + 4500, key_y + 4500)
        top.shapes(layers[layer]).insert(swatch)
        if layer.startswith("macro"):
            frame(swatch)
        text = words(string, 3.2)
        text.move(key_x + 6500 - text.bbox().left, key_y + 2250 - text.bbox().center().y)
        top.shapes(layers["ink"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = COLOURS[key]
        properties.frame_color = COLOURS[key]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    bounds = top.bbox().enlarged(3000, 3000)
    height = round(args.width * bounds.height() / bounds.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, bounds.to_dtype(layout.dbu), False)

    shares = ", ".join(f"{half} {count}" for half, count in sorted(counts.items()))
    print(f"wrote {args.out}, {args.width} x {height} px, {len(macros)} macros, standard cells: {shares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
