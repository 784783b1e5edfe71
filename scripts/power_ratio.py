#!/usr/bin/env python3
"""Standard-cell idle-to-full power ratio from two activity windows, the idle one checked for traffic."""

import argparse
import json
import math
import os
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
ROOT_GATES = {
    "u_gate_tx.u_icg": "transmit",
    "u_gate_rx.u_icg": "receive",
    "u_gate_queue.u_icg": "queue",
}
CHI_FLITS = [f"chi_{side}{net}_flitv" for side in ("rx", "tx") for net in ("req", "snp", "rsp", "dat")]
CHI_CREDITS = [f"chi_{side}{net}_lcrdv" for side in ("rx", "tx") for net in ("req", "snp", "rsp", "dat")]
PORTS = ["clk", "phy_tx_valid", "phy_rx_valid", "phy_link_up"] + CHI_FLITS + CHI_CREDITS
CLOCK_BUFFERS = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
REGISTERS = re.compile(r"^(SDF|DFF|ASYNC)")
LINK_STATE = re.compile(r"^link_state\[(\d)\]\$")
LINK_RUN = 2
ROUTED_STAGES = ("5_2_route", "5_3_eco", "5_4_swap", "6_final")
CORNERS = {"TT": "TT, 0.70 V, 25 C", "SS": "SS, 0.63 V, 100 C", "FF": "FF, 0.77 V, 0 C"}


class CheckError(Exception):
    pass


