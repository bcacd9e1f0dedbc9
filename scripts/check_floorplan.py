#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import re
import sys

import layout_text
from flow_settings import Settings, tcl_list

# Targets of the specification, sections "Floorplan" and "Test"
# The top's 52% comes with no tolerance, so it takes the two points of the lane.
TARGETS = {
    "lane": {"utilization": 58.0, "tolerance": 2.0, "top_layer": "M6", "chains": 4},
    "top": {"utilization": 52.0, "tolerance": 2.0, "top_layer": "M7", "chains": 35, "lanes": 8,
            "channel": 12.0},
}

SECTIONS = ("utilization", "keep-outs", "blocks", "pins", "scan", "layers")
TEST_PORTS = {"scan_clk", "scan_mode", "scan_en"}
SCAN_TWIN = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0
        self.not_judged = 0

    def result(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, text):
        # An item that these inputs cannot judge: neither a pass nor a failure
        print(f"NOT JUDGED {name}: {text}", flush=True)
        self.not_judged += 1

    def note(self, text):
        print(f"  {text}", flush=True)

    def summary(self):
        text = f"{self.title}: {self.passed} passed, {self.failed} failed"
        return text + (f", {self.not_judged} not judged" if self.not_judged else "")


def layer_top(library, text):
    # Return the highest routing layer of a range such as M2-M6
    return max(library.layer_index(layer) for layer in text.split("-"))


def edge_of(design, rect):
    x1, y1, x2, y2 = rect
    die = design.die
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "none"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def placed_box(design, library, component):
    macro = library.macros[component.master]
    width = round(macro.width * design.units)
    height = round(macro.height * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# Utilization

def scan_excludes(settings):
    # Return the instance patterns that the flow's scan swap leaves out
    calls = settings.calls("swap_scan_flops")
    if not calls:
        raise KeyError("the flow never calls swap_scan_flops")
    return tcl_list(settings.resolve(tcl_list(calls[0])[0]))


def synthesized_area(netlist, top, library, excludes):
    # Return the cell area of the synthesized netlist with its flops counted as their scan twins
    modules = layout_text.read_netlist(netlist)
    if top not in modules:
        raise layout_text.ParseError(f"{netlist} has no module {top}")
    area = 0.0
    count = 0
    for master, name in modules[top]:
        if master not in library.macros:
            raise layout_text.ParseError(f"{netlist}: no LEF gives the size of {master} ({name})")
        macro = library.macros[master]
        if macro.is_block():
            continue
        found = SCAN_TWIN.match(master)
        if found and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excludes):
            macro = library.macros[f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"]
        area += macro.area()
        count += 1
    return area, count


def logic_rows_area(design):
    # Return the area of the rows, less what placement blockages cover, in um2
    # A blockage must cover a row's whole height or none of it, since the global placer's treatment of a part is
    # not defined
    blockages = [b["box"] for b in design.blockages if b["kind"] == "PLACEMENT"]
    total = 0
    for row in design.rows:
        x1, y1, x2, y2 = row["box"]
        covered = []
        for box in blockages:
            if box[2] <= x1 or box[0] >= x2 or box[3] <= y1 or box[1] >= y2:
                continue
            if box[1] > y1 or box[3] < y2:
                raise layout_text.ParseError(f"a placement blockage {box} covers part of the height of the row {row['box']}")
            covered.append((max(box[0], x1), min(box[2], x2)))
        open_width = x2 - x1
        end = x1
        for left, right in sorted(covered):
            left = max(left, end)
            if right > left:
                open_width -= right - left
                end = right
        total += open_width * (y2 - y1)
    return total / design.units ** 2


def spare_area(design, library):
    # Return the count and area of the spare cells in the placed layout
    spares = [c for c in design.components.values() if re.match(r"spare_\d+_", c.name)]
    return len(spares), sum(library.macros[c.master].area() for c in spares)


def check_utilization(report, level, design, library, settings, netlist):
    target = TARGETS[level]
    excludes = scan_excludes(settings)
    area, count = synthesized_area(netlist, design.name, library, excludes)
    spares, spares_area = spare_area(design, library)
    rows = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (row["box"] for row in design.rows))
    rows_area = rows / design.units ** 2
    logic_area = logic_rows_area(design)
    core = design.row_box()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    utilization = 100.0 * (area + spares_area) / logic_area
    report.note(f"synthesized cells {count}, {area:.1f} um2 with scan flops; spare cells {spares}, "
                f"{spares_area:.1f} um2; core {core_area:.1f} um2, rows {rows_area:.1f} um2, "
                f"rows open to logic {logic_area:.1f} um2")
    miss = abs(utilization - target["utilization"])
    report.result("utilization", miss <= target["tolerance"],
                  f"{utilization:.1f}% of the rows open to logic (target {target['utilization']:.0f}% "
                  f"+- {target['tolerance']:.0f} points)")
    name = "start_utilization" if level == "lane" else "utilization"
    setting = float(settings.get(name)) * 100.0
    report.result("utilization setting", abs(setting - target["utilization"]) < 0.01,
                  f"{name} = {setting:.0f}%")


