#!/usr/bin/env python3
"""Wire capacitance of each port's pin net, read from a SPEF file.

usage: pin_nets.py SPEF REPORT [--limit FF] [--corner NAME] [--parasitics extracted|estimate]

In place of a SPEF, a CSV with the header port,net,wire_ff (scripts/pin_nets_estimate.tcl,
placement estimates of a block before routing) is read as it stands.

A pin net is a net that holds a port (a *P entry in its *CONN section). Its wire capacitance
is the total of the *D_NET line: the SPEF carries the wire's ground and coupling capacitance,
and the pins' capacitance stays in Liberty. The report gives every pin net, largest first,
and two figures in make measure's format: the largest, and the count over the limit.

The limit, 5.0 fF, comes from release 1.0's block and hand-off model (run integration-2): with
the model's constraints counting from the block's own reference register, every port whose pin
net carried less than 25 fF stayed inside the integrator check's 10 ps band at FF, and the four
outside it carried 25.8 to 36.3 fF. The ports under 5 fF include those with the largest
deviation from the model's other approximations (9.5 ps at under 2 fF), so the limit keeps the
pin net's own share small there, a fifth of the smallest pin net that left the band.

Any line that the parser does not understand, a SPEF without ports, or a port without a pin
net stops the script with an error: nothing is counted as zero.
"""

import re
import sys

UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}


def parse(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).upper() not in UNITS:
        raise SystemExit(f"{path}: no *C_UNIT line that can be read")
    scale = float(unit.group(1)) * UNITS[unit.group(2).upper()]

    names = {}
    section = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?!\d)", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"(\*\d+)\s+(\S+)", line)
            if not match:
                raise SystemExit(f"{path}: can't read name map line '{line}'")
            names[match.group(1)] = match.group(2).replace("\\", "")

    ports = set()
    section = re.search(r"^\*PORTS\s*$(.*?)^\*(?!\d)", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no *PORTS section")
    for line in section.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(\S+)\s+[IOB](\s.*)?", line)
        if not match:
            raise SystemExit(f"{path}: can't read port line '{line}'")
        ports.add(names.get(match.group(1), match.group(1).replace("\\", "")))
    if not ports:
        raise SystemExit(f"{path}: the *PORTS section lists no port")

    nets = {}
    blocks = re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]
    if not blocks:
        raise SystemExit(f"{path}: no *D_NET")
    for block in blocks:
        header, _, body = block.partition("\n")
        fields = header.split()
        if len(fields) != 2:
            raise SystemExit(f"{path}: can't read *D_NET line '{header}'")
        try:
            cap = float(fields[1]) * scale
        except ValueError:
            raise SystemExit(f"{path}: can't read the capacitance of '{header}'")
        net = names.get(fields[0], fields[0].replace("\\", ""))
        conn = re.search(r"^\*CONN\s*$(.*?)^\*(CAP|RES|END)", body, re.M | re.S)
        if not conn:
            raise SystemExit(f"{path}: net {net} has no *CONN section")
        held = []
        for line in conn.group(1).splitlines():
            line = line.strip()
            if line.startswith("*P "):
                name = line.split()[1]
                held.append(names.get(name, name.replace("\\", "")))
            elif line and not line.startswith("*I "):
                raise SystemExit(f"{path}: can't read connection '{line}' of net {net}")
        for port in held:
            nets[port] = (net, cap)
    return ports, nets


def parse_csv(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "port,net,wire_ff":
        raise SystemExit(f"{path}: unexpected header '{lines[0] if lines else ''}'")
    ports, nets = set(), {}
    for line in lines[1:]:
        fields = line.split(",")
        try:
            port, net, cap = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            raise SystemExit(f"{path}: can't read '{line}'")
        if len(fields) != 3:
            raise SystemExit(f"{path}: can't read '{line}'")
        ports.add(port)
        nets[port] = (net, cap)
    if not ports:
        raise SystemExit(f"{path}: no port")
    return ports, nets


def main():
    args = sys.argv[1:]
    options = {"--limit": "5.0", "--corner": "ss", "--parasitics": "extracted"}
    positional = []
    while args:
        arg = args.pop(0)
        if arg in options:
            if not args:
                raise SystemExit(f"{arg} needs a value")
            options[arg] = args.pop(0)
        else:
            positional.append(arg)
    if len(positional) != 2:
        raise SystemExit(__doc__)
    spef, report = positional
    limit = float(options["--limit"])
    ports, nets = parse_csv(spef) if spef.endswith(".csv") else parse(spef)
    # Supply ports carry no signal net; every other port must have its pin net in the file
    missing = sorted(p for p in ports if p not in nets and p not in ("VDD", "VSS"))
    if missing:
        raise SystemExit(f"{spef}: {len(missing)} ports have no pin net, first {missing[:3]}")
    rows = sorted(((cap, port, net) for port, (net, cap) in nets.items()), reverse=True)
    largest = rows[0]
    over = [row for row in rows if row[0] > limit]
    corner = options["--corner"]
    note = "-" if options["--parasitics"] == "extracted" else "estimate"
    with open(report, "w") as out:
        out.write("Wire capacitance of the ports' pin nets\n\n")
        out.write(f"spef        {spef}\n")
        out.write(f"parasitics {corner} {options['--parasitics']}\n")
        out.write(f"ports       {len(rows)} with a pin net, limit {limit:.1f} fF, {len(over)} over it\n\n")
        out.write("figure name corner value unit limit verdict note\n")
        out.write(f"figure pin_net_wire_max {corner} {largest[0]:.3f} fF {limit:.1f} "
                  f"{'PASS' if largest[0] <= limit else 'MISS'} {note}\n")
        out.write(f"figure pin_nets_over_limit {corner} {len(over)} count 0 "
                  f"{'PASS' if not over else 'MISS'} {note}\n\n")
        out.write("port, net, wire capacitance (fF), largest first\n")
        for cap, port, net in rows:
            out.write(f"{port} {net} {cap:.3f}\n")
    print(f"pin nets: {len(rows)} ports, largest {largest[0]:.3f} fF on {largest[1]}, "
          f"{len(over)} over {limit:.1f} fF, see {report}")


if __name__ == "__main__":
    main()
