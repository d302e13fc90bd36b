"""Reader for the flat gate-level netlists that synthesis and the layout write."""

import gzip
import re

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def bare(name):
    """A name as odb and the timer print it: no escape and no trailing blank."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        start = text.index("module ")
        body = text[start:text.index("endmodule", start)]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            self.aliases[bare(left)] = bare(right)
        self.cells = {}
        declarations = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
        declarations = declarations[declarations.index(";") + 1:]
        for master, name, pins in CELL.findall(declarations):
            if master in ("module", "assign"):
                continue
            self.cells[bare(name)] = (master, {pin: bare(net) for pin, net in PIN.findall(pins) if net})

    def loads(self, outputs):
        """Map from each net to the (cell, pin) pairs that read it, given a function naming output pins."""
        readers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in outputs(master):
                    readers.setdefault(net, []).append((name, pin))
        return readers
