#!/usr/bin/env python3
# Planted scan faults for the shift check's self-test

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chains
import netlist


def text_name(name):
    """Verilog spelling of a name that the reader returns"""
    return name + " " if name.startswith("\\") else name


def statement_span(text, name):
    """Start and end of the instance statement of a name"""
    match = re.search(r"\s" + re.escape(text_name(name)) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def connection_span(text, start, end, pin):
    """Start and end of what a pin of the statement connects to"""
    match = re.compile(r"\." + pin + r"\s*\(").search(text, start, end)
    if match is None:
        raise SystemExit(f"pin {pin} not found")
    position = match.end()
    depth = 1
    while depth > 0:
        character = text[position]
        if character == "\\":
            while not text[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def connection(text, name, pin):
    start, end = statement_span(text, name)
    first, last = connection_span(text, start, end, pin)
    return text[first:last]


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    first, last = connection_span(text, start, end, pin)
    return text[:first] + net + text[last:]


def add_tie(text, master, output, net):
    """Declare a net ahead of the first wire and drive it from a new tie cell before endmodule"""
    declaration = text.index("\n wire ")
    text = text[:declaration] + f"\n wire {net};" + text[declaration:]
    end = text.rindex("endmodule")
    return text[:end] + f" {master} {net}_tie (.{output}({net}));\n" + text[end:]


def trace(netlists, models, top):
    modules = {}
    for path in netlists:
        netlist.read_netlist(path, modules)
    cells = {}
    for path in models:
        cells.update(netlist.read_ports(path))
    tracer = chains.Tracer(modules, cells)
    return tracer.trace(top)


def plant(arguments):
    engine = trace([arguments.engine], arguments.models, "engine")
    top = trace([arguments.engine, arguments.top], arguments.models, "spectrometer")
    indices = sorted(engine.chains)
    if len(indices) < 2 or any(chain.error for chain in engine.chains.values()):
        raise SystemExit("the engine needs two whole chains for the planted faults")

    # Move one scan input of an engine chain to skip a flop
    skip_chain = engine.chains[indices[1]]
    middle = len(skip_chain.flops) // 2
    before, skipped, after = skip_chain.flops[middle - 1:middle + 2]
    with open(arguments.engine) as handle:
        text = handle.read()
    text = reconnect(text, after, "SCD", connection(text, before, "Q"))

    # Hold the scan enable of one flop of another engine chain low
    enable_chain = engine.chains[indices[-2]]
    held = enable_chain.flops[len(enable_chain.flops) // 2]
    text = add_tie(text, "sg13g2_tielo", "L_LO", "planted_enable_low")
    text = reconnect(text, held, "SCE", "planted_enable_low")
    with open(os.path.join(arguments.folder, "engine.v"), "w") as handle:
        handle.write(text)

    # Tie the scan input of one flop on a chain of the top's own to one
    own = [chain for chain in top.chains.values() if not chain.blocks and chain.flops and not chain.error]
    if not own:
        raise SystemExit("the top has no whole chain of its own flops")
    tied_chain = own[-1]
    tied = tied_chain.flops[len(tied_chain.flops) // 2]
    with open(arguments.top) as handle:
        text = handle.read()
    text = add_tie(text, "sg13g2_tiehi", "L_HI", "planted_scan_high")
    text = reconnect(text, tied, "SCD", "planted_scan_high")
    with open(os.path.join(arguments.folder, "spectrometer.v"), "w") as handle:
        handle.write(text)

    # Expect the engine chains and every top chain through them to fail
    expected = {
        "engine": {str(skip_chain.index): "trace", str(enable_chain.index): "simulation"},
        "spectrometer": {str(tied_chain.index): "trace"},
    }
    for chain in top.chains.values():
        for _, pin in chain.blocks:
            lower = int(chains.SCAN_IN.match(pin).group(1))
            if lower == skip_chain.index:
                expected["spectrometer"][str(chain.index)] = "trace"
            elif lower == enable_chain.index:
                expected["spectrometer"][str(chain.index)] = "simulation"
    with open(os.path.join(arguments.folder, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)

    print(f"engine chain {skip_chain.index}: {after} now skips {skipped}")
    print(f"engine chain {enable_chain.index}: scan enable of {held} held low")
    print(f"top chain {tied_chain.index}: scan input of {tied} tied high")
    for level, failing in expected.items():
        print(f"{level} must fail on chains {' '.join(sorted(failing, key=int))} alone")


def verify(arguments):
    with open(os.path.join(arguments.folder, "expected.json")) as handle:
        expected = json.load(handle)
    problems = []
    for level, failing in expected.items():
        path = os.path.join(arguments.folder, level, "result.json")
        if not os.path.exists(path):
            problems.append(f"{level}: no result, the check did not run to its end")
            continue
        with open(path) as handle:
            result = json.load(handle)
        if result["errors"]:
            problems.append(f"{level}: unexpected errors {result['errors'][:2]}")
        for row in result["chains"]:
            index = str(row["chain"])
            outcome = row["result"]
            if index not in failing:
                if outcome != "PASS":
                    problems.append(f"{level} chain {index} failed but holds no fault: {outcome}")
            elif failing[index] == "trace" and not outcome.startswith("FAIL trace"):
                problems.append(f"{level} chain {index} must fail its trace: {outcome}")
            elif failing[index] == "simulation" and not re.match(r"FAIL (random|flush)", outcome):
                problems.append(f"{level} chain {index} must fail in simulation: {outcome}")
        missing = set(failing) - {str(row["chain"]) for row in result["chains"]}
        if missing:
            problems.append(f"{level}: chains {sorted(missing)} are not in the table")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("SCAN SHIFT SELFTEST FAIL")
        return 1
    print("SCAN SHIFT SELFTEST PASS: the check failed on the planted faults' chains alone")
    return 0


def main():
    parser = argparse.ArgumentParser(description="planted faults for the scan shift self-test")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plant", help="write netlists with planted faults and the chains that must fail")
    command.add_argument("--engine", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--folder", required=True)
    command = commands.add_parser("verify", help="compare the check's results with the planted faults")
    command.add_argument("--folder", required=True)
    arguments = parser.parse_args()
    if arguments.command == "plant":
        plant(arguments)
        return 0
    return verify(arguments)


if __name__ == "__main__":
    sys.exit(main())
