# DEF, LEF and netlist readers

import re
from pathlib import Path


class ParseError(Exception):
    pass


def _tokens(path):
    text = Path(path).read_text()
    for line in text.splitlines():
        yield from line.split("#", 1)[0].split()


def unescape(name):
    return name.replace("\\", "")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.kind.startswith("BLOCK")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = set()


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise ParseError(f"layer {layer} is not a routing layer of the technology")
        return self.routing_layers.index(layer) + 1


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        tokens = list(_tokens(path))
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "TYPE":
                if tokens[index + 3] == "ROUTING" and tokens[index + 1] not in library.routing_layers:
                    library.routing_layers.append(tokens[index + 1])
                index += 4
            elif word == "SITE" and index + 1 < len(tokens):
                name = tokens[index + 1]
                end = tokens.index("END", index)
                if "SIZE" in tokens[index:end]:
                    at = tokens.index("SIZE", index)
                    library.sites[name] = (float(tokens[at + 1]), float(tokens[at + 3]))
                index = end + 2
            elif word == "MACRO":
                index = _read_macro(tokens, index, library)
            else:
                index += 1
    return library


def _read_macro(tokens, index, library):
    macro = Macro(tokens[index + 1])
    index += 2
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == macro.name:
            library.macros[macro.name] = macro
            return index + 2
        if word == "CLASS":
            end = tokens.index(";", index)
            macro.kind = " ".join(tokens[index + 1:end])
            index = end + 1
        elif word == "SIZE":
            macro.width = float(tokens[index + 1])
            macro.height = float(tokens[index + 3])
            index += 5
        elif word == "PIN":
            pin = Pin(tokens[index + 1])
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == pin.name):
                if tokens[index] == "DIRECTION":
                    pin.direction = tokens[index + 1]
                elif tokens[index] == "USE":
                    pin.use = tokens[index + 1]
                elif tokens[index] == "LAYER":
                    pin.layers.add(tokens[index + 1])
                index += 1
            macro.pins[pin.name] = pin
            index += 2
        elif word == "OBS":
            index = tokens.index("END", index) + 1
        else:
            index += 1
    raise ParseError(f"macro {macro.name} has no END")


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = 0
        self.y = 0
        self.orient = "N"


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = ""
        self.shape = None
        self.status = ""
        self.x = 0
        self.y = 0
        self.orient = "N"

    def rect(self):
        if self.shape is None:
            return (self.x, self.y, self.x, self.y)
        (x1, y1), (x2, y2) = self.shape
        corners = [_orient_point(self.orient, x, y) for x, y in ((x1, y1), (x2, y2))]
        xs = [self.x + x for x, _ in corners]
        ys = [self.y + y for _, y in corners]
        return (min(xs), min(ys), max(xs), max(ys))


