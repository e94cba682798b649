"""Reader of the flat Verilog netlists that OpenROAD writes, for the checks."""
import os
import re
import sys

# Physical cells, which carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ]+|\w+(?:\[\d+\])?|[(){}.,;=\[\]:]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """One flat module: its ports, its cell instances and its assigns."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        self.path = path
        self.name = None
        self.ports = {}
        self.instances = []
        self.assigns = []
        self._parse(open(path).read())

    def _parse(self, text):
        words = list(tokens(text))
        position = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        while position < len(words):
            word = take()
            if word == "module":
                if self.name is not None:
                    raise ValueError(f"{self.path}: more than one module")
                self.name = take()
                while take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                if word != "wire":
                    for name in names:
                        self.ports[name] = (word, width)
            elif word == "assign":
                left = take()
                if take() != "=":
                    raise ValueError(f"{self.path}: unread assign to {left}")
                right = take()
                if take() != ";":
                    raise ValueError(f"{self.path}: unread assign to {left}")
                self.assigns.append((left, right))
            elif word == "endmodule":
                pass
            elif re.match(r"^[A-Za-z_]", word):
                master, name = word, take()
                if take() != "(":
                    raise ValueError(f"{self.path}: unread instance {name} of {master}")
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    if word != ".":
                        raise ValueError(f"{self.path}: unread connection of {name}")
                    pin = take()
                    take()
                    if words[position] == "{":
                        take()
                        bits = []
                        while True:
                            word = take()
                            if word == "}":
                                break
                            if word != ",":
                                bits.append(word)
                        # A concatenation lists the most significant bit first.
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    elif words[position] == ")":
                        pass
                    else:
                        pins[pin] = take()
                    if take() != ")":
                        raise ValueError(f"{self.path}: unread connection {name}.{pin}")
                if take() != ";":
                    raise ValueError(f"{self.path}: instance {name} not closed")
                self.instances.append((master, name, pins))
            else:
                raise ValueError(f"{self.path}: unread word '{word}' at token {position}")
        if self.name is None:
            raise ValueError(f"{self.path}: no module")

    def masters(self):
        counts = {}
        for master, _, _ in self.instances:
            counts[master] = counts.get(master, 0) + 1
        return counts


def kit_cell(master):
    return "_ASAP7_75t_" in master


def logic_cells(netlist):
    """Kit cells without the physical ones, by master."""
    return {master: count for master, count in netlist.masters().items()
            if kit_cell(master) and not PHYSICAL.match(master)}


def read(path, check):
    """The netlist, or a result line and exit 1 when it is missing or unread."""
    try:
        return Netlist(path)
    except FileNotFoundError:
        print(f"{check}: FAIL, missing: {path}")
    except ValueError as error:
        print(f"{check}: FAIL, {error}")
    except IndexError:
        print(f"{check}: FAIL, {path} ends early")
    sys.exit(1)
