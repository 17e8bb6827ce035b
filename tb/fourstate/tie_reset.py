#!/usr/bin/env python3
"""Tie one flop's reset pin inactive in a copy of a netlist."""

import re
import sys

# Cell instances of the kit: type, name, pin list
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)
RESET_PIN = re.compile(r"\.RESET_B\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    """Drop the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tie_reset.py NETLIST OUTPUT PATTERN")
    source, target, pattern = sys.argv[1:]
    wanted = re.compile(pattern)

    with open(source) as handle:
        text = handle.read()

    # Name each instance by its module and its own name
    modules = [(match.start(), plain(match.group(1))) for match in MODULE.finditer(text)]
    matches = []
    for match in INSTANCE.finditer(text):
        owner = [name for start, name in modules if start < match.start()]
        full_name = (owner[-1] if owner else "") + "." + plain(match.group(2))
        if wanted.search(full_name) and RESET_PIN.search(match.group(3)):
            matches.append((match, full_name))

    if len(matches) != 1:
        found = ", ".join(name for _, name in matches) or "none"
        sys.exit(f"tie_reset: {pattern} must match one flop with RESET_B in {source}, found {found}")

    # Replace the reset net by a constant high
    match, full_name = matches[0]
    pins = RESET_PIN.sub(".RESET_B(1'b1)", match.group(3))
    start, end = match.span(3)
    with open(target, "w") as handle:
        handle.write(text[:start] + pins + text[end:])
    print(f"tie_reset: {full_name} ({match.group(1)}) has RESET_B tied high in {target}")


if __name__ == "__main__":
    main()