def _orient_point(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = set()
        self.use = "SIGNAL"


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.blockages = []
        self.scan_chains = None
        self.sections = set()

    def microns(self, value):
        return value / self.units

    def row_box(self):
        boxes = [row["box"] for row in self.rows]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def _section(tokens, index):
    # Return the statements of a section, each a list of tokens without its closing ';', and the index after it
    statements = []
    current = []
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and not current:
            return statements, index + 2
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    raise ParseError("a section has no END")


def read_def(path, library):
    tokens = list(_tokens(path))
    design = Design()
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            index += 2
        elif word == "DESIGN":
            design.name = tokens[index + 1]
            index += 3
        elif word == "UNITS":
            design.units = int(tokens[index + 3])
            index += 5
        elif word == "DIEAREA":
            numbers = [int(t) for t in tokens[index:tokens.index(";", index)] if re.fullmatch(r"-?\d+", t)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            index = tokens.index(";", index) + 1
        elif word == "ROW":
            end = tokens.index(";", index)
            design.rows.append(_row(tokens[index:end], library))
            index = end + 1
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS",
                      "REGIONS", "GROUPS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS",
                      "PINPROPERTIES"):
            design.sections.add(word)
            start = index + (1 if word == "PROPERTYDEFINITIONS" else 3)
            statements, index = _section(tokens, start)
            reader = {
                "COMPONENTS": _components, "PINS": _pins, "NETS": _nets,
                "SPECIALNETS": _special_nets, "BLOCKAGES": _blockages, "SCANCHAINS": _scan_chains,
            }.get(word)
            if reader:
                reader(design, statements)
        else:
            index += 1
    if design.die is None:
        raise ParseError(f"{path} has no DIEAREA")
    return design


def _row(words, library):
    x, y = int(words[3]), int(words[4])
    count_x = int(words[7]) if "DO" in words else 1
    count_y = int(words[9]) if "BY" in words else 1
    site = words[2]
    if site not in library.sites:
        raise ParseError(f"row {words[1]} uses site {site}, which no LEF defines")
    width, height = library.sites[site]
    return {"name": words[1], "site": site, "box": (x, y, x + round(count_x * width * 1000),
                                                       y + round(count_y * height * 1000))}


def _components(design, statements):
    for words in statements:
        if not words or words[0] != "-":
            continue
        component = Component(unescape(words[1]), words[2])
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
                component.status = word
                component.x, component.y = int(words[at + 2]), int(words[at + 3])
                component.orient = words[at + 5]
            elif word == "UNPLACED" and words[at - 1] == "+":
                component.status = word
        design.components[component.name] = component


def _pins(design, statements):
    for words in statements:
        if not words or words[0] != "-":
            continue
        pin = DefPin(unescape(words[1]))
        at = 2
        while at < len(words):
            word = words[at]
            if word == "NET":
                pin.net = unescape(words[at + 1])
            elif word == "DIRECTION":
                pin.direction = words[at + 1]
            elif word == "USE":
                pin.use = words[at + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[at + 1]
                numbers = [int(w) for w in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", w)][:4]
                pin.shape = ((numbers[0], numbers[1]), (numbers[2], numbers[3]))
            elif word in ("PLACED", "FIXED", "COVER") and not pin.status:
                pin.status = word
                pin.x, pin.y = int(words[at + 2]), int(words[at + 3])
                pin.orient = words[at + 5]
            at += 1
        design.pins[pin.name] = pin


def _net_body(net, words):
    at = 2
    while at < len(words) and words[at] != "+":
        if words[at] == "(":
            close = words.index(")", at)
            inst, pin = words[at + 1], words[at + 2]
            net.connections.append((unescape(inst), unescape(pin)))
            at = close + 1
        else:
            at += 1
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[at - 1] == "+" or word == "NEW":
            net.layers.add(words[at + 1])
        elif word == "USE" and words[at - 1] == "+":
            net.use = words[at + 1]
        at += 1


def _nets(design, statements):
    for words in statements:
        if not words or words[0] != "-":
            continue
        net = Net(unescape(words[1]))
        _net_body(net, words)
        design.nets[net.name] = net


def _special_nets(design, statements):
    for words in statements:
        if not words or words[0] != "-":
            continue
        net = Net(unescape(words[1]))
        _net_body(net, words)
        design.special_nets[net.name] = net


def _blockages(design, statements):
    for words in statements:
        if not words or words[0] != "-":
            continue
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        kind = words[1]
        layer = words[2] if kind == "LAYER" else ""
        for at in range(0, len(numbers) - 3, 4):
            design.blockages.append({
                "kind": kind, "layer": layer, "soft": "SOFT" in words,
                "box": tuple(numbers[at:at + 4]),
            })


def _scan_chains(design, statements):
    chains = {}
    for words in statements:
        if not words or words[0] != "-":
            continue
        chain = {"start": None, "stop": None, "instances": []}
        at = 2
        mode = ""
        while at < len(words):
            word = words[at]
            if word == "+":
                mode = words[at + 1]
                if mode in ("START", "STOP"):
                    chain[mode.lower()] = (unescape(words[at + 2]), words[at + 3] if at + 3 < len(words) else "")
                at += 2
                continue
            if word == "(":
                at = words.index(")", at) + 1
                continue
            if mode in ("FLOATING", "ORDERED"):
                chain["instances"].append(unescape(word))
            at += 1
        chains[unescape(words[1])] = chain
    design.scan_chains = chains


# Netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    # Return {module: [(master, instance)]} of a structural netlist
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        found = MODULE.match(line)
        if found:
            current = found.group(1)
            modules[current] = []
            continue
        if current is None:
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            modules[current].append((found.group(1), unescape(found.group(2))))
    if not modules:
        raise ParseError(f"{path} holds no module")
    return modules


def flatten_counts(modules, top, leaves=()):
    # Return {master: count} of the leaf cells under top; masters in leaves stay whole
    if top not in modules:
        raise ParseError(f"no module {top} in the netlist")
    counts = {}
    for master, _ in modules[top]:
        if master in modules and master not in leaves:
            for leaf, count in flatten_counts(modules, master, leaves).items():
                counts[leaf] = counts.get(leaf, 0) + count
        else:
            counts[master] = counts.get(master, 0) + 1
    return counts


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def read_ports(path, top):
    # Return {port: (direction, width)} of a module of a structural netlist
    ports = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        found = MODULE.match(line)
        if found:
            inside = found.group(1) == top
            continue
        if not inside:
            continue
        if line.strip().startswith("endmodule"):
            break
        found = PORT.match(line)
        if found:
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
            for name in found.group(4).split(","):
                ports[unescape(name.strip())] = (found.group(1), width)
    if not ports:
        raise ParseError(f"{path} declares no ports of {top}")
    return ports
