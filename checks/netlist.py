# Flat gate netlist and LEF readers

import re
import sys

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
NAME = re.compile(r"\\\S+|[^\s{},]+")


def fail(message):
    print(message, flush=True)
    sys.exit(1)


def clean(name):
    """Drop the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Masters of the LEF files by name, with class, size and pin directions."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        fail(f"no LEF masters read from {' '.join(paths)}")
    return masters


class Netlist:
    """Instances with their pin connections, ports, and the drivers and loads of every net."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.assigns = []
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            fail(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        for statement in text.split(";"):
            self.read_statement(statement)
        if not self.instances:
            fail(f"{path}: no instances read")

    def read_statement(self, statement):
        words = statement.split()
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            self.read_port(keyword, statement)
        elif keyword in DECLARATIONS:
            return
        elif keyword == "assign":
            match = ASSIGN.match(statement)
            if not match:
                fail(f"{self.path}: unread assign: {statement.strip()[:120]}")
            self.assigns.append((clean(match.group(1)), clean(match.group(2))))
        else:
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{self.path}: unread statement: {statement.strip()[:120]}")
            master, name, body = match.groups()
            pins = {}
            for pin, text in CONNECTION.findall(body):
                nets = [clean(net) for net in NAME.findall(text)]
                pins[pin] = nets if text.strip().startswith("{") else (nets[0] if nets else None)
            if body.count(".") > 0 and not pins:
                fail(f"{self.path}: unread connections of {name}")
            self.instances[clean(name)] = (master, pins)

    def read_port(self, direction, statement):
        match = re.match(r"^\s*\w+\s*(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", statement)
        if not match:
            fail(f"{self.path}: unread port: {statement.strip()[:120]}")
        name = clean(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[name] = direction

    def index(self, masters):
        """Sort every pin into drivers and loads of its nets by the LEF's pin directions."""
        for name, (master_name, pins) in self.instances.items():
            master = masters.get(master_name)
            if master is None:
                fail(f"{self.path}: {name} is of {master_name}, which no LEF defines")
            for pin, nets in pins.items():
                if nets is None:
                    continue
                direction = master.pins.get(pin)
                if direction is None:
                    fail(f"{self.path}: {master_name} has no pin {pin} ({name})")
                table = self.drivers if direction == "OUTPUT" else self.loads
                for net in nets if isinstance(nets, list) else [nets]:
                    table.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
