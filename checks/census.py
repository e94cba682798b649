#!/usr/bin/env python3
"""The top's own cells by class and net group, with sign-off's power by the same groups.

census.py TOP.v LEF... [--power INSTANCES.tsv] [--out TABLE.tsv]
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

import netlist

FLOP = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|cts_)")
CLOCK_MASTER = re.compile(r"^ICG")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|fanout|repair|broadcast_)")
PORT_NAME = re.compile(r"^(port_buffer|input|output)\d")

GROUPS = ("operand broadcast", "matrix path", "tile results", "scan", "other")
HOLD_CLASSES = ("tile operand inputs", "memory inputs", "port registers", "scan links", "other")
TILE_OPERANDS = re.compile(r"^op_(matrix|ray|err|coord|valid)")
OPERAND_DATA = re.compile(r"^u_operand\.(op_matrix|operand_word|op_coord)")


def pin_directions(lefs):
    """Output pins by macro, from the LEFs."""
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Graph:
    def __init__(self, top, outputs):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, width) in top.ports.items():
            bits = [port] if width is None else [f"{port}[{i}]" for i in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for master, name, pins in top.instances:
            if netlist.PHYSICAL.match(master):
                continue
            self.master[name] = master
            self.pins[name] = pins
            if master not in outputs:
                raise ValueError(f"no LEF gives the pins of {master}")
            for pin, net in pins.items():
                if pin in outputs[master] or base_pin(pin) in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Assigns join a net to another one (or a port); the right side drives.
        for left, right in top.assigns:
            if right in self.driver:
                self.driver[left] = self.driver[right]
            for load in self.loads.pop(left, []):
                self.loads[right].append(load)

    def is_buffer(self, name):
        return name != "port" and BUFFER.match(self.master[name]) is not None

    def root(self, name):
        """The first driver behind a buffer that is not a buffer itself."""
        seen = set()
        while name not in seen:
            seen.add(name)
            source = self.driver.get(self.pins[name].get("A"))
            if source is None:
                return None
            if not self.is_buffer(source[0]):
                return source
            name = source[0]
        return None

    def sinks(self, net):
        """Every pin or port that a net reaches through buffers."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name):
                    todo.append(self.pins[name].get("Y"))
                else:
                    found.append((name, pin))
        return found


def net_of(graph, source):
    name, pin = source
    return pin if name == "port" else graph.pins[name][pin]


def group_of(graph, source, sinks):
    name, pin = source
    sink_pins = [(graph.master.get(sink), sink, sink_pin) for sink, sink_pin in sinks]
    if any(master == "rtu_tile" and TILE_OPERANDS.match(sink_pin) for master, _, sink_pin in sink_pins):
        return "operand broadcast"
    if any(OPERAND_DATA.match(sink) and sink_pin == "D" for _, sink, sink_pin in sink_pins):
        return "matrix path"
    if name != "port" and graph.master[name] == "rtu_tile":
        return "scan" if pin.startswith("scan_out") else "tile results"
    if name == "port" and pin.startswith("scan"):
        return "scan"
    if any(sink_pin in ("SI", "SE") or (sink == "port" and sink_pin.startswith("scan_out"))
           or (master == "rtu_tile" and sink_pin.startswith("scan_")) for master, sink, sink_pin in sink_pins):
        return "scan"
    return "other"


def hold_class(graph, source, sinks):
    name, pin = source
    masters = {graph.master.get(sink) for sink, _ in sinks}
    if "fakeram7_64x256" in masters:
        return "memory inputs"
    if "rtu_tile" in masters:
        return "tile operand inputs"
    if name == "port" or any(sink == "port" for sink, _ in sinks):
        return "port registers"
    if {sink_pin for _, sink_pin in sinks} == {"SI"}:
        return "scan links"
    return "other"