# Keep-outs and channels

def check_keepouts(report, level, design, library, settings):
    cells = [c for c in design.components.values() if not library.macros[c.master].is_block()]
    blocks = [c for c in design.components.values() if library.macros[c.master].is_block()]
    core = design.row_box()
    outside = [c.name for c in cells if not inside(placed_box(design, library, c), core)]
    report.result("cells inside the core", not outside,
                  f"{len(cells)} cells, {len(outside)} outside" + (f" (first {outside[0]})" if outside else ""))
    if level == "lane":
        report.result("blocks", not blocks, f"{len(blocks)} blocks in the lane")
        return

    halo = round(float(settings.get("halo")) * design.units)
    hits = []
    boxes = [placed_box(design, library, block) for block in blocks]
    for cell in cells:
        box = placed_box(design, library, cell)
        for block, block_box in zip(blocks, boxes):
            grown = (block_box[0] - halo, block_box[1] - halo, block_box[2] + halo, block_box[3] + halo)
            if overlaps(box, grown):
                hits.append(f"{cell.name} at {block.name}")
    report.result("block halos", not hits,
                  f"{len(hits)} cells within {halo / design.units:.2f} um of a block"
                  + (f" (first {hits[0]})" if hits else ""))

    lanes, rams = lane_row(design)
    gap_cells = []
    for k, ram in rams.items():
        if k not in lanes:
            continue
        ram_box = placed_box(design, library, ram)
        gap = (ram_box[2], ram_box[1], lanes[k].x, ram_box[3])
        gap_cells += [c.name for c in cells if overlaps(placed_box(design, library, c), gap)]
    report.result("SRAM pin gaps", not gap_cells,
                  f"{len(gap_cells)} cells between an SRAM and its lane"
                  + (f" (first {gap_cells[0]})" if gap_cells else ""))

    limit = TARGETS[level]["channel"]
    widths = []
    open_channels = []
    west = core[0]
    placement = [b["box"] for b in design.blockages if b["kind"] == "PLACEMENT"]
    for k in sorted(lanes):
        lane_box = placed_box(design, library, lanes[k])
        channel = (west, lane_box[1], lane_box[0], lane_box[3])
        widths.append((channel[2] - channel[0]) / design.units)
        if not any(inside(channel, box) for box in placement):
            open_channels.append(f"west of u_lane{k}")
        west = lane_box[2]
    report.result("channel blockages", not open_channels,
                  f"{len(widths) - len(open_channels)} of {len(widths)} channels under a placement blockage"
                  + (f"; none {open_channels[0]}" if open_channels else ""))
    widest = max(widths) if widths else float("inf")
    report.result("channel width", widest <= limit,
                  f"widest {widest:.3f} um of {len(widths)} channels (limit {limit:.0f} um)")


def lane_row(design):
    lanes = {}
    rams = {}
    for component in design.components.values():
        found = re.fullmatch(r"u_lane(\d+)", component.name)
        if found and component.master == "pjc_lane":
            lanes[int(found.group(1))] = component
        found = re.match(r"u_ram(\d+)\W", component.name)
        if found and component.master == "fakeregfile_128x64":
            rams[int(found.group(1))] = component
    return lanes, rams


# Blocks

