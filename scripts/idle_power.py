#!/usr/bin/env python3
# Idle power against full load

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT = 12.0
SCRIPT = Path(__file__).resolve().parent / "cell_power.tcl"
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

# The benches print their window edges to 0.1 ns and finish right after the end
ROUNDING_PS = 100.0


def bench_window(log, run):
    # Return the start and end in ns of the measured window that a bench log gives
    text = Path(log).read_text()
    found = [re.search(rf"^FIGURE {run}_{edge}_ns ([\d.]+)", text, re.M) for edge in ("start", "end")]
    if not all(found):
        raise ValueError(f"{log} gives no {run}_start_ns and {run}_end_ns")
    return float(found[0].group(1)), float(found[1].group(1))


def cut_vcd(source, target, start_ns, end_ns):
    # Copy the part of a VCD between two times, opening with every value as it stood at the start
    values = {}
    with open(source) as vcd, open(target, "w") as out:
        header = []
        for line in vcd:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        out.writelines(header)
        found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(header))
        if not found:
            raise ValueError(f"{source} has no timescale")
        scale = int(found.group(1)) * UNITS[found.group(2)]
        start = round(start_ns * 1e3 / scale)
        end = round(end_ns * 1e3 / scale)
        opened = False
        time = 0
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                if time > end:
                    out.write(f"#{end}\n")
                    return
                if time >= start and not opened:
                    out.write(f"#{start}\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    opened = True
                if time > start:
                    out.write(line)
                continue
            if line.startswith("$") or not line.strip():
                continue
            identifier = line.split()[1] if line[0] in "bBrR" else line[1:].strip()
            values[identifier] = line
            if opened:
                out.write(line)

        # Close at the last time step when the run ends within the rounding of the printed end
        if opened and (end - time) * scale < ROUNDING_PS:
            out.write(f"#{time}\n")
            return
    raise ValueError(f"{source} ends at {time * scale / 1e3:.3f} ns, before {end_ns} ns")


def measure(args, activity, log):
    # Run the power script on one activity file and return the standard-cell power in mW, or what went wrong
    environment = dict(os.environ, NETLIST=" ".join(args.netlist), DESIGN=args.design, SPEF=" ".join(args.spef),
                       SDC=args.sdc, ACTIVITY=activity, SCOPE=args.scope, CORNER=args.corner)
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.sta) + [str(SCRIPT)], stdout=output, stderr=subprocess.STDOUT,
                                env=environment).returncode
    text = Path(log).read_text()
    found = re.search(r"^cell_power: ([\d.eE+-]+) mW", text, re.M)
    if status != 0 or not found:
        return f"no power figure (exit {status})"

    # Every pin must take its activity from the simulation, or the netlists differ from the simulated ones
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not missing:
        return "no count of pins without activity"
    if int(missing.group(1)):
        return f"{missing.group(1)} pins without activity"
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Compare the idle run's standard-cell power with the workload's")
    parser.add_argument("--idle", required=True, help="activity of the idle run (VCD or SAIF)")
    parser.add_argument("--workload", required=True, help="activity of the workload run (VCD or SAIF)")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="one file, or instance paths and files")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the simulation")
    parser.add_argument("--idle-log", help="bench log whose FIGURE lines give the idle window")
    parser.add_argument("--workload-log", help="bench log whose FIGURE lines give the sustained window")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.idle, args.workload, args.sdc] + args.netlist:
        if not Path(path).exists():
            print(f"FAIL inputs: no {path}")
            print("idle_power: 0 passed, 1 failed")
            return 1

    runs = {"idle": args.idle, "workload": args.workload}
    windows = {"idle": (args.idle_log, "idle"), "workload": (args.workload_log, "sustained")}
    for name, (log, figure) in windows.items():
        if log is None:
            continue
        try:
            start, end = bench_window(log, figure)
            print(f"idle_power: cutting the {name} activity to {start:.1f} .. {end:.1f} ns", flush=True)
            runs[name] = str(work / f"{name}_window.vcd")
            cut_vcd(args.idle if name == "idle" else args.workload, runs[name], start, end)
        except (OSError, ValueError) as error:
            print(f"FAIL {name} window: {error}")
            print("idle_power: 0 passed, 1 failed")
            return 1

    print(f"idle_power: measuring both runs, logs in {work}", flush=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(measure, args, activity, work / f"{name}.log") for name, activity in runs.items()}
        power = {name: future.result() for name, future in futures.items()}
    for name, value in power.items():
        if isinstance(value, str):
            print(f"FAIL {name} run: {value}, see {work / (name + '.log')}")
            print("idle_power: 0 passed, 1 failed")
            return 1
        print(f"  {name}: {value:.3f} mW in standard cells ({runs[name]})")

    ratio = 100.0 * power["idle"] / power["workload"]
    good = ratio <= LIMIT
    print(f"{'PASS' if good else 'FAIL'} idle power: {ratio:.1f}% of full load (limit {LIMIT:.0f}%)")
    print(f"idle_power: {int(good)} passed, {int(not good)} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
