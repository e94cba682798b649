#!/usr/bin/env python3
"""Cones of a functional ECO: eco_cones.py NAME LAYOUT.v PATCHED.v OUT.tcl REPORT LIBERTY...

LAYOUT.v is the released routed level and PATCHED.v the synthesis of the patched RTL.
Register names match between them; gate and net names do not. We simulate both on the
same random inputs and register outputs, take the registers whose next state differs,
and write, for the layout script, the patched netlist's fan-in cones of those registers
and of the registers that the patch adds. A cone stops at a net whose simulated value
equals that of a net in the layout, which is then used as it is. Nets that blocks,
memories or latches drive are not simulated: registers behind them are left out of the
comparison, and a cone that reaches one stops the script. NAME prefixes the new cells
and nets. Sign-off proves the final layout equal to the patched netlist, so the
simulation only has to find the cones.
"""
import collections
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ]+|[\w$]+(?:\[\d+\])?|[(){}.,;=\[\]:]")
GROUP = 1 << 13
MASK = (1 << (5 * GROUP)) - 1
SEED = 1


# Netlist
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.assigns = {}
        words = [w[1:] if w.startswith("\\") else w
                 for w in TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S))]
        position = 0
        while position < len(words):
            word = words[position]
            position += 1
            if word == "module":
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "wire"):
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = words[position]
                    position += 2
                    if word != "wire":
                        bits = [name] if width is None else [f"{name}[{b}]" for b in range(width[1], width[0] + 1)]
                        for bit in bits:
                            self.ports[bit] = word
                    if words[position - 1] == ";":
                        break
            elif word == "assign":
                end = words.index(";", position)
                statement = words[position:end]
                position = end + 1
                split = statement.index("=")
                left = [w for w in statement[:split] if w not in "{},"]
                right = [w for w in statement[split + 1:] if w not in "{},"]
                if len(left) != len(right):
                    sys.exit(f"eco_cones: unread assign {' '.join(statement)}")
                for target, value in zip(left, right):
                    self.assigns[target] = value
            elif word == "endmodule":
                pass
            else:
                master, name = word, words[position]
                position += 2
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    # A block's bus pin can take a concatenation, kept as a tuple
                    pin = words[position + 1]
                    position += 3
                    expression = []
                    while words[position] != ")":
                        expression.append(words[position])
                        position += 1
                    position += 1
                    if len(expression) == 1:
                        pins[pin] = expression[0]
                    elif expression:
                        pins[pin] = tuple(w for w in expression if w not in "{},")
                position += 2
                self.cells[name] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and isinstance(net, str):
                    self.driver[net] = (name, pin)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if REGISTER.match(master)}

    def source(self, net):
        """Net after assigns, as its driver sees it."""
        seen = 0
        while net in self.assigns and net not in self.driver and seen < 100:
            net = self.assigns[net]
            seen += 1
        return net


# Liberty functions of the cells in use
def functions(paths, masters):
    table = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell in masters:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                table[(cell, pin)] = compile(re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression), cell, "eval")
    return table


def random_word(generator):
    """One bit per vector. The vectors come in five groups, each drawing its bits at its
    own density, so that rare conditions (a zero exponent field, a zero error term) come
    up often: a half, 1/16 and 1/64 by AND of random words, 15/16 and 63/64 by OR."""
    word = 0
    for kind, count in (("and", 1), ("and", 4), ("or", 4), ("and", 6), ("or", 6)):
        part = generator.getrandbits(GROUP)
        for _ in range(count - 1):
            other = generator.getrandbits(GROUP)
            part = part & other if kind == "and" else part | other
        word = (word << GROUP) | part
    return word


