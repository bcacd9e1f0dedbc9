#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"no port {port} in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_port.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, port))
    print(f"Wrote {target} without port {port}")


if __name__ == "__main__":
    main()
