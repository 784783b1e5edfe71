#!/usr/bin/env python3
"""Sign-off report of one run for the integrator, with every figure parsed from the run's own reports."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

SCRIPT = "scripts/signoff_report.py"
CORNERS = ("ss", "ff")
FIGURE_HEADER = "figure name corner value unit limit verdict note"
PORT_CLOCK_HEADER = ["clock", "corner", "mean_ps", "min_ps", "max_ps", "registers"]
ITEM_TEXT = re.compile(r"^(-?\d[\d.eE+-]*) (ns|ps|%) \((at most|at least) (-?\d[\d.eE+-]*)\)(?:,\s*(.*))?$")
MACRO_PIN = re.compile(r"\bu_macro/")

CLOCK_ROWS = [
    ("clk insertion delay, flops", "clk_insertion_max_flops"),
    ("clk insertion delay, flops and SRAM pins", "clk_insertion_max_flops_srams"),
    ("clk skew, flops", "clk_skew_flops"),
    ("clk skew, flops and SRAM pins", "clk_skew_flops_srams"),
    ("reg_clk insertion delay", "reg_clk_insertion_max_flops"),
    ("reg_clk skew", "reg_clk_skew_flops"),
]
MEAN_ARRIVALS = [("clk", "clk_mean_arrival"), ("reg_clk", "reg_clk_mean_arrival")]
CELL_FIGURES = ["hold_share", "slvt_share", "outline_ratio", "utilization", "cells", "hold_cells",
                "cell_area", "hold_area", "macro_area", "die_width", "die_height"]

# how each measurement script compares a figure with its limit
CELL_BOUNDS = {"hold_share": "under", "slvt_share": "at most", "outline_ratio": "exactly"}

GOAL_LABELS = {
    "bench_tx_frames_per_cycle": "frames sent per cycle, workload run",
    "bench_rx_frames_per_cycle": "frames received per cycle, workload run",
    "bench_max_tx_latency_cycles": "CHI input register to PHY, cycles, worst run",
    "bench_max_rx_latency_cycles": "PHY to CHI output, cycles, worst run",
    "die_area_um2": "die area",
}


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Sources:
    """Every file read, with its digest, for the table at the end."""

    def __init__(self):
        self.files = []

    def lines(self, path, role):
        if not os.path.isfile(path):
            raise ReportError(f"{path}: missing file")
        self.files.append((role, path, sha256(path)))
        with open(path) as text:
            return text.read().splitlines()


def number(path, item, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: {item}: cannot parse '{text}' as a number") from None


# measurement reports of make measure

def read_figures(path, lines, corner):
    if FIGURE_HEADER not in lines:
        raise ReportError(f"{path}: no figure table")
    figures = {}
    parasitics = None
    start = lines.index(FIGURE_HEADER) + 1
    for count, line in enumerate(lines[start:], start + 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 3 and words[0] == "parasitics" and words[1] == corner:
            parasitics = words[2]
            continue
        if len(words) != 8 or words[0] != "figure" or words[2] != corner or words[6] not in ("PASS", "MISS", "-"):
            raise ReportError(f"{path}: line {count}: cannot parse '{line}'")
        name = words[1]
        if name in figures:
            raise ReportError(f"{path}: line {count}: {name} given twice")
        try:
            value = float(words[3])
            limit = None if words[5] == "-" else float(words[5])
        except ValueError:
            raise ReportError(f"{path}: line {count}: cannot parse '{line}'") from None
        figures[name] = {"value": value, "unit": words[4], "limit": limit, "verdict": words[6],
                         "estimate": words[7] == "estimate"}
    return figures, parasitics


def header_value(path, lines, key):
    for line in lines:
        if line.startswith(key + " "):
            return line[len(key):].strip()
    raise ReportError(f"{path}: no '{key}' line")


def read_clock_report(sources, folder, corner, limits):
    path = os.path.join(folder, f"clock_{corner}.rpt")
    lines = sources.lines(path, "clock tree, make measure")
    figures, parasitics = read_figures(path, lines, corner)
    if parasitics != "extracted":
        raise ReportError(f"{path}: parasitics are '{parasitics}', not extracted from the routed layout")
    for _, name in CLOCK_ROWS + MEAN_ARRIVALS:
        if name not in figures:
            raise ReportError(f"{path}: no figure {name}")
    for name, figure in figures.items():
        if figure["limit"] is None:
            continue
        key = "skew_ps" if "_skew_" in name else "insertion_delay_ps"
        if figure["limit"] != limits[key]:
            raise ReportError(f"{path}: {name} has the limit {figure['limit']:g}, clock_report.tcl sets "
                              f"{limits[key]:g}, so the report was made with other limits")
        if (figure["value"] <= figure["limit"]) != (figure["verdict"] == "PASS"):
            raise ReportError(f"{path}: {name} {figure['value']} against {figure['limit']:g} "
                              f"is not {figure['verdict']}")
    return {"path": path, "figures": figures, "database": header_value(path, lines, "database")}


def read_cell_report(sources, folder, limits):
    path = os.path.join(folder, "cells.rpt")
    lines = sources.lines(path, "cells and outline, make measure")
    figures, _ = read_figures(path, lines, "-")
    for name in CELL_FIGURES:
        if name not in figures:
            raise ReportError(f"{path}: no figure {name}")
    for name, bound in CELL_BOUNDS.items():
        figure = figures[name]
        if figure["limit"] != limits[name]:
            raise ReportError(f"{path}: {name} has the limit {figure['limit']}, cell_report.tcl sets "
                              f"{limits[name]:g}, so the report was made with other limits")
        value, limit = figure["value"], figure["limit"]
        met = {"under": value < limit, "at most": value <= limit, "exactly": abs(value - limit) < 0.001}[bound]
        if met != (figure["verdict"] == "PASS"):
            raise ReportError(f"{path}: {name} {value} against {limit:g} is not {figure['verdict']}")
    match = re.match(r"^(\d+) standard cells, (\d+) macros;", header_value(path, lines, "cells"))
    if not match:
        raise ReportError(f"{path}: cannot parse the 'cells' line")
    return {"path": path, "figures": figures, "macros": int(match.group(2)),
            "database": header_value(path, lines, "database")}


# power ratio of make power-ratio

def read_power_ratio(sources, folder, limit):
    path = os.path.join(folder, "ratio.rpt")
    lines = sources.lines(path, "idle-to-full power, make power-ratio")
    patterns = {
        "database": r"^database\s+(\S+) \((.+)\)$",
        "corner": r"^corner\s+(\S+), (.+)$",
        "cells": r"^standard cells\s+(\d+\.\d+)\s+(\d+\.\d+)$",
        "macros": r"^SRAM macros, estimate\s+(\d+\.\d+)\s+(\d+\.\d+)$",
        "ratio": r"^ratio\s+(\d+\.\d+) \(limit (\d+\.\d+)\)$",
        "idle": r"^idle window: (.+)$",
    }
    found = {}
    for key, pattern in patterns.items():
        matches = [re.match(pattern, line) for line in lines]
        matches = [match for match in matches if match]
        if len(matches) != 1:
            raise ReportError(f"{path}: {'no' if not matches else 'more than one'} '{key}' line")
        found[key] = matches[0].groups()
    failures = [line for line in lines if line.startswith("FAIL")]
    verdict = next((line for line in reversed(lines) if line.strip()), "")
    if failures or verdict not in ("PASS", "MISS"):
        raise ReportError(f"{path}: the power ratio did not run to a figure: {failures or verdict}")
    ratio = number(path, "ratio", found["ratio"][0])
    report_limit = number(path, "ratio", found["ratio"][1])
    if report_limit != limit:
        raise ReportError(f"{path}: limit {report_limit:g}, power.mk sets {limit:g}, "
                          "so the report was made with another limit")
    if (ratio <= limit) != (verdict == "PASS"):
        raise ReportError(f"{path}: ratio {ratio} against {limit:g} is not {verdict}")
    return {
        "path": path,
        "stage": found["database"][0],
        "kind": found["database"][1],
        "corner": found["corner"][0],
        "idle": number(path, "standard cells", found["cells"][0]),
        "full": number(path, "standard cells", found["cells"][1]),
        "macro_idle": number(path, "SRAM macros", found["macros"][0]),
        "macro_full": number(path, "SRAM macros", found["macros"][1]),
        "ratio": ratio,
        "verdict": verdict,
    }


# port clock arrivals of the hand-off

def read_port_clocks(sources, folder, corner):
    path = os.path.join(folder, f"port_clock_{corner}.csv")
    lines = sources.lines(path, "port register clocks, hand-off")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != PORT_CLOCK_HEADER:
        raise ReportError(f"{path}: line 1: the header is not {','.join(PORT_CLOCK_HEADER)}")
    table = []
    for count, row in enumerate(rows[1:], 2):
        if len(row) != len(PORT_CLOCK_HEADER) or row[1].lower() != corner or not row[5].isdigit():
            raise ReportError(f"{path}: line {count}: cannot parse '{','.join(row)}'")
        values = [number(path, f"line {count}", text) for text in row[2:5]]
        table.append((row[0], corner.upper(), *values, int(row[5])))
    if not table:
        raise ReportError(f"{path}: no clock rows")
    return table


# sign-off report

class Signoff:
    def __init__(self, sources, path):
        lines = sources.lines(path, "sign-off report")
        try:
            self.data = json.loads("\n".join(lines))
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: cannot parse: {error}") from None
        self.path = path
        for key in ("verdict", "release", "not_run", "figures", "checks", "inputs"):
            if key not in self.data:
                raise ReportError(f"{path}: no '{key}'")

    def figure(self, name):
        if name not in self.data["figures"]:
            raise ReportError(f"{self.path}: no figure {name}")
        value = self.data["figures"][name]
        if not isinstance(value, (int, float)):
            raise ReportError(f"{self.path}: figure {name} is '{value}', not a number")
        return float(value)

    def check(self, name):
        if name not in self.data["checks"]:
            raise ReportError(f"{self.path}: no check {name}")
        return self.data["checks"][name]

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                return item
        raise ReportError(f"{self.path}: no item {check}:{name}")

    def bounded(self, check, name):
        item = self.item(check, name)
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{self.path}: {check}:{name}: cannot parse '{item.get('text')}'")
        value, unit, bound, limit, rest = match.groups()
        return {"value": float(value), "unit": unit, "bound": bound, "limit": float(limit),
                "rest": rest or "", "met": item.get("status") == "pass", "status": item.get("status")}


# limits set in the project's own scripts

def tcl_limits(root, name):
    path = os.path.join(root, "scripts", name)
    with open(path) as text:
        match = re.search(r"^set limits \[dict create ([^\]]+)\]", text.read(), re.M)
    if not match:
        raise ReportError(f"{path}: no 'set limits' line")
    words = match.group(1).split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}


def make_setting(root, name, variable):
    path = os.path.join(root, name)
    with open(path) as text:
        match = re.search(rf"^{variable}\s*\?=\s*(\S+)\s*$", text.read(), re.M)
    if not match:
        raise ReportError(f"{path}: no {variable} setting")
    return match.group(1)


def stamp_digest(sources, path, listed):
    for line in sources.lines(path, "make stamp"):
        words = line.split()
        if len(words) == 2 and words[1] == listed:
            return words[0]
    raise ReportError(f"{path}: no digest of {listed}")


# reStructuredText

def literal(text):
    return f"``{text}``" if text else "none"


def table(title, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    for row in cells:
        if not row[0]:
            raise ReportError(f"table '{title}': empty first cell")
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", rule]
    text.append("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for row in cells[1:]:
        text.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text + [""]


def verdict_word(met, estimate=False):
    return ("met" if met else "missed") + (", estimate" if estimate else "")


def percent(ratio):
    return f"{ratio * 100:.2f}%"


def shown(path, root):
    """A file's path from the root of its repository, so that the report names no folder of the
    build machine. A file outside this checkout is named from the root of the clone that holds
    it (a release clone's build folder), or from its build folder when no clone holds it."""
    path = os.path.abspath(path)
    top = os.path.abspath(root)
    if os.path.commonpath([path, top]) == top:
        return os.path.relpath(path, top)
    folder = os.path.dirname(path)
    while folder != os.path.dirname(folder):
        if os.path.exists(os.path.join(folder, ".git")):
            return os.path.relpath(path, folder)
        folder = os.path.dirname(folder)
    parts = path.split(os.sep)
    if "build" not in parts:
        raise ReportError(f"{path} lies in no repository and no build folder, so it can't be named "
                          "without the machine's own path")
    start = len(parts) - 1 - parts[::-1].index("build")
    return os.path.join(*parts[start:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run, as the records give it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--measure", default="build/clb/measure")
    parser.add_argument("--handoff", default="build/clb/handoff")
    parser.add_argument("--power", default="build/clb/power")
    parser.add_argument("--signoff-json", default="build/signoff/clb/report.json")
    parser.add_argument("--config", default="signoff/clb.toml")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--no-port-clocks", metavar="REASON",
                        help="leave out the port clock tables, and say why in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = build(args)
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"signoff_report: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(text).rstrip() + "\n")
    print(f"signoff_report: wrote {args.out} for run {args.run}")
    return 0


def build(args):
    if not args.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", args.commit):
        raise ReportError(f"run '{args.run}' or commit '{args.commit}' is not usable")
    sources = Sources()
    run = f"run {args.run}, commit {args.commit}"

    # limits
    config_path = os.path.join(args.root, args.config)
    with open(config_path, "rb") as data:
        config = tomllib.load(data)
    limits_path = os.path.join(args.root, config["include"])
    with open(limits_path, "rb") as data:
        lock = tomllib.load(data)
    clock_limits = tcl_limits(args.root, "clock_report.tcl")
    cell_limits = tcl_limits(args.root, "cell_report.tcl")
    power_limit = float(make_setting(args.root, "mk/power.mk", "POWER_LIMIT"))
    with open(os.path.join(args.root, "scripts", "check_floorplan.tcl")) as text:
        match = re.search(r"^set target_utilization (\S+)", text.read(), re.M)
    if not match:
        raise ReportError("scripts/check_floorplan.tcl: no target_utilization")
    start_utilization = float(match.group(1))
    if "ir_drop_pct" not in lock.get("limits", {}):
        raise ReportError(f"{limits_path}: no ir_drop_pct")
    clk_entry = next((entry for entry in lock.get("timing", {}).get("clock", [])
                      if "clk" in entry.get("name", []) and "func" in entry.get("modes", [])), None)
    if clk_entry is None or len(clk_entry.get("uncertainty_ns", [])) != 2:
        raise ReportError(f"{limits_path}: no uncertainty for clk in func")

    # reports of the run
    signoff = Signoff(sources, args.signoff_json)
    clocks = {corner: read_clock_report(sources, args.measure, corner, clock_limits) for corner in CORNERS}
    cells = read_cell_report(sources, args.measure, cell_limits)
    power = read_power_ratio(sources, args.power, power_limit)
    port_clocks = None
    if args.no_port_clocks is None:
        port_clocks = [row for corner in CORNERS for row in read_port_clocks(sources, args.handoff, corner)]

    # one database behind every report
    odb = config["files"]["odb"]
    digests = {"sign-off": signoff.data["inputs"].get(odb)}
    if digests["sign-off"] is None:
        raise ReportError(f"{args.signoff_json}: no digest of {odb} among the inputs")
    final_stamp = os.path.join(args.handoff, "final.stamp")
    digests["make measure"] = stamp_digest(sources, final_stamp, odb)
    measure_stamp = stamp_digest(sources, os.path.join(args.measure, "settings.stamp"),
                                 os.path.join(os.path.dirname(odb), "handoff", "final.stamp"))
    if measure_stamp != sha256(final_stamp):
        raise ReportError(f"{args.measure}/settings.stamp: the reports follow another {final_stamp}")
    power_odb = os.path.join(os.path.dirname(odb), power["stage"] + ".odb")
    digests["make power-ratio"] = stamp_digest(sources, os.path.join(args.power, power["stage"], "netlist.stamp"),
                                               power_odb)
    if len(set(digests.values())) != 1:
        listed = ", ".join(f"{name} {digest[:12]}" for name, digest in digests.items())
        raise ReportError(f"the reports come from different databases: {listed}")
    for report in list(clocks.values()) + [cells]:
        if report["database"] != odb:
            raise ReportError(f"{report['path']}: database {report['database']}, not {odb}")

    period = signoff.figure("period_clk_ns")
    kit = lock.get("kit", "")
    if not kit:
        raise ReportError(f"{limits_path}: no kit")
    text = ["Inula-CLB sign-off report", "=" * len("Inula-CLB sign-off report"), ""]
    text += [f"Generated by ``{SCRIPT}`` from the reports of run {args.run} at commit {args.commit}. "
             "It is written again for each run and never edited by hand.", ""]
    text += ["Inula-CLB is the coherent die-to-die link bridge of a server compute chiplet. It is a CHI node "
             "towards the mesh on its north edge and sends and receives one 512-bit frame per cycle through "
             f"the die-to-die PHY on its south edge. The block is built flat in {kit.upper()} at "
             f"{1.0 / period:.1f} GHz with {cells['macros']} SRAM macros, and this report gives the routed "
             "block's figures that the hand-off views do not carry.", ""]

    failed = [name for name, check in signoff.data["checks"].items() if check.get("status") == "fail"]
    verdict = f"Sign-off of this run ended in SIGNOFF {signoff.data['verdict']}"
    if signoff.data["release"]:
        verdict += " as a release run."
    else:
        verdict += ", run without ``--release``, so this is not a release report."
    if failed:
        verdict += f" The failed checks are {', '.join(failed)}, as the table of sign-off checks lists."
    if signoff.data["not_run"]:
        verdict += f" Not run: {', '.join(signoff.data['not_run'])}."
    text += [verdict, ""]
    macro_mw = lock.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise ReportError(f"{limits_path}: no [power.macro_mw]")
    text += ["Figures marked as estimates rest on SRAM clock pins or SRAM power. The SRAM macros have "
             "typical-only timing views, and their power is the specification's estimate per macro "
             f"({', '.join(f'{name} {value:g} mW' for name, value in macro_mw.items())}). "
             "The specification's limits are set in the sign-off lock and in the project's measurement "
             "scripts, and sign-off adds bars of its own. The column Set in names the one that applies.", ""]

    # clocks
    text += ["Clock tree", "----------", ""]
    text += ["Insertion delay is the latest arrival from the clock port at a register clock pin, and skew "
             "is the spread of those arrivals, in the functional mode with the routed block's extracted "
             "parasitics. Each SRAM counts at its own clock pins.", ""]
    rows = []
    for label, name in CLOCK_ROWS:
        for corner in CORNERS:
            figure = clocks[corner]["figures"][name]
            key = "skew_ps" if "_skew_" in name else "insertion_delay_ps"
            rows.append([label, corner.upper(), f"{figure['value']:.1f} ps", f"at most {clock_limits[key]:g} ps",
                         "clock_report.tcl", verdict_word(figure["verdict"] == "PASS", figure["estimate"])])
    slew = signoff.bounded("clocks", "slew/func/TT")
    rows.append(["clock slew at register pins", "TT", f"{slew['value']:.1f} ps",
                 f"{slew['bound']} {slew['limit']:g} ps", "sign-off", verdict_word(slew["met"])])
    for clock in ("clk", "reg_clk"):
        for corner in ("SS", "TT", "FF"):
            skew = signoff.bounded("clocks", f"port_skew/func/{corner}/{clock}")
            rows.append([f"{clock} port registers from the mean", corner, f"{skew['value'] * 1000:.1f} ps",
                         f"{skew['bound']} {skew['limit'] * 1000:g} ps", "sign-off", verdict_word(skew["met"])])
    text += table(f"Clock tree, {run}", ["Figure", "Corner", "Result", "Limit", "Set in", "Verdict"], rows)

    text += ["The port budgets count from the mean clock arrival at the block's registers, which the "
             "chip's clock tree must match at the PHY adapter and the router.", ""]
    rows = []
    for clock, name in MEAN_ARRIVALS:
        for corner in CORNERS:
            rows.append([clock, corner.upper(), f"{clocks[corner]['figures'][name]['value']:.1f} ps"])
    text += table(f"Mean register clock arrival, {run}", ["Clock", "Corner", "Mean arrival"], rows)
    if port_clocks is None:
        text += [f"The port register clock tables are not in this report: {args.no_port_clocks}.", ""]
    else:
        rows = [[clock, corner, f"{mean:.1f} ps", f"{low:.1f} ps", f"{high:.1f} ps", str(count)]
                for clock, corner, mean, low, high, count in port_clocks]
        text += table(f"Port register clock arrival, {run}",
                      ["Clock", "Corner", "Mean", "Earliest", "Latest", "Registers"], rows)

    # cells and outline
    figures = cells["figures"]
    text += ["Cells and outline", "-----------------", ""]
    text += [f"Utilization is given for the routed block, with what placement, the clock tree and repair "
             f"added. The starting utilization of {start_utilization * 100:g}% is held at the floorplan by "
             "``check_floorplan.tcl`` and is not read here.", ""]
    rows = []
    for name, label in (("hold_share", "hold-buffer share of cell area"), ("slvt_share", "SLVT share of cells")):
        figure = figures[name]
        rows.append([label, percent(figure["value"]), f"{CELL_BOUNDS[name]} {cell_limits[name] * 100:g}%",
                     "cell_report.tcl", verdict_word(figure["verdict"] == "PASS")])
    outline = figures["outline_ratio"]
    rows.append(["die aspect ratio", f"{outline['value']:.3f}", f"exactly {cell_limits['outline_ratio']:g}",
                 "cell_report.tcl", verdict_word(outline["verdict"] == "PASS")])
    rows.append(["die size", f"{figures['die_width']['value']:.2f} x {figures['die_height']['value']:.2f} um",
                 "none", "", ""])
    rows.append(["utilization, routed", percent(figures["utilization"]["value"]), "none", "", ""])
    rows.append(["standard cells, taps and fill aside", f"{figures['cells']['value']:.0f}", "none", "", ""])
    rows.append(["hold buffers", f"{figures['hold_cells']['value']:.0f}, {figures['hold_area']['value']:.1f} um2",
                 "none", "", ""])
    rows.append(["macro area", f"{figures['macro_area']['value']:.1f} um2", "none", "", ""])
    goals = lock.get("goal", [])
    goal_items = {item.get("name"): item.get("status") for item in signoff.check("goals")["items"]}
    goal_rows = {"bench": [], "other": []}
    for goal in goals:
        name = goal.get("figure")
        value = signoff.figure(name)
        if "max" in goal:
            limit, met = f"at most {goal['max']:g}", value <= goal["max"]
        elif "min" in goal:
            limit, met = f"at least {goal['min']:g}", value >= goal["min"]
        else:
            raise ReportError(f"{limits_path}: goal {name} has no min or max")
        word = verdict_word(met)
        if name in goal_items and (goal_items[name] == "pass") != met:
            raise ReportError(f"{args.signoff_json}: goals:{name} is {goal_items[name]}, the figure {value:g} "
                              f"against {limit} is not")
        if name not in goal_items:
            word += ", not judged in this run"
        unit = " um2" if name.endswith("_um2") else ""
        row = [GOAL_LABELS.get(name, name), f"{value:g}{unit}", f"{limit}{unit}", "lock", word]
        goal_rows["bench" if name.startswith("bench_") else "other"].append(row)
    rows += goal_rows["other"]
    text += table(f"Cells and outline, {run}", ["Figure", "Result", "Limit", "Set in", "Verdict"], rows)

    # power
    text += ["Power and IR drop", "-----------------", ""]
    text += [f"The idle-to-full ratio counts standard cells only, at corner {power['corner']}, on database "
             f"{power['stage']} ({power['kind']}). Idle is a window of the testbench's idle run with the link "
             "in RUN and no CHI traffic, and full load is its workload window. IR drop is static, at the power "
             "of sign-off's workload run.", ""]
    rows = [
        ["standard cells, idle", power["corner"], f"{power['idle']:.3f} mW", "none", "", ""],
        ["standard cells, full load", power["corner"], f"{power['full']:.3f} mW", "none", "", ""],
        ["idle over full load", power["corner"], percent(power["ratio"]), f"at most {power_limit * 100:g}%",
         "power.mk", verdict_word(power["verdict"] == "PASS")],
        ["SRAM macros, idle", power["corner"], f"{power['macro_idle']:.3f} mW", "none", "", "estimate"],
        ["SRAM macros, full load", power["corner"], f"{power['macro_full']:.3f} mW", "none", "", "estimate"],
    ]
    total = signoff.item("power", "total")
    match = re.match(r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", total.get("text", ""))
    if not match:
        raise ReportError(f"{args.signoff_json}: power:total: cannot parse '{total.get('text')}'")
    rows.append([f"whole block, run {match.group(1)}", match.group(3), f"{signoff.figure('power_mw'):.1f} mW",
                 "none", "", "estimate"])
    ir_items = [item["name"] for item in signoff.check("ir")["items"] if item.get("name", "").startswith("drop/")]
    if not ir_items:
        raise ReportError(f"{args.signoff_json}: no ir:drop items")
    for name in ir_items:
        drop = signoff.bounded("ir", name)
        if drop["limit"] != lock["limits"]["ir_drop_pct"]:
            raise ReportError(f"{args.signoff_json}: ir:{name} has the limit {drop['limit']:g}, the lock "
                              f"{lock['limits']['ir_drop_pct']:g}")
        millivolts = re.match(r"^([\d.]+) mV", drop["rest"])
        if not millivolts:
            raise ReportError(f"{args.signoff_json}: ir:{name}: cannot parse '{drop['rest']}'")
        rows.append([f"static IR drop, {name.split('/')[1]}", match.group(3),
                     f"{drop['value']:.2f}% ({millivolts.group(1)} mV)", f"at most {drop['limit']:g}%", "lock",
                     verdict_word(drop["met"], True)])
    text += table(f"Power and IR drop, {run}", ["Figure", "Corner", "Result", "Limit", "Set in", "Verdict"], rows)

    # timing
    setup_ps, hold_ps = (value * 1000 for value in reversed(clk_entry["uncertainty_ns"]))
    text += ["Timing", "------", ""]
    text += ["Slack is the worst over every path in each mode and corner, with the extracted parasitics and "
             f"sign-off's derates, after the clk uncertainty of {setup_ps:g} ps for setup and "
             f"{hold_ps:g} ps for hold. It must not be negative. Paths that touch an SRAM pin rest on its "
             "typical-only view.", ""]
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        raise ReportError(f"{config_path}: no [[mode]]")
    rows = []
    for mode in modes:
        for corner in ("SS", "TT", "FF"):
            setup = signoff.bounded("slack", f"setup/{mode}/{corner}")
            hold = signoff.bounded("slack", f"hold/{mode}/{corner}")
            for name, item in (("setup", setup), ("hold", hold)):
                figure = signoff.figure(f"{name}_slack_{mode}_{corner}_ns")
                if abs(figure - item["value"]) > max(1e-5, 1e-4 * abs(figure)):
                    raise ReportError(f"{args.signoff_json}: {name}_slack_{mode}_{corner}_ns is {figure}, "
                                      f"the item {item['value']}")
            notes = []
            for name, item in (("setup", setup), ("hold", hold)):
                misses = re.search(r"(\d+ of \d+ endpoints miss)", item["rest"])
                if misses:
                    notes.append(f"{name}: {misses.group(1)}")
                if MACRO_PIN.search(item["rest"]):
                    notes.append(f"{name} path at an SRAM pin, estimate")
            rows.append([mode, corner, f"{setup['value'] * 1000:+.1f} ps", f"{hold['value'] * 1000:+.1f} ps",
                         verdict_word(setup["met"] and hold["met"]), "; ".join(notes)])
    text += table(f"Worst slack, {run}", ["Mode", "Corner", "Setup", "Hold", "Verdict", "Note"], rows)

    # bench
    text += ["Throughput and latency", "----------------------", ""]
    text += ["These come from the testbench on the RTL as sign-off runs it. Throughput is taken over the "
             "workload run's window, and latency without contention is the largest over the runs.", ""]
    if not goal_rows["bench"]:
        raise ReportError(f"{limits_path}: no bench goals")
    text += table(f"Throughput and latency, {run}", ["Figure", "Result", "Limit", "Set in", "Verdict"],
                  goal_rows["bench"])

    # every check
    text += ["Sign-off checks", "---------------", ""]
    text += ["Every check of the sign-off run, as its report gives it.", ""]
    rows = []
    for name, check in signoff.data["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        failing = [f"{item.get('name')} {item.get('text', '')}" for item in items if item.get("status") != "pass"]
        status = check.get("status", "")
        if status not in ("pass", "fail", "n/a"):
            raise ReportError(f"{args.signoff_json}: check {name} has the status '{status}'")
        rows.append([name, status, f"{passed} of {len(items)}" if items else "none",
                     "; ".join(literal(entry.replace("`", "'")) for entry in failing) or "none"])
    text += table(f"Sign-off checks, {run}", ["Check", "Status", "Items passed", "Items not passed"], rows)

    # sources
    text += ["Sources", "-------", ""]
    text += [f"Every figure above is parsed from these files, which all follow the database with digest "
             f"{digests['sign-off'][:12]}. The scan shift and four-state reset simulations report through "
             "their own make targets and are not read here.", ""]
    rows = [[literal(shown(path, args.root)), role, digest[:12]] for role, path, digest in sources.files]
    text += table(f"Sources, {run}", ["File", "Content", "SHA-256"], rows)
    return text


if __name__ == "__main__":
    sys.exit(main())