def simulate(netlist, table, leaves, unknown):
    """Value of every net from given values of the ports and register outputs. A net
    without a cell function behind it, and every net that depends on one, goes into
    unknown."""
    values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
    values.update(leaves)
    sys.setrecursionlimit(1000000)

    def value(net):
        net = netlist.source(net)
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None or (netlist.cells[driver[0]][0], driver[1]) not in table:
            unknown.add(net)
            values[net] = 0
            return 0
        name, pin = driver
        master, pins = netlist.cells[name]
        inputs = {p: value(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        if any(netlist.source(n) in unknown for p, n in pins.items() if p not in OUTPUT_PINS):
            unknown.add(net)
        try:
            result = eval(table[(master, pin)], {}, {"v": inputs}) & MASK
        except KeyError:
            # A latch's function names its internal state
            unknown.add(net)
            result = 0
        values[net] = result
        return result
    return value


def leaves_of(netlist):
    leaves = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            leaves[port] = f"port:{port}"
    for name, (master, pins) in netlist.cells.items():
        if REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("TIE"):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    leaves[net] = f"{name}:{pin}"
    return leaves


# Registers pair up by name without synthesis's suffix of the flop type, which changes
# where a patch takes a reset or an enable away. The layout keeps its names.
def plain(name):
    return re.sub(r"\$_\w+_$", "", name)


# A net of the layout stands in for a cone net only if both values are common enough
# that random vectors tell it apart from others.
MIN_COUNT = 512


def main():
    prefix, released_path, patched_path, out_path, report_path = sys.argv[1:6]
    released = Netlist(released_path)
    patched = Netlist(patched_path)
    masters = {m for m, _ in released.cells.values()} | {m for m, _ in patched.cells.values()}
    table = functions(sys.argv[6:], masters)

    # Changed registers: next state differs on the same inputs and register outputs
    values = {}
    evaluate = {}
    unknown = {id(released): set(), id(patched): set()}
    layout_register = {plain(name): name for name in released.registers()}

    # ECO_BIAS holds leaves (a port, or a register's plain name and output pin) at a value
    # in the first half of the first group, so that a change that needs them all at once
    # shows: "apb_psel=1 u_apb_regs.pready_q:QN=1". A second set after a ';' takes the
    # second half of that group.
    sets = [items.split() for items in os.environ.get("ECO_BIAS", "").split(";")]
    if len(sets) > 2:
        sys.exit("eco_cones: ECO_BIAS has more than two sets")
    half = (1 << (GROUP // 2)) - 1
    biases = []
    for index, items in enumerate(sets):
        bias = {}
        for item in items:
            leaf, level = item.rsplit("=", 1)
            bias[leaf] = int(level)
        biases.append((4 * GROUP + index * (GROUP // 2), bias))
    biased = set()
    for design in (released, patched):
        leaves = leaves_of(design)
        words = {}
        for net, key in leaves.items():
            master = design.cells[key.split(":")[0]][0] if not key.startswith("port:") else ""
            if design is patched and REGISTER.match(master):
                cell, pin = key.rsplit(":", 1)
                key = f"{layout_register.get(plain(cell), cell)}:{pin}"
            if master.startswith("TIEHI"):
                words[net] = MASK
            elif master.startswith("TIELO"):
                words[net] = 0
            else:
                words[net] = random_word(random.Random(f"{SEED}:{key}"))
            leaf = key[5:] if key.startswith("port:") else f"{plain(key.rsplit(':', 1)[0])}:{key.rsplit(':', 1)[1]}"
            for shift, bias in biases:
                if leaf in bias:
                    words[net] = words[net] & ~(half << shift) | ((half << shift) if bias[leaf] else 0)
                    biased.add(leaf)
        value = simulate(design, table, words, unknown[id(design)])
        evaluate[id(design)] = value
        values[id(design)] = {name: value(design.cells[name][1]["D"]) for name in design.registers()}
    named = {leaf for _, bias in biases for leaf in bias}
    if named - biased:
        sys.exit(f"eco_cones: ECO_BIAS names no leaf: {sorted(named - biased)[:5]}")
    before = values[id(released)]
    after = values[id(patched)]
    layout_name = {plain(name): name for name in before}
    patched_name = {plain(name): name for name in after}
    added = sorted(name for name in after if plain(name) not in layout_name)
    removed = sorted(name for name in before if plain(name) not in patched_name)
    if removed:
        sys.exit(f"eco_cones: registers gone from the patched netlist: {removed[:5]}")
    pairs = sorted((name, layout_name[plain(name)]) for name in after if plain(name) in layout_name)

    def unread(design, name):
        return design.source(design.cells[name][1]["D"]) in unknown[id(design)]
    left_out = sorted(old for new, old in pairs if unread(released, old) and unread(patched, new))
    uneven = sorted(old for new, old in pairs if unread(released, old) != unread(patched, new))
    uneven += [name for name in added if unread(patched, name)]
    if uneven:
        sys.exit(f"eco_cones: registers behind unsimulated nets in one netlist only, or added: {uneven[:5]}")
    changed_pairs = [(new, old) for new, old in pairs if old not in left_out and after[new] != before[old]]
    changed = [new for new, old in changed_pairs]

    # Logic nets of the layout by value
    layout_value = evaluate[id(released)]
    known = {}
    for net, (name, pin) in sorted(released.driver.items()):
        master = released.cells[name][0]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or (master, pin) not in table:
            continue
        word = layout_value(net)
        if net in unknown[id(released)]:
            continue
        ones = bin(word).count("1")
        if MIN_COUNT <= ones <= 5 * GROUP - MIN_COUNT:
            known.setdefault(word, net)

    # Fan-in cones in the patched netlist, to register outputs, clock gates, ports and
    # nets that the layout has already
    patched_value = evaluate[id(patched)]
    cone = {}
    reused = {}
    stack = [patched.cells[name][1]["D"] for name in changed + added]
    while stack:
        net = patched.source(stack.pop())
        if net not in patched.driver or net in reused:
            continue
        name, _ = patched.driver[net]
        master, pins = patched.cells[name]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or name in cone:
            continue
        word = patched_value(net)
        if net in unknown[id(patched)]:
            sys.exit(f"eco_cones: the cone of a changed register reaches {net}, which is not simulated")
        if word in known:
            reused[net] = known[word]
            continue
        cone[name] = (master, pins)
        stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)

    def token(net):
        net = patched.source(net)
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in reused:
            return f"layout:{reused[net]}"
        if net in patched.driver:
            name, pin = patched.driver[net]
            if name not in cone:
                return f"pin:{layout_register.get(plain(name), name)}:{pin}"
            return f"net:{prefix}_{net.strip('_')}"
        if patched.ports.get(net) == "input":
            # A port is taken from the net of its input buffer, where the layout has one
            word = patched_value(net)
            if word in known:
                return f"layout:{known[word]}"
            return f"port:{net}"
        sys.exit(f"eco_cones: {net} has no driver")

    # Tcl lists for the layout script
    def quote(text):
        return "{" + text + "}"
    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from the released and the patched netlists ({prefix})\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, pins = cone[name]
            connections = " ".join(f"{pin} {quote(token(net)) if pin not in OUTPUT_PINS else quote(f'net:{prefix}_' + patched.source(net).strip('_'))}"
                                   for pin, net in sorted(pins.items()))
            out.write(f"  {{{prefix}_{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name, old in changed_pairs:
            out.write(f"  {{{quote(old)} {quote(token(patched.cells[name][1]['D']))}}}\n")
        out.write("}\n")
        out.write("set eco_added {\n")
        for name in added:
            master, pins = patched.cells[name]
            # A clock port is named as it is: the script looks up the flops on that clock
            clock_net = patched.source(pins["CLK"])
            clock = f"port:{clock_net}" if patched.ports.get(clock_net) == "input" else token(clock_net)
            out.write(f"  {{{quote(name)} {master} {quote(token(pins['D']))} {quote(clock)} {quote(f'net:{prefix}_' + patched.source(pins['QN']).strip('_'))}}}\n")
        out.write("}\n")

    # Report
    classes = collections.Counter()
    for master, _ in cone.values():
        classes[re.sub(r"x\w*_ASAP7_75t_\w$", "", master)] += 1
    with open(report_path, "w") as report:
        report.write(f"vectors {5 * GROUP}\n")
        report.write(f"registers changed {len(changed)}, added {len(added)}, left out behind unsimulated nets {len(left_out)}, leaves biased {sum(len(bias) for _, bias in biases)}\n")
        for name, old in changed_pairs:
            report.write(f"changed {old}\n")
        for name in added:
            report.write(f"added {name}\n")
        report.write(f"cone cells {len(cone)}, layout nets taken {len(reused)}\n")
        for kind, count in sorted(classes.items()):
            report.write(f"cone {kind} {count}\n")
    print(f"eco_cones: {len(changed)} registers changed, {len(added)} added, {len(cone)} cone cells, {len(left_out)} registers left out")


if __name__ == "__main__":
    main()
