#!/usr/bin/env python3
"""Census of failing endpoints by unit and pipeline stage.

endpoint_census.py SLACKS.tsv SYNTH.v [LIMIT_PS]

SLACKS.tsv comes from flow/endpoint_census.tcl. The unit of an endpoint is its instance
path with the register's own name and the generate indices dropped; its pipeline stage is
the clock gate that clocks the register in the synthesized netlist (the tile's gates are
g_gate[N], N the plan edge). Endpoints with slack under LIMIT_PS (default 0) count as
failing. Prints a table of the failing ones, and their total, on standard output.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*\\?([^()\s]*)\s*\)")


def instances(path):
    """Cell instances of a flat netlist: (master, name, {pin: net})."""
    text = open(path).read()
    found = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        found.append((master, name, dict(PIN.findall(body))))
    if not found:
        sys.exit(f"census: FAIL, no instance read from {path}")
    return found


def unit_of(endpoint):
    cell = endpoint.rsplit("/", 1)[0]
    parts = cell.split(".")
    if len(parts) == 1:
        return "(level)" if "/" in endpoint else "(port)"
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:-1])


def stage_map(path):
    cells = instances(path)
    gate_of_net = {}
    for master, name, pins in cells:
        if master.startswith("ICG"):
            match = re.match(r"g_gate\[(\d+)\]", name)
            gate_of_net[pins.get("GCLK")] = f"edge {match.group(1)}" if match else name.replace(".u_icg", "")
    stages = {}
    for master, name, pins in cells:
        if "CLK" in pins and not master.startswith("ICG"):
            stages[name] = gate_of_net.get(pins["CLK"], "clk")
        if master.startswith("ICG"):
            match = re.match(r"g_gate\[(\d+)\]", name)
            stages[name] = f"edge {match.group(1)} (gate)" if match else "gate"
    return stages


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: endpoint_census.py SLACKS.tsv SYNTH.v [LIMIT_PS]")
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 0.0
    stages = stage_map(sys.argv[2])
    groups = collections.defaultdict(list)
    total = 0
    source = ""
    for line in open(sys.argv[1]):
        if line.startswith("#"):
            source = line.strip("# \n")
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"census: FAIL, unparsed line: {line!r}")
        endpoint, slack = fields[0], float(fields[1])
        total += 1
        if slack >= limit:
            continue
        cell = endpoint.rsplit("/", 1)[0]
        # Copies of a gate made after synthesis take their original's stage.
        stage = stages.get(cell) or stages.get(re.sub(r"_copy\d+$", "", cell)) or ("port" if "/" not in endpoint else "?")
        groups[(unit_of(endpoint), stage)].append((slack, endpoint))
    if total == 0:
        sys.exit("census: FAIL, no endpoint read")
    failing = sum(len(items) for items in groups.values())
    print(f"# {source}; {failing} of {total} endpoints under {limit:+.1f} ps")
    print("unit\tstage\tendpoints\tworst_ps\tworst endpoint")
    for (unit, stage), items in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        worst = min(items)
        print(f"{unit}\t{stage}\t{len(items)}\t{worst[0]:.1f}\t{worst[1]}")


if __name__ == "__main__":
    main()
