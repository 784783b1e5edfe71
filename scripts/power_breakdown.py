#!/usr/bin/env python3
"""Standard-cell power of the idle and full-load windows, broken down by group.

Reads what scripts/power_breakdown.tcl wrote for each window (every instance's power, the
registers' clock-pin power with their data pins held still, and the netlist) and writes one
table. Groups:

  clock network   tree buffers and inverters (with the switching of the nets they drive,
                  which holds the clock pins' and the wires' capacitance), clock gates (the
                  same), register clock pins (internal power with data held still), and the
                  SRAM clock pins' share of the net switching (estimate, pin capacitance)
  registers       the rest of the registers' internal power, and their output nets' switching
  combinational   dynamic power of every other cell, by the unit of the nearest register or
                  macro that it feeds (a cell that feeds several units counts once, to the first
                  found), and cells that drive an output port to the port strips; hold buffers
                  (named holdN) on their own
  leakage         every standard cell, by threshold voltage

Every instance of the database must fall in exactly one group, and the groups must add up to
the tool's own total: a mismatch, an unknown master or a missing file fails the script.
"""

import argparse
import collections
import json
import os
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD = re.compile(r"^hold\d+$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
MACRO = re.compile(r"^fake")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VOLTS = {"TT": 0.70, "SS": 0.63, "FF": 0.77}

# Units by the name of a register or macro. The first matching pattern wins.
UNITS = [
    ("port strips", r"^(phy_tx_data|phy_tx_valid|phy_rx_data|phy_rx_valid|chi_tx\w+_flit|chi_tx\w+_flitv|chi_rx\w+_lcrdv|in_\w+_flitv?|in_\w+_valid|reg_rdata|reg_ack|rx_phy_\w+|phy_link_up\w*)(\[|\$|$)"),
    ("transmit staging and ingress", r"^(u_tx_stage|u_chi_ingress|stage_|in_)"),
    ("packer and transmit CRC", r"^(u_tx_pack|u_tx_arb|u_tx_frame|pack_|pick_)"),
    ("replay path", r"^(u_replay|replay_|tx_lost|tx_ack|next_seq)"),
    ("receive CRC and checker", r"^(u_rx_check|rx_)"),
    ("receive queues and egress", r"^(u_rx_queue|rxq_|u_chi_egress|ret_)"),
    ("register port and settings", r"^(u_regs|u_reg_port|request_|read_data|limit_|credit_limit|fail_|reg_)"),
    ("link control", r"^(u_link_ctrl|link_|far_|init_|u_core|u_port|u_gate)"),
]
UNIT_ORDER = [name for name, _ in UNITS] + ["other"]


class CheckError(Exception):
    pass


def read_json(path):
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise CheckError(f"missing or empty {path}")
    with open(path) as text:
        data = json.loads(text.read().replace("\\", "\\\\"))
    out = {}
    for entry in data:
        name = entry["name"].replace("\\\\", "\\").replace("\\", "")
        out[name] = {key: float(entry[key]) for key in ("internal", "switching", "leakage", "total")}
    return out


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    instances, clock_nets, sram_pins = {}, set(), []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "clocknet":
                clock_nets.add(words[1].replace("\\", ""))
                continue
            if words[0] == "sramclk":
                if len(words) != 4:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                sram_pins.append((words[1].replace("\\", ""), words[2].replace("\\", ""), float(words[3])))
                continue
            if words[0] != "inst" or len(words) < 4 or words[3] != "out":
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            name, master = words[1].replace("\\", ""), words[2]
            rest = words[4:]
            outs, ins = [], []
            if rest and rest[0] != "in":
                outs = [n.replace("\\", "") for n in rest[0].split(",") if n]
                rest = rest[1:]
            if not rest or rest[0] != "in":
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            if len(rest) > 1:
                for item in rest[1].split(","):
                    pin, _, net = item.partition("=")
                    ins.append((pin, net.replace("\\", "")))
            instances[name] = (master, outs, ins)
    if not instances:
        raise CheckError(f"{path}: no instances")
    if not sram_pins:
        raise CheckError(f"{path}: no SRAM clock pins")
    return instances, clock_nets, sram_pins


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "other"


def attribute(instances):
    """Unit of each combinational cell: the nearest register or macro downstream."""
    readers = collections.defaultdict(list)
    drivers = {}
    for name, (master, outs, ins) in instances.items():
        for net in outs:
            drivers[net] = name
        for _, net in ins:
            readers[net].append(name)
    unit = {}
    queue = collections.deque()
    for name, (master, outs, ins) in instances.items():
        if REGISTER.match(master) or MACRO.match(master):
            unit[name] = unit_of(name)
            queue.append(name)
    # cells that drive an output port (a net that no instance reads) belong to the port strips
    for name, (master, outs, ins) in instances.items():
        if name not in unit and outs and any(not readers[net] for net in outs):
            unit[name] = "port strips"
            queue.append(name)
    # walk backwards from every register and macro through the cells that drive them
    while queue:
        name = queue.popleft()
        for _, net in instances[name][2]:
            driver = drivers.get(net)
            if driver is None or driver in unit:
                continue
            master = instances[driver][0]
            if REGISTER.match(master) or MACRO.match(master):
                continue
            unit[driver] = unit[name]
            queue.append(driver)
    return unit


def breakdown(run_dir, run, corner, volts):
    base = os.path.join(run_dir, f"{run}.{corner}")
    power = read_json(base + ".instances.json")
    clock_only = read_json(base + ".clockpins.json")
    instances, clock_nets, sram_pins = read_netlist(base + ".netlist.txt")
    sram_mw = sram_clock_mw(os.path.join(run_dir, f"{run}.vcd"), sram_pins, volts)
    unit = attribute(instances)
    rows = collections.defaultdict(float)
    regs = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leak = collections.defaultdict(float)
    missing = [name for name in instances if name not in power and not (not instances[name][1] and not instances[name][2])]
    physical = [name for name in instances if name not in power]
    if missing:
        raise CheckError(f"{len(missing)} instances with pins have no power figure, first {missing[:3]}")
    unknown = [name for name in power if name not in instances]
    if unknown:
        raise CheckError(f"{len(unknown)} instances with a power figure are not in the netlist, first {unknown[:3]}")
    total = 0.0
    counted = 0
    for name, (master, outs, ins) in instances.items():
        if name not in power:
            continue
        p = power[name]
        counted += 1
        total += p["total"]
        if MACRO.match(master):
            rows["SRAM macros (not standard cells)"] += p["total"]
            continue
        vt = VT.search(master)
        if not vt:
            raise CheckError(f"{name}: no threshold voltage in master {master}")
        leak[VT_NAMES[vt.group(1)]] += p["leakage"]
        dynamic = p["internal"] + p["switching"]
        drives_clock = any(net in clock_nets for net in outs)
        if REGISTER.match(master):
            if name not in clock_only:
                raise CheckError(f"{name}: register missing from the clock-pin report")
            clk = clock_only[name]["internal"]
            rows["clock: register clock pins"] += clk
            rows["registers: data internal"] += p["internal"] - clk
            rows["registers: output switching"] += p["switching"]
            u = unit_of(name)
            regs[u][0] += 1
            regs[u][1] += clk
            regs[u][2] += p["internal"] - clk + p["switching"]
        elif CLOCK_GATE.match(master):
            rows["clock: clock gates"] += dynamic
        elif drives_clock:
            rows["clock: tree buffers and inverters"] += dynamic
        elif HOLD.match(name):
            rows["hold buffers"] += dynamic
        else:
            rows["combinational: " + unit.get(name, "unattributed")] += dynamic
    # the SRAM clock pins' part of the tree's net switching, taken out of the tree row
    rows["clock: tree buffers and inverters"] -= sram_mw / 1000
    rows["clock: SRAM clock pins (estimate)"] += sram_mw / 1000
    std_leak = sum(leak.values())
    std_total = total - rows["SRAM macros (not standard cells)"]
    parts = sum(v for k, v in rows.items() if not k.startswith("SRAM")) + std_leak
    if abs(parts - std_total) > 1e-9 + 1e-6 * abs(std_total):
        raise CheckError(f"{run}: groups add to {parts * 1e3:.6f} mW, instances to {std_total * 1e3:.6f} mW")
    return {"rows": dict(rows), "leak": dict(leak), "regs": {k: list(v) for k, v in regs.items()},
            "std_total": std_total, "instances": counted, "physical": len(physical)}


def sram_clock_mw(vcd, pins, volts):
    """C V^2 times the rising edges per second of each SRAM clock net in the window."""
    if not os.path.isfile(vcd):
        raise CheckError(f"missing activity file {vcd}")
    wanted = {net: cap for _, net, cap in pins}
    codes = {}
    rises = collections.Counter()
    value = {}
    first = last = None
    scope = []
    with open(vcd) as text:
        for line in text:
            if line.startswith("#"):
                t = int(line[1:])
                first = t if first is None else first
                last = t
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope[-3:] == ["power_top", "tb", "dut"] and words[4] in wanted:
                codes.setdefault(words[3], []).append(words[4])
            elif line[0] in "01xz" and line[1:].strip() in codes:
                code = line[1:].strip()
                if line[0] == "1" and value.get(code) == "0":
                    rises[code] += 1
                value[code] = line[0]
    missing = set(wanted) - {name for names in codes.values() for name in names}
    if missing:
        raise CheckError(f"{vcd}: no trace of SRAM clock nets {sorted(missing)[:3]}")
    if first is None or last <= first:
        raise CheckError(f"{vcd}: no time span")
    seconds = (last - first) * 1e-12
    # a code that the simulator shares between nets counts once for each of them
    energy = sum(wanted[name] * 1e-15 * volts ** 2 * rises[code] for code, names in codes.items() for name in names)
    return energy / seconds * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the power runs")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--label", required=True, help="what the table is of: run and database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", help="figures as JSON, for comparisons")
    args = parser.parse_args()
    try:
        result = {}
        if args.corner not in VOLTS:
            raise CheckError(f"unknown corner {args.corner}")
        for run in ("idle", "workload"):
            result[run] = breakdown(args.dir, run, args.corner, VOLTS[args.corner])
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    idle, full = result["idle"], result["workload"]
    keys = ["clock: tree buffers and inverters", "clock: clock gates", "clock: register clock pins",
            "clock: SRAM clock pins (estimate)", "registers: data internal", "registers: output switching"]
    keys += ["combinational: " + u for u in UNIT_ORDER + ["unattributed"]
             if "combinational: " + u in idle["rows"] or "combinational: " + u in full["rows"]]
    keys += ["hold buffers"]
    lines = [f"Standard-cell power by group, corner {args.corner}: {args.label}", "",
             f"{'group (mW)':48s} {'idle':>9s} {'full':>9s} {'full %':>7s}"]
    for key in keys:
        i, f = idle["rows"].get(key, 0.0) * 1e3, full["rows"].get(key, 0.0) * 1e3
        lines.append(f"  {key:46s} {i:9.3f} {f:9.3f} {100 * f / (full['std_total'] * 1e3):6.1f}%")
    for vt in ("SLVT", "LVT", "RVT"):
        i, f = idle["leak"].get(vt, 0.0) * 1e3, full["leak"].get(vt, 0.0) * 1e3
        lines.append(f"  {'leakage, ' + vt:46s} {i:9.3f} {f:9.3f} {100 * f / (full['std_total'] * 1e3):6.1f}%")
    lines.append(f"  {'standard cells':46s} {idle['std_total'] * 1e3:9.3f} {full['std_total'] * 1e3:9.3f} {100.0:6.1f}%")
    lines.append(f"  {'SRAM macros, Liberty only (not standard cells)':46s} "
                 f"{idle['rows'].get('SRAM macros (not standard cells)', 0) * 1e3:9.3f} "
                 f"{full['rows'].get('SRAM macros (not standard cells)', 0) * 1e3:9.3f}")
    clock_full = sum(v for k, v in full["rows"].items() if k.startswith("clock:")) * 1e3
    clock_idle = sum(v for k, v in idle["rows"].items() if k.startswith("clock:")) * 1e3
    lines.append(f"  {'clock network, all four rows':46s} {clock_idle:9.3f} {clock_full:9.3f} "
                 f"{100 * clock_full / (full['std_total'] * 1e3):6.1f}%")
    lines += ["", "Registers by unit, full load: count, clock-pin and data power (mW)", ""]
    lines.append(f"  {'unit':34s} {'registers':>9s} {'clock pins':>11s} {'data':>9s}")
    for u in UNIT_ORDER:
        if u in full["regs"]:
            n, c, d = full["regs"][u]
            lines.append(f"  {u:34s} {n:9d} {c * 1e3:11.3f} {d * 1e3:9.3f}")
    lines += ["", f"instances with power: {full['instances']}; without signal pins (taps, fill): {full['physical']}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1, sort_keys=True)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
