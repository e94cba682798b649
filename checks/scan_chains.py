#!/usr/bin/env python3
"""Scan chains of a netlist, their table and a shift testbench: scan_chains.py NETLIST [TILE_NETLIST] TESTBENCH"""
import random
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
# The repairs also take the kit's clock inverters (CKINVDC) as plain inverters on data nets.
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7")
# A lock-up latch passes the bit on half a cycle after the flop ahead of it has taken it,
# so it adds no stage. Only a latch transparent while the clock is low (DLL) does that
# behind a rising-edge flop.
LATCH = re.compile(r"^D[LH]Lx\d+_ASAP7")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7")
CHECKED_BITS = 64
MAX_DEPTH = 32
# The chains of one clock share its flops evenly; more than this off their mean fails.
BALANCE = 0.05


class Chains:
    def __init__(self, design, tile_chains=None, tile_name=None):
        self.design = design
        self.tile_chains = tile_chains or {}
        self.tile_name = tile_name
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in design.assigns:
            alias[find(left)] = find(right)
        self.find = find
        self.loads = {}
        for index, (master, name, pins) in enumerate(design.instances):
            for pin, net in pins.items():
                self.loads.setdefault(find(net), []).append((index, pin))
        self.outputs = {}
        for left, right in design.assigns:
            match = re.match(r"^scan_out\[(\d+)\]$", left)
            if match:
                self.outputs[find(right)] = int(match.group(1))
        self.clock_drivers = {}
        self.gates = {}
        for master, name, pins in design.instances:
            if (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                self.clock_drivers[find(pins["Y"])] = pins.get("A")
            elif CLOCK_GATE.match(master) and "GCLK" in pins:
                self.clock_drivers[find(pins["GCLK"])] = pins.get("CLK")
                self.gates[find(pins["GCLK"])] = name
        self.ports = set(design.ports)

    def clock(self, net):
        """The input port that a clock net comes from, through buffers and clock gates."""
        for _ in range(MAX_DEPTH * 4):
            net = self.find(net)
            if net in self.ports:
                return net
            if net not in self.clock_drivers or self.clock_drivers[net] is None:
                return None
            net = self.clock_drivers[net]
        return None

    def branch(self, net):
        """The clock gate or input port whose branch of the tree drives a clock net."""
        for _ in range(MAX_DEPTH * 4):
            net = self.find(net)
            if net in self.ports:
                return net
            if net in self.gates:
                return self.gates[net]
            if net not in self.clock_drivers or self.clock_drivers[net] is None:
                return None
            net = self.clock_drivers[net]
        return None

    def stages(self, net):
        """The chain stages that a net reaches through buffers and inverters, with their inversions."""
        found = []
        frontier = [(self.find(net), 0)]
        for _ in range(MAX_DEPTH):
            further = []
            for net, inversions in frontier:
                match = re.match(r"^scan_out\[(\d+)\]$", net)
                if match:
                    found.append(("port", int(match.group(1)), inversions))
                elif net in self.outputs:
                    found.append(("port", self.outputs[net], inversions))
                for index, pin in self.loads.get(net, []):
                    master, name, pins = self.design.instances[index]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", index, inversions))
                    elif LATCH.match(master) and pin == "D":
                        found.append(("latch", index, inversions))
                    elif master == self.tile_name and pin.startswith("scan_in["):
                        found.append(("tile", (index, int(pin[8:-1])), inversions))
                    elif BUFFER.match(master) and pin == "A":
                        further.append((self.find(pins["Y"]), inversions))
                    elif INVERTER.match(master) and pin == "A":
                        further.append((self.find(pins["Y"]), inversions + 1))
            frontier = further
        return found

    def describe(self, kind, where):
        if kind in ("flop", "latch"):
            return f"{kind} {self.design.instances[where][1]}"
        if kind == "tile":
            return f"{self.design.instances[where[0]][1]}/scan_in[{where[1]}]"
        return f"scan_out[{where}]"

    def trace(self, chain):
        """scan_in[chain] to scan_out[chain]: its length, inversions, clocks, lock-up latches and the tile chains on the way.

        SDFH has only QN, so every flop inverts. Crossings count the places where the
        chain passes from one branch of the clock tree to another between two of this
        level's flops with no lock-up latch between them.
        """
        net = f"scan_in[{chain}]"
        result = {"length": 0, "inversions": 0, "clocks": set(), "tiles": [], "flops": 0, "latches": 0, "crossings": 0}
        seen = set()
        launch = None
        latched = False
        while True:
            found = self.stages(net)
            kinds = {(kind, str(where)) for kind, where, _ in found}
            if len(kinds) != 1:
                where = ", ".join(sorted({self.describe(kind, where) for kind, where, _ in found})) or "nothing"
                raise ValueError(f"chain {chain} after {result['length']} flops reaches {where}")
            kind, where, extra = found[0]
            result["inversions"] += extra
            if kind == "port":
                if where != chain:
                    raise ValueError(f"chain {chain} ends at scan_out[{where}]")
                result["inversions"] %= 2
                return result
            if where in seen:
                raise ValueError(f"chain {chain} loops")
            seen.add(where)
            master, name, pins = self.design.instances[where if kind != "tile" else where[0]]
            if kind == "latch":
                if not LOCKUP.match(master):
                    raise ValueError(f"chain {chain} passes through {name}, a {master}, which is no lock-up latch")
                if launch is None:
                    raise ValueError(f"chain {chain} reaches lock-up latch {name} from no flop of {self.design.name}")
                flop_name, flop_branch = launch
                if self.branch(pins["CLK"]) != flop_branch:
                    raise ValueError(f"chain {chain}: lock-up latch {name} is clocked from {self.branch(pins['CLK'])}, "
                                     f"and flop {flop_name} ahead of it from {flop_branch}")
                result["latches"] += 1
                result["clocks"].add(self.clock(pins["CLK"]))
                latched = True
                net = pins["Q"]
            elif kind == "flop":
                result["length"] += 1
                result["flops"] += 1
                result["inversions"] += 1
                result["clocks"].add(self.clock(pins["CLK"]))
                branch = self.branch(pins["CLK"])
                if launch is not None and branch != launch[1] and not latched:
                    result["crossings"] += 1
                launch = (name, branch)
                latched = False
                net = pins["QN"]
            else:
                launch = None
                index, tile_chain = where
                inner = self.tile_chains[tile_chain]
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["clocks"] |= {self.clock(pins[clock]) if clock in pins else None for clock in inner["clocks"]}
                result["tiles"].append((self.design.instances[index][1], tile_chain, inner["length"]))
                net = pins[f"scan_out[{tile_chain}]"]


def chain_count(design):
    direction, width = design.ports.get("scan_in", (None, None))
    if direction != "input" or width is None:
        raise ValueError(f"{design.path} has no scan_in bus")
    return width[0] - width[1] + 1


def testbench(design, chains, path):
    seeds = random.Random(1)
    count = len(chains)
    longest = max(length for length, _ in chains)
    patterns = [f"{CHECKED_BITS}'h{seeds.getrandbits(CHECKED_BITS):016x}" for _ in chains]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  logic clk = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  int length [{count}] = '{{{', '.join(str(length) for length, _ in chains)}}};",
        f"  bit inverted [{count}] = '{{{', '.join(str(parity) for _, parity in chains)}}};",
        f"  bit [{CHECKED_BITS - 1}:0] pattern [{count}] = '{{{', '.join(patterns)}}};",
        "  int errors = 0;",
        "",
        f"  {design.name} dut (",
    ]
    connections = []
    for port, (direction, width) in sorted(design.ports.items()):
        if port in ("clk", "pclk"):
            connections.append(f"    .{port}(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in ("scan_en", "test_mode", "rst_n", "presetn"):
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  always #5ns clk = ~clk;",
        "",
        "  // Each cycle is sampled and driven halfway through the low phase, so bit j enters",
        "  // at edge j + 1 and must leave after edge j + length.",
        "  initial begin",
        "    #2.5ns;",
        f"    for (int cycle = 0; cycle < {longest + CHECKED_BITS}; cycle++) begin",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        automatic int bit_index = cycle - length[chain];",
        "        if (bit_index == -1 && !$isunknown(scan_out[chain])) begin",
        "          errors++;",
        "          $display(\"ERROR: chain %0d gives %b after %0d edges, before its %0d flops are full\",",
        "                   chain, scan_out[chain], cycle, length[chain]);",
        "        end",
        f"        if (bit_index >= 0 && bit_index < {CHECKED_BITS}",
        "            && scan_out[chain] !== (pattern[chain][bit_index] ^ inverted[chain])) begin",
        "          errors++;",
        "          if (errors < 20)",
        "            $display(\"ERROR: chain %0d bit %0d leaves as %b, expected %b\",",
        "                     chain, bit_index, scan_out[chain], pattern[chain][bit_index] ^ inverted[chain]);",
        "        end",
        f"        scan_in[chain] = cycle < {CHECKED_BITS} ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "      #10ns;",
        "    end",
        "    if (errors == 0) begin",
        f"      $display(\"summary: {count} chains of {min(length for length, _ in chains):,} to {longest:,} flops, "
        f"{CHECKED_BITS} bits each at the traced length\");",
        "      $display(\"BENCH PASS\");",
        "    end else begin",
        "      $display(\"summary: %0d bits wrong\", errors);",
        "      $display(\"BENCH FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_chains.py NETLIST [TILE_NETLIST] TESTBENCH")
    design = netlist.read(sys.argv[1], "scan")
    tile_chains, tile_name = {}, None
    try:
        if len(sys.argv) == 4:
            tile = netlist.read(sys.argv[2], "scan")
            tile_name = tile.name
            inner = Chains(tile)
            tile_chains = {chain: inner.trace(chain) for chain in range(chain_count(tile))}
            for result in tile_chains.values():
                if None in result["clocks"]:
                    raise ValueError(f"a chain of {tile.name} has a flop whose clock reaches no port")
        outer = Chains(design, tile_chains, tile_name)
        chains = [outer.trace(chain) for chain in range(chain_count(design))]
    except (ValueError, KeyError) as error:
        print(f"scan {design.name}: FAIL, {error}")
        sys.exit(1)

    failures = []
    for chain, result in enumerate(chains):
        if len(result["clocks"]) != 1 or None in result["clocks"]:
            failures.append(f"chain {chain} is clocked by {', '.join(sorted(map(str, result['clocks'])))}")
    for clock in sorted({clock for result in chains for clock in result["clocks"] if clock}):
        lengths = [result["length"] for result in chains if result["clocks"] == {clock}]
        mean = sum(lengths) / len(lengths)
        for chain, result in enumerate(chains):
            if result["clocks"] == {clock} and abs(result["length"] - mean) > BALANCE * mean:
                failures.append(f"chain {chain} has {result['length']} flops, more than {BALANCE:.0%} "
                                f"off the mean of {mean:.1f} on {clock}")

    print(f"{'chain':>5}  {'clock':<6} {'ports':<26} {'through':<24} {'top flops':>9} {'length':>6}  "
          f"{'latches':>7} {'crossings':>9}  parity")
    for chain, result in enumerate(chains):
        through = ", ".join(f"{name} chain {index} ({length})" for name, index, length in result["tiles"]) or "-"
        print(f"{chain:>5}  {'/'.join(sorted(map(str, result['clocks']))):<6} "
              f"{f'scan_in[{chain}] > scan_out[{chain}]':<26} {through:<24} {result['flops']:>9} "
              f"{result['length']:>6}  {result['latches']:>7} {result['crossings']:>9}  "
              f"{'inverting' if result['inversions'] else 'not inverting'}")
    print(f"lock-up latches: {sum(result['latches'] for result in chains)}, crossings between branches of the "
          f"clock tree without one: {sum(result['crossings'] for result in chains)}")
    longest = max(result["length"] for result in chains)
    print(f"longest chain: {longest} flops, so {longest} shift cycles load a pattern")
    if failures:
        for failure in failures:
            print(f"scan {design.name}: FAIL, {failure}")
        sys.exit(1)
    testbench(design, [(result["length"], result["inversions"]) for result in chains], sys.argv[-1])


if __name__ == "__main__":
    main()
