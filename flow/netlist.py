"""Flat gate-level netlist and LEF readers for the report and picture scripts."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.:;])|(\S)")


class NetlistError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, punct, other = match.groups()
        if other is not None:
            raise NetlistError(f"unexpected character {other!r} at offset {match.start()}")
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", punct)


class Netlist:
    """One flat module: ports, instances, and the pins on every net."""

    def __init__(self):
        self.name = ""
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_nets = defaultdict(list)

    def connect(self, macros):
        for name, (master, pins) in self.instances.items():
            macro = macros.get(master)
            if macro is None:
                raise NetlistError(f"{name}: no LEF view of {master}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = macro.pins.get(pin) or macro.pins.get(base)
                if direction is None:
                    raise NetlistError(f"{name}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, (direction, bits) in self.ports.items():
            for net in bits:
                self.port_nets[net].append(port)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    stream = list(tokens(text))
    position = 0
    netlist = Netlist()
    ranges = {}

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            context = " ".join(item[1] for item in stream[max(0, position - 6):position + 6])
            raise NetlistError(f"expected {value or kind}, found {token[1]!r} near: {context}")
        position += 1
        return token[1]

    def bit_range():
        if peek()[1] != "[":
            return None
        take("punct", "[")
        high = int(take("number"))
        take("punct", ":")
        low = int(take("number"))
        take("punct", "]")
        return high, low

    def net_reference():
        name = take("name")
        if peek()[1] == "[":
            take("punct", "[")
            bit = take("number")
            take("punct", "]")
            return [f"{name}[{bit}]"]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        if peek()[1] == "{":
            take("punct", "{")
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take("punct", ",")
                    continue
                take("punct", "}")
                return bits
        if peek()[0] == "constant":
            take("constant")
            return [None]
        return net_reference()

    take("name", "module")
    netlist.name = take("name")
    take("punct", "(")
    while peek()[1] != ")":
        take("name")
        if peek()[1] == ",":
            take("punct", ",")
    take("punct", ")")
    take("punct", ";")

    while True:
        keyword = peek()
        if keyword == ("name", "endmodule"):
            take()
            break
        if keyword[0] == "end":
            raise NetlistError("no endmodule")
        if keyword[1] in ("input", "output", "inout", "wire"):
            take()
            span = bit_range()
            while True:
                name = take("name")
                if span:
                    ranges[name] = span
                if keyword[1] != "wire":
                    if span:
                        high, low = span
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    netlist.ports[name] = (keyword[1], bits)
                if peek()[1] == ",":
                    take("punct", ",")
                    continue
                take("punct", ";")
                break
            continue
        if keyword[1] == "assign":
            raise NetlistError("assign statements are not read")

        master = take("name")
        instance = take("name")
        take("punct", "(")
        pins = {}
        while peek()[1] != ")":
            take("punct", ".")
            pin = take("name")
            take("punct", "(")
            bits = expression() if peek()[1] != ")" else []
            take("punct", ")")
            if len(bits) == 1:
                if bits[0] is not None:
                    pins[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    if net is not None:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            if peek()[1] == ",":
                take("punct", ",")
        take("punct", ")")
        take("punct", ";")
        if instance in netlist.instances:
            raise NetlistError(f"instance {instance} appears twice")
        netlist.instances[instance] = (master, pins)

    if position != len(stream):
        raise NetlistError(f"{len(stream) - position} tokens after endmodule")
    return netlist


def read_def_header(path):
    """Units and die area from the lines ahead of the components."""
    units = None
    die = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise NetlistError(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise NetlistError(f"{path}: no UNITS or DIEAREA ahead of the components")
    return units, [value / units for value in die]


def read_def_components(path):
    """Placed components: name, master and lower-left corner in DEF units."""
    placed = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return placed
            match = pattern.match(line)
            if match is None:
                raise NetlistError(f"{path}: component line not read: {line.strip()}")
            name, master, _, x, y, orient = match.groups()
            placed[name.replace("\\", "")] = (master, int(x), int(y), orient)
    raise NetlistError(f"{path}: no END COMPONENTS")