def census(graph):
    classes = Counter()
    groups = Counter()
    holds = Counter()
    cell_class = {}
    trees = {}
    for name, master in graph.master.items():
        if not netlist.kit_cell(master) or netlist.PHYSICAL.match(master):
            continue
        if name.startswith("hold"):
            kind = "hold buffers"
        elif FLOP.match(master):
            kind = "flip-flops"
        elif CLOCK_NAME.match(name) or CLOCK_MASTER.match(master) or name.startswith("u_") and "gate" in name and "icg" in name:
            kind = "clock tree"
        elif PORT_NAME.match(name):
            kind = "port buffers"
        elif BUFFER.match(master) and REPAIR_NAME.match(name):
            kind = "slew and fan-out buffers"
        else:
            kind = "logic"
        classes[kind] += 1
        detail = ""
        if kind in ("slew and fan-out buffers", "hold buffers"):
            source = graph.root(name)
            if source is None:
                raise ValueError(f"buffer {name} has no driver")
            key = (source, kind)
            if key not in trees:
                sinks = graph.sinks(net_of(graph, source))
                trees[key] = group_of(graph, source, sinks) if kind != "hold buffers" else \
                    hold_class(graph, source, graph.sinks(graph.pins[name]["Y"]))
            detail = trees[key] if kind != "hold buffers" else \
                hold_class(graph, source, graph.sinks(graph.pins[name]["Y"]))
            if kind == "hold buffers":
                holds[detail] += 1
            else:
                groups[detail] += 1
        elif kind == "logic" or kind == "flip-flops":
            detail = ""
        cell_class[name] = (kind, detail)
    return classes, groups, holds, cell_class


def power_by(cell_class, path):
    total = Counter()
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header")
        column = header.index("total_w")
        for line in table:
            words = line.rstrip("\n").split("\t")
            name, master, power = words[0], words[1], float(words[column])
            rows += 1
            if master == "rtu_tile":
                continue
            if master.startswith("fakeram"):
                total[("memories", "")] += power
            elif name in cell_class:
                total[cell_class[name]] += power
            elif netlist.PHYSICAL.match(master):
                total[("physical", "")] += power
            else:
                raise ValueError(f"{path}: {name} ({master}) is not in the netlist")
    if rows == 0:
        raise ValueError(f"{path}: no rows")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--power")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        top = netlist.read(args.netlist, "census")
        graph = Graph(top, pin_directions(args.lefs))
        classes, groups, holds, cell_class = census(graph)
        power = power_by(cell_class, args.power) if args.power else None
    except (ValueError, KeyError) as error:
        print(f"census: FAIL, {error}")
        sys.exit(1)

    def watts(key):
        if power is None:
            return ""
        if isinstance(key, str):
            value = sum(v for k, v in power.items() if k[0] == key)
        else:
            value = power.get(key, 0.0)
        return f"{value * 1e3:.2f}"

    rows = [("class", "group", "cells", "power_mw")]
    for kind in ("logic", "flip-flops", "clock tree", "port buffers"):
        rows.append((kind, "", str(classes[kind]), watts(kind)))
    rows.append(("slew and fan-out buffers", "all", str(classes["slew and fan-out buffers"]),
                 watts("slew and fan-out buffers")))
    for group in GROUPS:
        rows.append(("slew and fan-out buffers", group, str(groups[group]),
                     watts(("slew and fan-out buffers", group))))
    rows.append(("hold buffers", "all", str(classes["hold buffers"]), watts("hold buffers")))
    for hold in HOLD_CLASSES:
        rows.append(("hold buffers", hold, str(holds[hold]), watts(("hold buffers", hold))))
    own = sum(classes.values())
    rows.append(("top's own cells", "", str(own), ""))
    if power is not None:
        cells_power = sum(v for k, v in power.items() if k[0] not in ("memories", "physical"))
        rows.append(("top's own cells", "power", "", f"{cells_power * 1e3:.2f}"))
        rows.append(("memories, Liberty", "", "", watts("memories")))
        rows.append(("top's own power", "cells and memories' views", "", f"{(cells_power + power[('memories', '')]) * 1e3:.2f}"))
    text = "\n".join("\t".join(row) for row in rows) + "\n"
    if args.out:
        source = f"{args.netlist}" + (f" and {args.power}" if args.power else "")
        open(args.out, "w").write(f"# Generated by checks/census.py from {source}\n" + text)
    width = max(len(row[0]) + len(row[1]) for row in rows) + 4
    for row in rows:
        label = row[0] + (f", {row[1]}" if row[1] else "")
        print(f"{label:{width}s}{row[2]:>8s}{row[3]:>10s}")
    print(f"census: {own:,} cells of {top.name}'s own")


if __name__ == "__main__":
    main()
