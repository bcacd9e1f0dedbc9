#!/usr/bin/env python3
# Release 1.3 netlist change plan

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
SEED = 13


def fail(message):
    print(f"eco plan: FAIL {message}")
    sys.exit(1)


# Liberty

def read_liberty(paths):
    """Output functions and pin directions of every combinational cell; other cells are sources."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = re.search(r'^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b', body, re.M)
            pins = {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'function\s*:\s*"([^"]+)"', chunk.split("timing", 1)[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": bool(sequential), "pins": pins}
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1'b0\b|\b0\b", "0", expression)
    return compile(expression.strip(), function, "eval")


# Netlist

class Netlist:
    def __init__(self, path, cells, copy_of=None, instances=None):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {"input": set(), "output": set()}
        self.assigns = {}
        if copy_of is None:
            self.read(path)
        else:
            self.instances = instances
            self.ports = copy_of.ports
            self.assigns = copy_of.assigns
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        module = re.search(r"\bmodule\s+pjc_top\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            fail(f"{path}: no module pjc_top")
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("("):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.ports[head].update(self.declared_names(statement))
                continue
            if head in ("wire", "inout", "reg", "(", ")"):
                continue
            if head == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    fail(f"{path}: unparsed line: {statement[:80]}")
                self.assigns[self.net(match.group(1))] = self.net(match.group(2))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed line: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.strip():
                    pins[pin] = self.net(net)
            self.instances[self.net(name)] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.block_outputs = set()
        for name, (master, pins) in self.instances.items():
            if master not in self.cells:
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # A block's pin drives its net where no cell, port or constant does
        for name, (master, pins) in self.instances.items():
            if master in self.cells:
                continue
            for pin, net in pins.items():
                if net not in self.driver and net not in self.ports["input"] and not net.startswith(("1'", "0", "1")):
                    self.driver[net] = (name, pin)
                    self.block_outputs.add((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for net, source in self.assigns.items():
            self.driver[net] = ("assign", source)
            self.loads[source].append(("assign", net))

    def direction(self, master, pin):
        library = self.cells.get(master)
        if library is None:
            return "block"
        return library["pins"].get(pin, ("", None))[0]

    def output(self, instance):
        master, pins = self.instances[instance]
        outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
        return pins[outputs[0]] if len(outputs) == 1 else None

    def inputs(self, instance):
        master, pins = self.instances[instance]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "input"}

    def changed(self, new_cells, moves):
        """A copy with new cells and moved load pins"""
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        for name, master, pins, output, *_ in new_cells:
            library = [master] if master in self.cells else \
                sorted(cell for cell in self.cells if cell.startswith(master + "_"))
            connections = dict(pins)
            connections["Y"] = output
            instances[f"eco_gate_{name}"] = (library[0], connections)
        for instance, pin, net in moves:
            instances[instance][1][pin] = net
        return Netlist(self.path, self.cells, self, instances)

    @staticmethod
    def declared_names(statement):
        statement = re.sub(r"^(input|output)\s+(wire\s+)?", "", statement)
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", statement)
        if not match:
            return [part.strip() for part in statement.split(",")]
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        return [f"{base.strip()}[{bit}]" for base in rest.split(",")
                for bit in range(min(high, low), max(high, low) + 1)]

    @staticmethod
    def net(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def is_source(self, instance):
        master = self.instances[instance][0]
        library = self.cells.get(master)
        return library is None or library["sequential"]

    def registers(self):
        """Flip-flops by name, with the net on their D pin"""
        found = {}
        for name, (master, pins) in self.instances.items():
            library = self.cells.get(master)
            if library and library["sequential"] and "D" in pins and not name.startswith("spare_"):
                found[name] = pins["D"]
        return found


# Bit-parallel simulation from register outputs, ports and block pins

class Simulator:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}
        self.code = {}

    def source_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        instance, pin = driver
        if instance == "assign":
            return None
        master = self.netlist.instances[instance][0]
        library = self.netlist.cells.get(master)
        if master.startswith("TIELO"):
            return ("const", 0)
        if master.startswith("TIEHI"):
            return ("const", 1)
        if library is None:
            return ("block", instance, pin)
        if library["sequential"]:
            return ("register", register_name(instance), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                continue
            key = self.source_key(current)
            if key is not None:
                self.values[current] = self.sources.get(key)
                continue
            instance, pin = self.netlist.driver[current]
            if instance == "assign":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                else:
                    stack.append(pin)
                continue
            master = self.netlist.instances[instance][0]
            inputs = self.netlist.inputs(instance)
            pending = [input_net for input_net in inputs.values() if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.netlist.cells[master]["pins"][pin][1]
            if function is None:
                fail(f"{self.netlist.path}: {master} pin {pin} has no function")
            if function not in self.code:
                self.code[function] = python_expression(function)
            environment = {name: self.values[input_net] for name, input_net in inputs.items()}
            self.values[current] = eval(self.code[function], {}, environment) & MASK
        return self.values[net]


def register_name(instance):
    """A register's name without the mapped cell's suffix"""
    return re.sub(r"\$_\w+_$", "", instance)


class Sources(dict):
    """Random values, drawn once for each register, port and block pin; a QN reads the inverse of its Q"""

    def __init__(self):
        super().__init__()
        self.random = random.Random(SEED)

    def get(self, key, default=None):
        if key[0] == "const":
            return MASK if key[1] else 0
        base = key
        inverted = False
        if key[0] == "register":
            base = ("register", key[1])
            inverted = key[2] == "QN"
        if base not in self:
            self[base] = self.random.getrandbits(PATTERNS)
        value = self[base]
        return (~value) & MASK if inverted else value


def reach(netlist, net, cache):
    """Registers that a net reaches through logic"""
    if net in cache:
        return cache[net]
    cache[net] = frozenset()
    result = set()
    for instance, pin in netlist.loads.get(net, []):
        if instance == "assign":
            result.add("port " + pin)
        elif netlist.is_source(instance):
            result.add(register_name(instance))
        elif netlist.output(instance) is not None:
            result |= reach(netlist, netlist.output(instance), cache)
    cache[net] = frozenset(result)
    return cache[net]


def pin_reach(netlist, instance, cache):
    if netlist.is_source(instance):
        return frozenset({register_name(instance)})
    return reach(netlist, netlist.output(instance), cache)


def one_register(netlist, pattern):
    names = [name for name in netlist.instances if re.search(pattern, name) and netlist.is_source(name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {pattern}")
    return names[0]


def data_nets(netlist):
    return {register_name(name): net for name, net in netlist.registers().items()}


def compare(label, left, right):
    left_data = data_nets(left.netlist)
    right_data = data_nets(right.netlist)
    common = sorted(set(left_data) & set(right_data))
    unmatched = sorted(set(left_data) ^ set(right_data))
    if unmatched:
        fail(f"{label}: {len(unmatched)} registers on one side only, first {unmatched[:5]}")
    differing = [name for name in common if left.value(left_data[name]) != right.value(right_data[name])]
    print(f"eco plan: {label}: {len(common)} registers compared, {len(differing)} differ")
    return common, differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the frozen top")
    parser.add_argument("--reference", required=True, help="patched RTL, synthesized")
    parser.add_argument("--frozen-reference", required=True, help="frozen RTL, synthesized")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    parser.add_argument("--cells", choices=("spares", "new"), default="new",
                        help="spares only (a metal-only change), or new cells for the sequencer's restart path")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    print(f"eco plan: {len(cells)} cells read from {len(arguments.liberty)} Liberty files")
    final = Netlist(arguments.netlist, cells)
    reference = Netlist(arguments.reference, cells)
    frozen = Netlist(arguments.frozen_reference, cells)
    print(f"eco plan: {len(final.instances)} instances in {arguments.netlist}")
    sources = Sources()
    simulator = Simulator(final, sources)

    # Check that the frozen layout is its RTL before changing it
    compared, differing = compare("frozen layout against frozen RTL", simulator, Simulator(frozen, sources))
    if differing:
        fail(f"the frozen layout differs from its RTL at {differing[:5]}")

    # Read the registers that the change reads
    def register_value(pattern):
        return sources.get(("register", register_name(one_register(final, pattern)), "Q"))

    enable_register = one_register(final, r"^u_regfile\.ctrl_enable\$")
    enable = register_value(r"^u_regfile\.ctrl_enable\$")
    locked = register_value(r"^u_sequencer\.locked\$")
    align_error = register_value(r"^u_deskew\.align_error\$")
    window_open = register_value(r"^u_deskew\.window_open\$")
    count = [register_value(rf"^u_deskew\.window_count\[{bit}\]\$") for bit in range(5)]
    seen = [register_value(rf"^u_deskew\.seen\[{lane}\]\$") for lane in range(8)]
    mark = [register_value(rf"^mark_q\[{lane}\]\$") for lane in range(8)]
    state = [register_value(rf"^u_sequencer\.state\[{bit}\]\$") for bit in range(3)]
    check_fail = register_value(r"^u_deskew\.check_fail\$")
    address = [sources.get(("port", f"s_axi_araddr[{bit}]")) for bit in range(2, 12)]

    # Find the nets of the terms by their function
    window_last = window_open & count[1] & count[4] & ~(count[0] | count[2] | count[3]) & MASK
    all_seen = MASK
    for lane in range(8):
        all_seen &= seen[lane] | mark[lane]
    retry = state[2] & ~state[1] & ~state[0] & check_fail & enable & MASK
    index_zero = MASK
    for bit in address:
        index_zero &= ~bit & MASK
    logic_nets = sorted(net for net, (instance, pin) in final.driver.items()
                        if instance != "assign" and not final.is_source(instance))

    def pick(name, target, netlist=final, value=simulator.value, avoid=frozenset()):
        nets = [net for net in netlist.driver if netlist.driver[net][0] != "assign"
                and not netlist.is_source(netlist.driver[net][0]) and net not in avoid and value(net) == target]
        nets.sort(key=lambda net: (-len(netlist.loads.get(net, [])), net))
        if not nets:
            fail(f"no net carries {name}")
        print(f"eco plan: {name} on {', '.join(nets[:4])}")
        return nets[0]

    locked_register = one_register(final, r"^u_sequencer\.locked\$")
    error_register = one_register(final, r"^u_deskew\.align_error\$")
    nets = {
        "locked_n": final.instances[locked_register][1]["QN"],
        "align_error_n": final.instances[error_register][1]["QN"],
        "window_last": pick("window_last", window_last),
        "not_all_seen": pick("not all_seen", ~all_seen & MASK),
        "not_retry": pick("not retry", ~retry & MASK),
        "read_id": pick("read index 0", index_zero),
    }
    retry_gate = final.driver[nets["not_retry"]][0]

    # Split the loads of enable
    # The sequencer's next-state logic moves to enable_run. enable_seen and the register file keep enable, and
    # so does the retry term, which the settings latch and RETRIES then read as
    # !(retry | enable & restart), equal to the patched !(retry_run | enable & restart)
    cache = {}
    sequencer = {register_name(name) for name in final.instances
                 if name.startswith("u_sequencer.") and final.is_source(name)}
    targets = {name for name in sequencer if not name.startswith("u_sequencer.enable_seen")}
    inverted_moves = []
    true_moves = []
    split_gate = None
    frontier = [(final.instances[enable_register][1]["QN"], True, None)]
    while frontier:
        net, inverted, gate = frontier.pop()
        for instance, pin in sorted(final.loads.get(net, [])):
            if instance == retry_gate:
                continue
            reached = pin_reach(final, instance, cache)
            if not reached & targets:
                continue
            feeds_retry = any(load == retry_gate for load, _ in final.loads.get(final.output(instance) or "", []))
            if reached <= targets and not feeds_retry:
                (inverted_moves if inverted else true_moves).append((instance, pin))
                if inverted:
                    split_gate = gate
                continue
            master = final.instances[instance][0]
            function = cells[master]["pins"]["Y"][1] if "Y" in cells[master]["pins"] else ""
            if len(final.inputs(instance)) != 1 or function not in ("A", "!A"):
                fail(f"{instance} ({master}) mixes the sequencer's logic with other loads of enable")
            frontier.append((final.output(instance), inverted ^ (function == "!A"), instance))
    if not inverted_moves or split_gate is None:
        fail("no load of enable inverted moves to the sequencer's restart")
    print(f"eco plan: !enable_run takes {', '.join(f'{i}/{p}' for i, p in inverted_moves)} from {split_gate}")

    # Take enable from ahead of the split
    behind = set()
    pending = [final.output(instance) for instance, _ in inverted_moves + true_moves if final.output(instance)]
    while pending:
        net = pending.pop()
        if net in behind:
            continue
        behind.add(net)
        pending.extend(final.output(instance) for instance, _ in final.loads.get(net, [])
                       if instance != "assign" and not final.is_source(instance) and final.output(instance))
    nets["enable"] = pick("enable", enable, avoid=frozenset(behind))

    # New cells, each with the instances that it is taken near
    # The restart path replaces the inverter of enable whose loads move, so its cells are taken there and the
    # path gains no hop; the acquisition term is taken at the deskew controller's decode
    moves = [(instance, pin, "eco_enable_run_n") for instance, pin in inverted_moves]
    error_flops = [locked_register, error_register]
    acquire_drivers = [final.driver[nets["window_last"]][0], final.driver[nets["not_all_seen"]][0]]
    retry_loads = sorted({instance for instance, _ in final.loads[nets["not_retry"]]})
    moved_loads = sorted({instance for instance, _ in inverted_moves})
    if arguments.cells == "spares":
        # The restart path replaces the inverter of enable whose loads move, so its cells are taken there and
        # the path gains no hop; the acquisition term is taken at the deskew controller's decode
        locked_error_near = sorted({instance for net in (nets["locked_n"], nets["align_error_n"])
                                    for instance, _ in final.loads[net] if not final.is_source(instance)})
        places = {"enable_run_n": [split_gate], "no_restart": [split_gate], "restart": [split_gate],
                  "locked_error": locked_error_near, "acquire_miss": acquire_drivers, "no_bump": retry_loads,
                  "keep_settings": [split_gate]}
        masters = {"enable_run_n": "NAND2x1", "no_restart": "NOR2x1", "restart": "INVx1",
                   "locked_error": "NOR2x1", "acquire_miss": "AO22x1", "no_bump": "AO22x1",
                   "keep_settings": "NAND2x1"}
        kind = "spare"
    else:
        # New cells stand by what they read or drive: the error term at the two registers, the restart term
        # between them, the acquisition decode and the inverted enable's loads, and the settings terms at the
        # retry term's loads
        places = {"enable_run_n": moved_loads, "no_restart": acquire_drivers + moved_loads,
                  "restart": acquire_drivers + moved_loads, "locked_error": error_flops,
                  "no_bump": retry_loads, "keep_settings": retry_loads}
        # The acquisition term joins the error term in one AOI21, since its decode ends late
        masters = {"enable_run_n": "NAND2x2_ASAP7_75t_R", "no_restart": "AOI21x1_ASAP7_75t_R",
                   "restart": "INVx1_ASAP7_75t_R", "locked_error": "NOR2x1_ASAP7_75t_R",
                   "no_bump": "AND2x2_ASAP7_75t_R", "keep_settings": "NAND2x1_ASAP7_75t_R"}
        kind = "new"
    two_inputs = {"AO22x1": lambda a, b: {"A1": a, "A2": b, "B1": "1'b0", "B2": "1'b0"}}

    def and_pins(name, a, b):
        master = masters[name]
        return two_inputs[master](a, b) if master in two_inputs else {"A": a, "B": b}

    moves = [(instance, pin, "eco_enable_run_n") for instance, pin in inverted_moves]
    new_cells = [
        ("enable_run_n", masters["enable_run_n"], {"A": nets["enable"], "B": "eco_no_restart"},
         "eco_enable_run_n", places["enable_run_n"], kind),
        ("no_restart", masters["no_restart"],
         {"A": "eco_locked_error", "B": "eco_acquire_miss"} if kind == "spare" else
         {"A1": nets["window_last"], "A2": nets["not_all_seen"], "B": "eco_locked_error"}, "eco_no_restart",
         places["no_restart"], kind),
        ("restart", masters["restart"], {"A": "eco_no_restart"}, "eco_restart", places["restart"], kind),
        ("locked_error", masters["locked_error"], {"A": nets["locked_n"], "B": nets["align_error_n"]},
         "eco_locked_error", places["locked_error"], kind),
        ("acquire_miss", masters.get("acquire_miss"),
         and_pins("acquire_miss", nets["window_last"], nets["not_all_seen"]) if kind == "spare" else {},
         "eco_acquire_miss", places.get("acquire_miss"), kind),
        ("no_bump", masters["no_bump"], and_pins("no_bump", nets["not_retry"], "eco_keep_settings"), "eco_no_bump",
         places["no_bump"], kind),
        ("keep_settings", masters["keep_settings"], {"A": nets["enable"], "B": "eco_restart"}, "eco_keep_settings",
         places["keep_settings"], kind),
    ]

    new_cells = [cell for cell in new_cells if cell[1] is not None]

    # Give the loads that read enable itself a net that carries enable_run once the inverted loads have moved
    staged = final.changed([cell[:4] for cell in new_cells], moves)
    staged_simulator = Simulator(staged, sources)
    enable_run_value = staged_simulator.value("eco_enable_run_n") ^ MASK
    true_behind = set()
    for instance, _ in true_moves:
        true_behind.add(staged.output(instance))
    enable_run_net = pick("enable_run", enable_run_value, staged, staged_simulator.value,
                          frozenset(true_behind) | {"eco_enable_run_n"})
    moves += [(instance, pin, enable_run_net) for instance, pin in true_moves]
    print(f"eco plan: enable_run takes {', '.join(f'{i}/{p}' for i, p in true_moves)} from {enable_run_net}")

    # Move the retry term's loads, which only the settings latch and RETRIES may read
    latch_and_count = {name for name in sequencer if re.match(r"u_sequencer\.(latch|retries)", name)}
    for instance, pin in sorted(final.loads.get(nets["not_retry"], [])):
        if not pin_reach(final, instance, cache) <= latch_and_count:
            fail(f"{instance}/{pin} reads the retry term outside the settings latch and RETRIES")
        moves.append((instance, pin, "eco_no_bump"))

    # Find where bit 4 of the read word takes the ID decode: the input pin nearest the read register whose net,
    # ORed with the decode, gives the patched RTL's next state
    reference_simulator = Simulator(reference, sources)
    read_register = register_name(one_register(final, r"^u_regfile\.s_axi_rdata\[4\]\$"))
    target = reference_simulator.value(data_nets(reference)[read_register])
    queue = [data_nets(final)[read_register]]
    visited = set()
    read_pin = None
    while queue and read_pin is None:
        net = queue.pop(0)
        if net in visited or net not in final.driver or final.driver[net][0] == "assign":
            continue
        visited.add(net)
        instance = final.driver[net][0]
        if final.is_source(instance):
            continue
        for pin, input_net in sorted(final.inputs(instance).items()):
            trial = final.changed(
                [("trial", "AO22x1", {"A1": input_net, "A2": input_net, "B1": nets["read_id"],
                                      "B2": nets["read_id"]}, "eco_trial", [], "spare")],
                [(instance, pin, "eco_trial")])
            if Simulator(trial, sources).value(data_nets(trial)[read_register]) == target:
                read_pin = (instance, pin, input_net)
                break
            queue.append(input_net)
    if read_pin is None:
        fail("no pin in the read register's cone takes the ID bit")
    print(f"eco plan: bit 4 of the read word takes the ID decode at {read_pin[0]}/{read_pin[1]}")
    new_cells.append(("read_id_bit", "AO22x1", {"A1": read_pin[2], "A2": read_pin[2],
                                                 "B1": nets["read_id"], "B2": nets["read_id"]}, "eco_read_bit4",
                      [read_pin[0]], "spare"))
    moves.append((read_pin[0], read_pin[1], "eco_read_bit4"))

    # Check the changed netlist against the patched RTL's synthesis, register by register
    changed = final.changed([cell[:4] for cell in new_cells], moves)
    changed_simulator = Simulator(changed, sources)
    compared, differing = compare("changed layout against patched RTL", changed_simulator, reference_simulator)
    if differing:
        fail(f"the changed layout differs from the patched RTL at {differing[:8]}")
    final_data = data_nets(final)
    changed_data = data_nets(changed)
    moved_registers = [name for name in compared
                       if simulator.value(final_data[name]) != changed_simulator.value(changed_data[name])]
    print(f"eco plan: {len(moved_registers)} registers change their next state: {', '.join(moved_registers)}")

    # Name the registers that each new cell serves: those behind it whose next state changes
    full_names = {register_name(name): name for name in final.registers()}
    changed_cache = {}
    serves = {}
    for name, _, _, output, _, _ in new_cells:
        serves[name] = sorted(full_names[register] for register in reach(changed, output, changed_cache)
                              if register in moved_registers)
        if not serves[name]:
            fail(f"the new cell {name} serves no register whose next state changes")

    # Write the plan
    with open(arguments.plan, "w") as handle:
        handle.write("# Generated by scripts/eco_plan.py from the frozen top's netlist; do not edit\n")
        handle.write("set eco_cells {\n")
        for name, master, pins, output, near, kind in new_cells:
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            near_list = " ".join(f"{{{instance}}}" for instance in near)
            handle.write(f"  {{{name} {master} {{{pin_list}}} {output} {{{near_list}}} {kind}}}\n")
        handle.write("}\nset eco_moves {\n")
        for instance, pin, net in moves:
            handle.write(f"  {{{{{instance}}} {pin} {net}}}\n")
        handle.write("}\nset eco_serves {\n")
        for name, registers in serves.items():
            handle.write(f"  {name} {{{' '.join('{' + register + '}' for register in registers)}}}\n")
        handle.write("}\n")
    with open(arguments.report, "w") as handle:
        json.dump({"nets": nets, "cells": new_cells, "moves": moves, "serves": serves,
                   "registers_compared": len(compared), "registers_changed": moved_registers}, handle, indent=1)
    print(f"eco plan: {len(new_cells)} cells, {len(moves)} pins moved, written to {arguments.plan}")
    print("eco plan: PASS")


if __name__ == "__main__":
    main()
