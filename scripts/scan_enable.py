#!/usr/bin/env python3
# Scan enable of every scan flop

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

from layout_text import unescape

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
SCAN_PINS = {"D", "SI", "SE"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None


def read_liberty(paths):
    # Return {cell: Cell} with input pins, output functions and the flop's next state
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    if found.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif found.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin and pin in cell.outputs:
                    cell.outputs[pin] = found.group(1)
                    continue
                found = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                if found:
                    cell.next_state = found.group(1)
    if not cells:
        raise ValueError("the Liberty files hold no cell")
    return cells


def evaluate(expression, values):
    # Evaluate a Liberty expression of !, ', *, &, +, | and parentheses
    text = re.sub(r"(\w+)\s*'", r"!\1", expression)
    text = text.replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    text = text.replace("!", " not ")
    names = {name: bool(value) for name, value in values.items()}
    for word in re.findall(r"[A-Za-z_]\w*", text):
        if word not in ("and", "or", "not") and word not in names:
            raise ValueError(f"{expression} names {word}, which is not a pin")
    return eval(text, {"__builtins__": {}}, names)


def stores_scan_input(cell):
    # Tell whether the flop's next state with SE at 1 follows SI and never D
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", cell.next_state)))
    if not SCAN_PINS <= set(pins):
        return False
    others = [pin for pin in pins if pin not in SCAN_PINS]
    for data, scan, *rest in itertools.product((0, 1), repeat=2 + len(others)):
        values = dict(zip(others, rest), D=data, SI=scan, SE=1)
        if evaluate(cell.next_state, values) != evaluate(cell.next_state, dict(values, D=1 - data)):
            return False
    return True


def read_netlist(path, top):
    # Return the instances {name: (master, {pin: net})}, the net aliases and the ports of the top module
    instances = {}
    aliases = {}
    inside = False
    statement = ""
    for line in Path(path).read_text().splitlines():
        found = MODULE.match(line)
        if found:
            inside = found.group(1) == top
            continue
        if not inside:
            continue
        if line.strip().startswith("endmodule"):
            break
        found = ASSIGN.match(line)
        if found:
            aliases[unescape(found.group(1))] = unescape(found.group(2))
            continue
        if statement or INSTANCE.match(line):
            statement += " " + line.strip()
            if statement.endswith(";"):
                found = INSTANCE.match(statement)
                pins = {pin: unescape(net) for pin, net in CONNECTION.findall(found.group(3))}
                instances[unescape(found.group(2))] = (found.group(1), pins)
                statement = ""
    if not instances:
        raise ValueError(f"{path} has no instance in module {top}")
    return instances, aliases


def trace_enable(net, enable, drivers, cells, aliases):
    # Follow a net back through buffers and inverters; return (inversions, stages), or raise where it leaves them
    inversions = stages = 0
    seen = set()
    while True:
        net = aliases.get(net, net)
        if net == enable:
            return inversions, stages
        if net in seen or net not in drivers:
            raise ValueError(f"net {net} has no driver on the way to {enable}")
        seen.add(net)
        name, master, pin, pins = drivers[net]
        cell = cells[master]
        function = (cell.outputs.get(pin) or "").replace(" ", "").strip("()")
        if len(cell.inputs) != 1 or function not in (cell.inputs[0], "!" + cell.inputs[0]):
            raise ValueError(f"net {net} is driven by {name} ({master}), which is no buffer or inverter")
        inversions += function.startswith("!")
        stages += 1
        net = pins[cell.inputs[0]]


def main():
    parser = argparse.ArgumentParser(description="Every scan flop stores SI alone while the scan enable is high")
    parser.add_argument("--netlist", required=True, help="flat netlist of the block")
    parser.add_argument("--top", required=True, help="module of the block")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the netlist's cells")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    args = parser.parse_args()

    print(f"scan_enable: reading {args.netlist} and {len(args.liberty)} Liberty files", flush=True)
    try:
        cells = read_liberty(args.liberty)
        instances, aliases = read_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("scan_enable: 0 passed, 1 failed")
        return 1

    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if master in cells and pin in cells[master].outputs:
                drivers[net] = (name, master, pin, pins)
    scan_masters = {master for master, pins in instances.values()
                    if master in cells and cells[master].next_state and SCAN_PINS <= set(pins)}
    scan_flops = [(name, pins) for name, (master, pins) in instances.items() if master in scan_masters]
    print(f"scan_enable: {len(scan_flops)} scan flops of {len(scan_masters)} masters", flush=True)

    passed = failed = 0

    # Check each master's next state with SE at 1
    wrong = sorted(master for master in scan_masters if not stores_scan_input(cells[master]))
    good = bool(not wrong and not unknown and scan_flops)
    detail = ", ".join(sorted(scan_masters))
    if unknown:
        detail = f"no Liberty for {', '.join(unknown[:3])}"
    elif wrong:
        detail = f"{', '.join(wrong)} can store D while SE is 1"
    print(f"{'PASS' if good else 'FAIL'} function: every scan flop master stores SI and never D while SE is 1 "
          f"({detail})")
    passed, failed = passed + good, failed + (not good)

    # Follow each SE pin back to the enable port
    faults = []
    depth = 0
    for name, pins in scan_flops:
        try:
            inversions, stages = trace_enable(pins["SE"], args.enable, drivers, cells, aliases)
        except ValueError as error:
            faults.append(f"{name}: {error}")
            continue
        if inversions % 2:
            faults.append(f"{name}: SE is {args.enable} inverted {inversions} times")
        depth = max(depth, stages)
    good = bool(not faults and scan_flops)
    print(f"{'PASS' if good else 'FAIL'} enable: SE of {len(scan_flops) - len(faults)} of {len(scan_flops)} scan "
          f"flops follows {args.enable} without inversion, through at most {depth} buffers and inverters")
    for fault in faults[:5]:
        print(f"  {fault}")
    passed, failed = passed + good, failed + (not good)

    print(f"scan_enable: {passed} passed, {failed} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