def read_summary(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    values = {}
    with open(path) as text:
        for line in text:
            if line.strip():
                key, _, value = line.strip().partition(" ")
                values[key] = value
    return values


def read_power(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as text:
        data = json.load(text)
    power = {}
    for group in GROUPS:
        if group not in data or "total" not in data[group]:
            raise CheckError(f"{path}: no {group} group")
        power[group] = {key: float(data[group][key]) for key in ("internal", "switching", "leakage", "total")}
    parts = sum(power[group]["total"] for group in GROUPS[:-1])
    if not math.isclose(parts, power["Total"]["total"], rel_tol=1e-3, abs_tol=1e-9):
        raise CheckError(f"{path}: groups add to {parts:.6g} W, total is {power['Total']['total']:.6g} W")
    return power


# The instance report escapes brackets in names, which JSON does not allow
def read_instances(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as text:
        data = json.loads(text.read().replace("\\", "\\\\"))
    return {entry["name"].replace("\\", ""): float(entry["total"]) for entry in data}


def read_annotation(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    counts = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(vcd|unannotated)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path}: no annotation counts")
    return counts


# Instances, their masters and pin connections, with escaped names in their plain form
def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as text:
        body = text.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    return instances


# The clock gate or port that drives a clock net, through buffers and inverters
def clock_root(instances, drivers, net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        master, pins = instances[driver]
        if master.startswith("ICG") or not CLOCK_BUFFERS.match(master) or "A" not in pins:
            return driver
        net = pins["A"]
    return net


# Root of every clock pin: clock gates, registers and macros
def clock_roots(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                drivers[net] = name
    roots = {}
    for name, (master, pins) in instances.items():
        clocks = [net for pin, net in pins.items() if pin in ("CLK", "clk", "wclk", "rclk")]
        if clocks:
            roots[name] = [clock_root(instances, drivers, net) for net in clocks]
    return roots


# Port values at each rising edge of clk, taken before the edge's own changes, and rising
# edges of every clock gate's output
def scan_vcd(path, gates):
    if not os.path.isfile(path):
        raise CheckError(f"missing activity file {path}")
    scope = []
    codes = {}
    gate_codes = {}
    state_codes = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[2] == "1":
                code, name = words[3], words[4]
                where = scope[3:] if scope[:3] == ["power_top", "tb", "dut"] else None
                if where == [] and name in PORTS:
                    codes.setdefault(code, []).append(name)
                elif where is not None and len(where) == 1 and where[0] in gates and name == "GCLK":
                    gate_codes.setdefault(code, []).append(where[0])
                elif where is not None and len(where) == 1 and LINK_STATE.match(where[0]) and name in ("Q", "QN"):
                    state_codes[code] = (int(LINK_STATE.match(where[0]).group(1)), name == "QN")
            elif words[0] == "$enddefinitions":
                break
        missing = [port for port in PORTS if port not in {n for names in codes.values() for n in names}]
        if missing:
            raise CheckError(f"{path}: no trace of {' '.join(missing)}")
        found = {gate for names in gate_codes.values() for gate in names}
        if found != set(gates):
            raise CheckError(f"{path}: no GCLK trace of {len(set(gates) - found)} clock gates")
        if sorted(bit for bit, _ in state_codes.values()) != [0, 1]:
            raise CheckError(f"{path}: no trace of the two link_state registers")

        values = {}
        edges = 0
        high = {port: [] for port in PORTS}
        gate_rises = {gate: 0 for gate in gates}
        not_running = 0
        start = None
        end = None
        pending = []

        def settle():
            nonlocal edges, not_running
            clock_rises = False
            for code, value in pending:
                if code in codes and "clk" in codes[code] and value == "1" and values.get(code) == "0":
                    clock_rises = True
            if clock_rises:
                for code, names in codes.items():
                    for name in names:
                        if name != "clk" and values.get(code) == "1":
                            high[name].append(edges)
                state = 0
                for code, (bit, inverted) in state_codes.items():
                    if (values.get(code) == "1") != inverted:
                        state |= 1 << bit
                if state != LINK_RUN:
                    not_running += 1
                edges += 1
            for code, value in pending:
                if code in gate_codes and value == "1" and values.get(code) == "0":
                    for gate in gate_codes[code]:
                        gate_rises[gate] += 1
                values[code] = value
            pending.clear()

        for line in text:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
                start = time if start is None else start
                end = time
            elif head in "01xXzZ":
                code = line[1:].strip()
                if code in codes or code in gate_codes or code in state_codes:
                    pending.append((code, head.lower()))
            elif head in "bBrR":
                continue
        settle()
    if start is None or edges == 0:
        raise CheckError(f"{path}: no clock edges")
    return {"edges": edges, "high": high, "gate_rises": gate_rises, "not_running": not_running,
            "start_ps": start, "end_ps": end}


def closest_spacing(cycles):
    if len(cycles) < 2:
        return None
    return min(later - earlier for earlier, later in zip(cycles, cycles[1:]))


def standard_cells(power):
    return {key: power["Total"][key] - power["Macro"][key] - power["Pad"][key]
            for key in ("internal", "switching", "leakage", "total")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--idle", default="idle", help="run whose window is taken as idle")
    parser.add_argument("--workload", default="workload", help="run whose window is taken as full load")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--null-spacing", type=int, default=16)
    parser.add_argument("--min-cycles", type=int, default=1000)
    parser.add_argument("--min-annotated", type=float, default=0.99)
    parser.add_argument("--min-full-rate", type=float, default=0.99)
    parser.add_argument("--max-bare-nets", type=float, default=0.01)
    parser.add_argument("--baseline-full", type=float, help="full-load power of the baseline, mW")
    parser.add_argument("--baseline-idle", type=float, help="idle power of the baseline, mW")
    parser.add_argument("--full-share", type=float, default=0.90,
                        help="full-load power may be at most this share of the baseline's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(message):
        failures.append(message)

    try:
        prefix = {run: os.path.join(args.dir, f"{run}.{args.corner}") for run in (args.idle, args.workload)}
        summary = {run: read_summary(prefix[run] + ".summary") for run in prefix}
        power = {run: read_power(prefix[run] + ".power.json") for run in prefix}
        annotation = {run: read_annotation(prefix[run] + ".annotation.rpt") for run in prefix}
        macro_power = {run: read_instances(prefix[run] + ".macros.json") for run in prefix}
        instances = read_netlist(os.path.join(args.dir, "clb.v"))
        gates = sorted(name for name, (master, _) in instances.items() if master.startswith("ICG"))
        for gate in ROOT_GATES:
            if gate not in gates:
                raise CheckError(f"no clock gate {gate} in the netlist")
        roots = clock_roots(instances)
        activity = {run: scan_vcd(os.path.join(args.dir, f"{run}.vcd"), gates) for run in prefix}
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        write_report(args.out, lines, failures)
        return 1

    idle = standard_cells(power[args.idle])
    full = standard_cells(power[args.workload])
    stage = summary[args.idle]["stage"]
    parasitics = summary[args.idle]["parasitics"]

    # inputs of both windows
    for run in prefix:
        if summary[run]["stage"] != stage or summary[run]["parasitics"] != parasitics:
            fail(f"{run}: stage or parasitics differ from the idle window's")
        macros = sorted(name for name, (master, _) in instances.items() if master in args.macros)
        if not macros or sorted(macro_power[run]) != macros:
            fail(f"{run}: the macro report holds {len(macro_power[run])} instances, the netlist {len(macros)}")
        elif not math.isclose(sum(macro_power[run].values()), power[run]["Macro"]["total"], rel_tol=1e-3):
            fail(f"{run}: the macro group is not the power of the {len(macros)} macros")
        bare, nets = int(summary[run]["bare_drivers"]), int(summary[run]["nets"])
        # Placement estimates leave out ideal clock nets, so only a SPEF is held to this
        if parasitics != "placement" and bare > args.max_bare_nets * nets:
            fail(f"{run}: {bare} of {nets} nets have no parasitics, so the SPEF is not this database's")
        counts = annotation[run]
        share = counts["vcd"] / max(1, counts["vcd"] + counts["unannotated"])
        if share < args.min_annotated:
            fail(f"{run}: only {share:.1%} of pins take their activity from the simulation")
    if full["total"] <= 0.0:
        fail("no standard-cell power at full load")

    # idle as the specification defines it
    window = activity[args.idle]
    edges = window["edges"]
    tx_frames = window["high"]["phy_tx_valid"]
    rx_frames = window["high"]["phy_rx_valid"]
    flits = sum(len(window["high"][port]) for port in CHI_FLITS)
    credits = sum(len(window["high"][port]) for port in CHI_CREDITS)
    link_down = edges - len(window["high"]["phy_link_up"])
    if edges < args.min_cycles:
        fail(f"idle window is {edges} cycles, shorter than {args.min_cycles}")
    if link_down:
        fail(f"idle window: phy_link_up low in {link_down} cycles")
    if window["not_running"]:
        fail(f"idle window: link not in RUN in {window['not_running']} cycles")
    if flits:
        fail(f"idle window: {flits} CHI flits, so it carries CHI traffic")
    for name, frames in (("transmit", tx_frames), ("receive", rx_frames)):
        spacing = closest_spacing(frames)
        if spacing is not None and spacing < args.null_spacing:
            fail(f"idle window: {name} frames {spacing} cycles apart, closer than {args.null_spacing}")

    full_window = activity[args.workload]
    full_rate = len(full_window["high"]["phy_tx_valid"]) / full_window["edges"]
    if full_rate < args.min_full_rate:
        fail(f"full-load window: {full_rate:.3f} frames sent per cycle, below {args.min_full_rate}")

    ratio = idle["total"] / full["total"] if full["total"] > 0.0 else float("inf")
    misses = []
    if ratio > args.limit:
        misses.append(f"ratio {ratio:.3f} is above the limit of {args.limit:.2f}")
    # the baselines are given to three decimals, so the figures are compared at that precision
    full_mw, idle_mw = round(full["total"] * 1e3, 3), round(idle["total"] * 1e3, 3)
    if args.baseline_full is not None and full_mw > args.full_share * args.baseline_full:
        misses.append(f"full load {full_mw:.3f} mW is above {args.full_share:.0%} of the baseline's "
                      f"{args.baseline_full:.3f} mW ({args.full_share * args.baseline_full:.3f} mW)")
    if args.baseline_idle is not None and idle_mw > args.baseline_idle:
        misses.append(f"idle {idle_mw:.3f} mW is above the baseline's {args.baseline_idle:.3f} mW")
    verdict = "FAIL" if failures else "MISS" if misses else "PASS"

    # power table
    before_tree = stage[:1].isdigit() and int(stage[:1]) < 4
    if parasitics != "placement":
        kind = f"{'routed, ' if stage in ROUTED_STAGES else ''}parasitics from {parasitics}"
    elif before_tree:
        kind = "placed, before clock-tree synthesis, pre-route, wires estimated from placement"
    else:
        kind = "clock tree built, pre-route, wires estimated from placement"
    lines.append("Inula-CLB standard-cell idle-to-full power ratio")
    lines.append("")
    lines.append(f"database          {stage} ({kind})")
    lines.append(f"corner            {CORNERS.get(args.corner, args.corner)}")
    for label, run in (("idle window", args.idle), ("full-load window", args.workload)):
        lines.append(f"{label:<17} run {run}, {activity[run]['edges']} cycles from "
                     f"{activity[run]['start_ps'] / 1000:.1f} ns, "
                     f"{annotation[run]['vcd']} pins annotated, {annotation[run]['unannotated']} not, "
                     f"{summary[run]['bare_drivers']} nets without parasitics")
    lines.append("")
    lines.append(f"{'power (mW)':<24}{'idle':>10}{'full':>10}")
    rows = [("sequential", "Sequential"), ("combinational", "Combinational"), ("clock tree", "Clock")]
    for label, group in rows:
        lines.append(f"  {label:<22}{power[args.idle][group]['total'] * 1e3:>10.3f}"
                     f"{power[args.workload][group]['total'] * 1e3:>10.3f}")
    lines.append(f"  {'leakage, in the above':<22}{idle['leakage'] * 1e3:>10.3f}{full['leakage'] * 1e3:>10.3f}")
    lines.append(f"{'standard cells':<24}{idle['total'] * 1e3:>10.3f}{full['total'] * 1e3:>10.3f}")
    lines.append(f"{'SRAM macros, estimate':<24}{power[args.idle]['Macro']['total'] * 1e3:>10.3f}"
                 f"{power[args.workload]['Macro']['total'] * 1e3:>10.3f}")
    idle_clock = power[args.idle]["Clock"]["total"] / idle["total"] if idle["total"] > 0 else 0.0
    full_clock = power[args.workload]["Clock"]["total"] / full["total"] if full["total"] > 0 else 0.0
    lines.append(f"{'clock-tree share':<24}{idle_clock:>10.1%}{full_clock:>10.1%}")
    if before_tree:
        lines.append("The clock tree is not built yet, so its line holds the clock gates alone.")
    lines.append("")
    lines.append(f"idle mW           {idle['total'] * 1e3:.3f}")
    lines.append(f"full mW           {full['total'] * 1e3:.3f}")
    lines.append(f"ratio             {ratio:.3f} (limit {args.limit:.2f})")
    if args.baseline_full is not None:
        lines.append(f"full, baseline    {args.baseline_full:.3f} mW, now {full_mw / args.baseline_full:.1%} "
                     f"(at most {args.full_share:.0%})")
    if args.baseline_idle is not None:
        lines.append(f"idle, baseline    {args.baseline_idle:.3f} mW, now {idle_mw / args.baseline_idle:.1%} (at most 100%)")
    lines.append("")

    # windows
    lines.append(f"idle window: {len(tx_frames)} frames sent, {len(rx_frames)} received, {flits} CHI flits, "
                 f"{credits} CHI credit grants, link outside RUN in {window['not_running']} cycles")
    lines.append(f"full-load window: {full_rate:.3f} frames sent per cycle")
    lines.append("")

    # clock gates
    lines.append("clock gates, share of cycles open")
    lines.append(f"  {'gate':<28}{'branch':<10}{'idle':>8}{'full':>8}")
    for gate, branch in ROOT_GATES.items():
        lines.append(f"  {gate:<28}{branch:<10}{gate_share(activity, args.idle, gate):>8.3f}"
                     f"{gate_share(activity, args.workload, gate):>8.3f}")
    branches = list(ROOT_GATES.items()) + [("clk", "clk"), ("reg_clk", "reg_clk")]
    for root, branch in branches:
        below = [gate for gate in gates if roots[gate] == [root] and gate not in ROOT_GATES]
        if below:
            open_idle = [gate for gate in below if activity[args.idle]["gate_rises"][gate]]
            lines.append(f"  {len(below)} more under {branch}: {len(open_idle)} open in idle")
    open_gates = [gate for gate in gates if activity[args.idle]["gate_rises"][gate]]
    for gate in open_gates[:20]:
        lines.append(f"  open in idle: {gate} under {roots[gate][0]}, {gate_share(activity, args.idle, gate):.3f}")
    if len(open_gates) > 20:
        lines.append(f"  and {len(open_gates) - 20} more gates open in idle")
    lines.append("")

    # what stays clocked while every gate is shut
    registers = [name for name, (master, _) in instances.items() if REGISTERS.match(master)]
    macros = [name for name, (master, _) in instances.items() if master in args.macros]
    for root in ("clk", "reg_clk"):
        free = [name for name in registers if roots.get(name) == [root]]
        pins = sum(macro_roots.count(root) for macro_roots in (roots.get(name, []) for name in macros))
        lines.append(f"on {root} without a gate: {len(free)} of {len(registers)} registers, "
                     f"{pins} SRAM clock pins")
    lines.append("")
    for miss in misses:
        lines.append(f"MISS: {miss}")
    write_report(args.out, lines, failures, verdict)
    return 0 if verdict == "PASS" else 1


def gate_share(activity, run, gate):
    return activity[run]["gate_rises"][gate] / activity[run]["edges"]


def write_report(path, lines, failures, verdict="FAIL"):
    text = list(lines)
    for failure in failures:
        text.append(f"FAIL: {failure}")
    text.append(verdict)
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