def check_blocks(report, design, library):
    lanes, rams = lane_row(design)
    count = TARGETS["top"]["lanes"]
    report.result("lane count", sorted(lanes) == list(range(count)) and sorted(rams) == list(range(count)),
                  f"{len(lanes)} lanes, {len(rams)} SRAMs")
    orients = {lane.orient for lane in lanes.values()}
    rows = {lane.y for lane in lanes.values()}
    order = [lanes[k].x for k in sorted(lanes)]
    report.result("lane row", orients == {"N"} and len(rows) == 1 and order == sorted(order),
                  f"orientations {sorted(orients)}, {len(rows)} row, lane 0 at x = "
                  f"{order[0] / design.units if order else 0:.3f} um, west to east in order")
    wrong = {}
    for k, ram in sorted(rams.items()):
        if k not in lanes:
            wrong[k] = f"u_ram{k} has no lane"
            continue
        ram_box = placed_box(design, library, ram)
        lane_box = placed_box(design, library, lanes[k])
        west = placed_box(design, library, lanes[k - 1])[2] if k - 1 in lanes else design.row_box()[0]
        if not (ram_box[0] >= west and ram_box[2] <= lane_box[0]
                and ram_box[1] >= lane_box[1] and ram_box[3] <= lane_box[3]):
            wrong[k] = f"{ram.name} is not in the channel west of u_lane{k}"
        if ram.orient != "FN":
            wrong[k] = f"{ram.name} is {ram.orient}, not mirrored"
    report.result("SRAM places", not wrong,
                  f"{len(rams) - len(wrong)} of {len(rams)} mirrored (MY) in their lane's west channel"
                  + (f"; {next(iter(wrong.values()))}" if wrong else ""))


# Pins

LANE_SIDES = [(r"^(adc_|rx_clk$)", "south"), (r"^eq_", "north"), (r"^(dm_|nb_west_)", "west"),
              (r"^nb_east_", "east"), (r"", "north")]


def check_pins(report, level, design, library):
    lanes = lane_row(design)[0]
    wrong = []
    count = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        count += 1
        rect = pin.rect()
        side = edge_of(design, rect)
        if level == "lane":
            expected = next(edge for pattern, edge in LANE_SIDES if re.search(pattern, pin.name))
            if side != expected:
                wrong.append(f"{pin.name} on the {side} edge, not the {expected}")
            continue
        found = re.match(r"^(adc_data|adc_mark|eq_data|eq_valid)(\d+)", pin.name)
        chain = re.fullmatch(r"scan_(in|out)\[(\d+)\]", pin.name)
        if chain and int(chain.group(2)) < 32:
            expected = "north"
            k = int(chain.group(2)) // 4
        elif not found:
            if side != "west":
                wrong.append(f"{pin.name} on the {side} edge, not the west")
            continue
        else:
            expected = "south" if found.group(1).startswith("adc") else "north"
            k = int(found.group(2))
        centre = (rect[0] + rect[2]) / 2
        if side != expected:
            wrong.append(f"{pin.name} on the {side} edge, not the {expected}")
        elif k not in lanes or not (lanes[k].x <= centre <= placed_box(design, library, lanes[k])[2]):
            wrong.append(f"{pin.name} is not {'under' if expected == 'south' else 'over'} u_lane{k}")
    report.result("pin sides", not wrong and count > 0,
                  f"{count - len(wrong)} of {count} signal pins on their edge" + (f"; {wrong[0]}" if wrong else ""))
    for line in wrong[1:6]:
        report.note(line)


# Scan chains

