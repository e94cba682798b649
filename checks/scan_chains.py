#!/usr/bin/env python3
"""Scan chains of a netlist and a shift testbench: scan_chains.py NETLIST [TILE_NETLIST] TESTBENCH"""
import random
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INVx\w*_ASAP7")
CHECKED_BITS = 64
MAX_DEPTH = 32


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
                    elif master == self.tile_name and pin.startswith("scan_in["):
                        found.append(("tile", (index, int(pin[8:-1])), inversions))
                    elif BUFFER.match(master) and pin == "A":
                        further.append((self.find(pins["Y"]), inversions))
                    elif INVERTER.match(master) and pin == "A":
                        further.append((self.find(pins["Y"]), inversions + 1))
            frontier = further
        return found

    def trace(self, chain):
        """Length and inversions of scan_in[chain] to scan_out[chain]; SDFH has only QN, so every flop inverts."""
        net = f"scan_in[{chain}]"
        length = inversions = 0
        seen = set()
        while True:
            found = self.stages(net)
            kinds = {(kind, str(where)) for kind, where, _ in found}
            if len(kinds) != 1:
                where = ", ".join(sorted(f"{kind} {where}" for kind, where in kinds)) or "nothing"
                raise ValueError(f"chain {chain} after {length} flops reaches {where}")
            kind, where, extra = found[0]
            inversions += extra
            if kind == "port":
                if where != chain:
                    raise ValueError(f"chain {chain} ends at scan_out[{where}]")
                return length, inversions % 2
            if where in seen:
                raise ValueError(f"chain {chain} loops")
            seen.add(where)
            if kind == "flop":
                length += 1
                inversions += 1
                net = self.design.instances[where][2]["QN"]
            else:
                index, tile_chain = where
                tile_length, tile_inversions = self.tile_chains[tile_chain]
                length += tile_length
                inversions += tile_inversions
                net = self.design.instances[index][2][f"scan_out[{tile_chain}]"]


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
        outer = Chains(design, tile_chains, tile_name)
        chains = [outer.trace(chain) for chain in range(chain_count(design))]
    except (ValueError, KeyError) as error:
        print(f"scan {design.name}: FAIL, {error}")
        sys.exit(1)

    for chain, (length, parity) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
    testbench(design, chains, sys.argv[-1])


if __name__ == "__main__":
    main()