class Netlist:
    # Connectivity of the placed design: net of each pin, pins of each net
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        for net in design.nets.values():
            for inst, pin in net.connections:
                self.pin_net[(inst, pin)] = net.name

    def master(self, inst):
        return self.library.macros[self.design.components[inst].master]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.pins[pin].direction, "INOUT")
        macro = self.master(inst)
        if pin not in macro.pins:
            raise layout_text.ParseError(f"{macro.name} has no pin {pin}")
        return macro.pins[pin].direction

    def loads(self, net):
        return [(i, p) for i, p in self.design.nets[net].connections if self.direction(i, p) == "INPUT"]

    def driver(self, net):
        drivers = [(i, p) for i, p in self.design.nets[net].connections if self.direction(i, p) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def is_scan_flop(self, inst):
        return "SI" in self.master(inst).pins and "SE" in self.master(inst).pins

    def is_flop(self, inst):
        macro = self.master(inst)
        return (not macro.is_block() and not macro.name.startswith("ICG")
                and any(pin.use == "CLOCK" for pin in macro.pins.values()))


def clock_roots(netlist, net, memo, depth=0):
    # Return the clock ports or flops that a clock net comes from, test controls left out
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if depth > 64:
        return memo[net]
    driver = netlist.driver(net)
    roots = set()
    if driver is None:
        roots.add(f"undriven {net}")
    elif driver[0] == "PIN":
        if driver[1] not in TEST_PORTS:
            roots.add(driver[1])
    else:
        inst, _ = driver
        macro = netlist.master(inst)
        if macro.is_block() or netlist.is_flop(inst):
            roots.add(inst)
        else:
            inputs = ["CLK"] if macro.name.startswith("ICG") else [
                name for name, pin in macro.pins.items() if pin.direction == "INPUT"]
            for name in inputs:
                if (inst, name) in netlist.pin_net:
                    roots |= clock_roots(netlist, netlist.pin_net[(inst, name)], memo, depth + 1)
    memo[net] = frozenset(roots)
    return memo[net]


def gated_by_scan_mode(netlist, inst, through):
    # Tell whether a two-input AND passes the chain when its other input comes from scan_mode
    macro = netlist.master(inst)
    if not macro.name.startswith("AND2"):
        return False
    other = [p for p in macro.pins if macro.pins[p].direction == "INPUT" and p != through]
    net = netlist.pin_net.get((inst, other[0])) if len(other) == 1 else None
    inverted = False
    for _ in range(32):
        if net is None:
            return False
        driver = netlist.driver(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] == "scan_mode" and not inverted
        name = netlist.master(driver[0]).name
        if name.startswith(("INV", "CKINV")):
            inverted = not inverted
        elif not name.startswith(("BUF", "HB")):
            return False
        net = netlist.pin_net.get((driver[0], "A"))
    return False


def next_stages(netlist, net):
    # Follow a net through buffers, inverters and the scan_mode gate to the scan inputs it reaches
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads(current):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            macro = netlist.master(inst)
            if macro.is_block():
                if pin.startswith("scan_in"):
                    found.append(("block", (inst, pin)))
            elif pin == "SI" and netlist.is_scan_flop(inst):
                found.append(("flop", inst))
            elif macro.name.startswith(("BUF", "HB", "INV", "CKINV")) or gated_by_scan_mode(netlist, inst, pin):
                output = [p for p in macro.pins if macro.pins[p].direction == "OUTPUT"]
                out_net = netlist.pin_net.get((inst, output[0])) if output else None
                if out_net:
                    queue.append(out_net)
    return found


def trace_chain(netlist, port):
    # Return the stages of the chain that starts at a scan_in port, and its end port or a fault
    stages = []
    net = netlist.design.pins[port].net
    visited = set()
    while True:
        found = next_stages(netlist, net)
        if len(found) != 1:
            where = stages[-1][1] if stages else port
            where = "/".join(where) if isinstance(where, tuple) else where
            fault = "ends nowhere" if not found else f"forks {len(found)} ways"
            return stages, None, f"{port} {fault} after {where}"
        kind, what = found[0]
        if kind == "port":
            return stages, what, None
        if what in visited:
            return stages, None, f"{port} loops at {what}"
        visited.add(what)
        stages.append((kind, what))
        if kind == "flop":
            net = netlist.pin_net.get((what, "QN")) or netlist.pin_net.get((what, "Q"))
        else:
            inst, pin = what
            net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        if net is None:
            return stages, None, f"{port} has an open output after {what}"


def chains_from_section(netlist):
    # Return the chains that a SCANCHAINS section lists, as traced stages
    chains = {}
    for name, chain in netlist.design.scan_chains.items():
        start = chain["start"][1] if chain["start"] and chain["start"][0] == "PIN" else name
        stop = chain["stop"][1] if chain["stop"] and chain["stop"][0] == "PIN" else None
        chains[start] = ([("flop", inst) for inst in chain["instances"]], stop, None)
    return chains


def expected_chains(level, settings):
    # Return {scan_in: (scan_out, tree)} as the flow stitches them
    expected = {}
    if level == "lane":
        words = tcl_list(settings.get("scan_chains"))
        groups = [words[i:i + 3] for i in range(0, len(words), 3)]
    else:
        groups = [tcl_list(args)[:3] for args in settings.calls("stitch_chains")]
        for n in range(TARGETS["top"]["lanes"] * 4):
            expected[f"scan_in[{n}]"] = (f"scan_out[{n}]", f"u_lane{n // 4}/scan_in[{n % 4}]")
    for clock, inputs, outputs in groups:
        for scan_in, scan_out in zip(tcl_list(inputs), tcl_list(outputs)):
            expected[scan_in] = (scan_out, clock)
    return expected


def check_scan(report, level, design, library, settings):
    netlist = Netlist(design, library)
    target = TARGETS[level]
    ports = sorted((p for p in design.pins if re.fullmatch(r"scan_in\[\d+\]", p)),
                   key=lambda p: int(re.search(r"\d+", p).group()))
    if design.scan_chains is not None:
        report.note("chains read from the SCANCHAINS section")
        chains = chains_from_section(netlist)
    else:
        report.note("no SCANCHAINS section, chains traced through the SI and QN nets")
        chains = {port: trace_chain(netlist, port) for port in ports}
    report.result("chain count", len(chains) == target["chains"],
                  f"{len(chains)} chains (the specification has {target['chains']})")

    expected = expected_chains(level, settings)
    memo = {}
    faults = []
    in_chains = {}
    for port, (stages, end, fault) in chains.items():
        if fault:
            faults.append(fault)
            continue
        trees = set()
        for kind, what in stages:
            if kind == "flop":
                in_chains[what] = in_chains.get(what, 0) + 1
                clock_pin = netlist.pin_net.get((what, "CLK"))
                roots = clock_roots(netlist, clock_pin, memo) if clock_pin else {"no clock"}
                trees.add("+".join(sorted(roots)))
            else:
                trees.add(f"{what[0]}/{what[1]}")
        flops = sum(1 for kind, _ in stages if kind == "flop")
        report.note(f"{port} -> {end}: {flops} flops, {len(stages) - flops} blocks, "
                    f"trees {', '.join(sorted(trees)) or 'none'}")
        want = expected.get(port)
        if len(trees) != 1:
            faults.append(f"{port} mixes {len(trees)} trees")
        elif want is None:
            faults.append(f"{port} is not a chain of the flow")
        elif end != want[0] or trees != {want[1]}:
            faults.append(f"{port} runs on {trees.pop()} to {end}, where the flow has {want[1]} to {want[0]}")
    report.result("chains", not faults, f"{len(chains) - len(faults)} of {len(chains)} whole, "
                  f"each on one tree as the flow stitches it" + (f"; {faults[0]}" if faults else ""))
    for line in faults[1:6]:
        report.note(line)

    scan_flops = [c for c in design.components if netlist.is_scan_flop(c)]
    missing = [name for name in scan_flops if in_chains.get(name) != 1]
    report.result("scan flops in one chain each", not missing,
                  f"{len(scan_flops) - len(missing)} of {len(scan_flops)}"
                  + (f"; first left out {missing[0]}" if missing else ""))
    excludes = scan_excludes(settings)
    plain = [c for c in design.components if netlist.is_flop(c) and not netlist.is_scan_flop(c)]
    spares = [name for name in plain if re.match(r"spare_\d+_", name)]
    unexpected = [name for name in plain if SCAN_TWIN.match(design.components[name].master)
                  and name not in spares and not any(fnmatch.fnmatchcase(name, p) for p in excludes)]
    report.note(f"{len(spares)} spare flops, outside the chains by design")
    report.result("flops left out of the chains", not unexpected,
                  f"{len(plain)} plain flops, {len(unexpected)} of them not excluded by the flow"
                  + (f" (first {unexpected[0]})" if unexpected else ""))


# Routing layers
# The settings and the pins are read from the placed layout, the wires from the routed one (routed, None when no
# routed layout is given): a placement has no wires, so it cannot pass or fail the signal routes.

def check_layers(report, level, design, library, settings, routed, routed_path):
    limit = library.layer_index(TARGETS[level]["top_layer"])
    ranges = []
    for args in settings.calls("set_routing_layers"):
        words = tcl_list(args)
        ranges += [settings.resolve(words[i + 1]) for i, w in enumerate(words) if w in ("-signal", "-clock")]
    for args in settings.calls("set_net_routing"):
        words = tcl_list(args)
        ranges += [settings.resolve(words[i + 1]) for i, w in enumerate(words) if w == "-layers"]
    for command in ("detailed_route", "global_route"):
        for args in settings.calls(command):
            words = tcl_list(args)
            ranges += [settings.resolve(words[i + 1]) for i, w in enumerate(words) if w == "-top_routing_layer"]
    if not ranges:
        report.result("routing layer settings", False, "the flow sets no routing layers")
    else:
        highest = max(layer_top(library, text) for text in ranges)
        report.result("routing layer settings", highest <= limit,
                      f"{', '.join(sorted(set(ranges)))}: highest M{highest} (limit {TARGETS[level]['top_layer']})")

    if routed is None:
        report.skip("signal routes", "no routed layout given (--routed-def), and a placement has no wires "
                    "to judge")
    else:
        high = [(net.name, layer) for net in routed.nets.values() for layer in sorted(net.layers)
                if library.layer_index(layer) > limit]
        wired = sum(1 for net in routed.nets.values() if net.layers)
        signal = sum(1 for net in routed.nets.values() if net.layers and net.use == "SIGNAL")
        if not signal:
            report.result("signal routes", False, f"{routed_path} routes no signal net ({wired} routed nets "
                          f"of {len(routed.nets)}): a routed layout without wires is a broken input")
        else:
            nets = len({name for name, _ in high})
            report.result("signal routes", not high,
                          f"{wired} routed nets in {routed_path}, {nets} of them with wires above "
                          f"{TARGETS[level]['top_layer']}"
                          + (f" (first {high[0][0]} on {high[0][1]})" if high else ""))
    high_pins = [p.name for p in design.pins.values()
                 if p.use not in ("POWER", "GROUND") and (not p.layer or library.layer_index(p.layer) > limit)]
    report.result("signal pin layers", not high_pins,
                  f"{len(high_pins)} signal pins above {TARGETS[level]['top_layer']} or without a layer"
                  + (f" (first {high_pins[0]})" if high_pins else ""))
    if level == "lane":
        supply = {p.layer for p in design.pins.values() if p.use in ("POWER", "GROUND")}
        grid = {layer for net in design.special_nets.values() for layer in net.layers if layer in library.routing_layers}
        highest = max((library.layer_index(layer) for layer in grid), default=0)
        report.result("supply pins and grid", supply == {"M6"} and highest <= limit,
                      f"supply pins on {', '.join(sorted(supply)) or 'nothing'}, grid up to M{highest}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets, and "
                                     "its routed layout's wires to the layer limit")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--routed-def", help="routed DEF of the same design, whose wires the signal routes item "
                        "judges; without it that item is not judged")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True, help="the level's flow scripts and settings")
    parser.add_argument("--only", nargs="+", choices=SECTIONS, help="run these parts alone")
    args = parser.parse_args()

    level = args.level
    report = Report(f"check_floorplan {level}")
    # The routed layout is read only when the layers are checked
    routed_def = args.routed_def if not args.only or "layers" in args.only else None
    print(f"{report.title}: reading {args.def_file}" + (f", wires from {routed_def}" if routed_def else ""),
          flush=True)
    routed = None
    try:
        library = layout_text.read_lef(args.lef)
        design = layout_text.read_def(args.def_file, library)
        settings = Settings(args.flow)
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in design.sections:
                raise layout_text.ParseError(f"{args.def_file} has no {needed} section")
        if not design.rows:
            raise layout_text.ParseError(f"{args.def_file} has no rows")
        unknown = sorted({c.master for c in design.components.values() if c.master not in library.macros})
        if unknown:
            raise layout_text.ParseError(f"no LEF defines {', '.join(unknown[:5])}")
        if routed_def:
            routed = layout_text.read_def(routed_def, library)
            if "NETS" not in routed.sections:
                raise layout_text.ParseError(f"{routed_def} has no NETS section")
            if routed.name != design.name:
                raise layout_text.ParseError(f"{routed_def} is a layout of {routed.name}, not {design.name}")
    except (OSError, KeyError, ValueError, layout_text.ParseError) as error:
        report.result("inputs", False, str(error))
        print(report.summary())
        return 1

    sections = [
        ("utilization", lambda: check_utilization(report, level, design, library, settings, args.synth)),
        ("keep-outs", lambda: check_keepouts(report, level, design, library, settings)),
        ("pins", lambda: check_pins(report, level, design, library)),
        ("scan", lambda: check_scan(report, level, design, library, settings)),
        ("layers", lambda: check_layers(report, level, design, library, settings, routed, routed_def)),
    ]
    if level == "top":
        sections.insert(2, ("blocks", lambda: check_blocks(report, design, library)))
    sections = [(name, check) for name, check in sections if not args.only or name in args.only]
    for name, check in sections:
        print(f"-- {name}", flush=True)
        try:
            check()
        except (OSError, KeyError, ValueError, IndexError, layout_text.ParseError) as error:
            report.result(name, False, f"cannot run: {error}")
    print(report.summary())
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
