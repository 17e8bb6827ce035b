#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chains
import netlist

PERIOD_NS = 40
FLUSH = [0, 1, 1, 0]


def read_models(paths):
    models = {}
    for path in paths:
        models.update(netlist.read_ports(path))
    return models


def stream_lengths(longest):
    """Random part, flush part and the tail that brings both out of the longest chain"""
    random_bits = longest + 64
    flush_bits = longest + 64 - (longest % 4)
    return random_bits, flush_bits, random_bits + flush_bits + longest


def chain_stream(seed, index, random_bits, flush_bits, cycles):
    generator = random.Random(seed * 1000 + index)
    stream = [generator.getrandbits(1) for _ in range(random_bits)]
    stream += [FLUSH[bit % 4] for bit in range(flush_bits)]
    stream += [generator.getrandbits(1) for _ in range(cycles - len(stream))]
    return stream


def bench_text(module, cycles, stimulus):
    """Bench that shifts the stimulus in and prints scan_out before every rising edge"""
    width = len(module.port_bits("scan_in"))
    declarations = []
    connections = []
    randomize = []
    for port in module.ports:
        direction = module.directions[port]
        bounds = module.ranges.get(port)
        size = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction != "input":
            connections.append(f".{port}()")

        # Drive every clock from the tester's shift clock
        elif port.startswith("clk_"):
            connections.append(f".{port}(clock)")

        # Release the resets, since the synchronizers' scan bypass hands the port's level to every flop
        elif port.startswith("rst_") and port.endswith("_n"):
            connections.append(f".{port}(1'b1)")
        elif port.startswith("rst_"):
            raise SystemExit(f"reset {port} is not active low")
        elif port in ("scan_mode", "scan_enable"):
            connections.append(f".{port}(1'b1)")

        # Give functional inputs new random values every cycle, which a flop out of scan would take
        else:
            signal = f"random_{port}"
            declarations.append(f"  logic [{size - 1}:0] {signal};")
            words = ", ".join(["$urandom()"] * ((size + 31) // 32))
            randomize.append(f"      {signal} = {size}'({{{words}}});")
            connections.append(f".{port}({signal})")

    lines = [
        "// Shift mode bench",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] stimulus [CYCLES];",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        *declarations,
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    $readmemh(\"{stimulus}\", stimulus);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        *randomize,
        f"      #{PERIOD_NS // 4};",
        "      $display(\"shift %0d %h\", cycle, scan_out);",
        f"      #{PERIOD_NS // 4} clock = 1'b1;",
        f"      #{PERIOD_NS // 2} clock = 1'b0;",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(arguments):
    models = read_models(arguments.models)
    modules = {}
    for path in arguments.netlists:
        print(f"reading {path}", flush=True)
        netlist.read_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")

    print(f"tracing the chains of {arguments.top}", flush=True)
    tracer = chains.Tracer(modules, models)
    top = tracer.trace(arguments.top)
    records = []
    for name, result in tracer.results.items():
        for error in result.errors:
            print(f"{name}: {error}")
    for index in sorted(top.chains):
        records.append(top.chains[index].record())
    longest = max([record["length"] for record in records] + [1])
    random_bits, flush_bits, cycles = stream_lengths(longest)

    # Write one stream a chain, scan_in[0] in the lowest bit
    os.makedirs(arguments.folder, exist_ok=True)
    width = len(modules[arguments.top].port_bits("scan_in"))
    streams = [chain_stream(arguments.seed, index, random_bits, flush_bits, cycles) for index in range(width)]
    stimulus = os.path.join(arguments.folder, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")

    with open(os.path.join(arguments.folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench_text(modules[arguments.top], cycles, os.path.abspath(stimulus)))

    summary = {
        "top": arguments.top,
        "netlists": arguments.netlists,
        "seed": arguments.seed,
        "random_bits": random_bits,
        "flush_bits": flush_bits,
        "cycles": cycles,
        "width": width,
        "errors": [f"{name}: {error}" for name, result in tracer.results.items() for error in result.errors],
        "chains": records,
    }
    with open(os.path.join(arguments.folder, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{len(records)} chains traced, longest {longest} flops, {cycles} shift cycles", flush=True)


def diagnose(observed, expected_stream, start):
    """Short cause of a mismatch: stuck, inverted or another delay"""
    window = observed[start:]
    if len(set(window)) == 1:
        return f"stuck at {window[0]}"
    length = len(observed)
    for delay in range(length):
        pairs = [(observed[cycle], expected_stream[cycle - delay]) for cycle in range(max(delay, start), length)]
        if len(pairs) < 64:
            break
        if all(left == right for left, right in pairs):
            return f"stream arrives after {delay} cycles"
        if all(left != right for left, right in pairs):
            return f"inverted stream after {delay} cycles"
    return "no delay of the stream matches"


def judge(arguments):
    for path in (os.path.join(arguments.folder, "chains.json"), arguments.log):
        if not os.path.exists(path):
            print(f"SCAN SHIFT FAIL: {path} is missing")
            return 1
    with open(os.path.join(arguments.folder, "chains.json")) as handle:
        summary = json.load(handle)
    cycles = summary["cycles"]
    random_bits = summary["random_bits"]
    flush_bits = summary["flush_bits"]

    # Read scan_out of every cycle from the simulation log
    words = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([0-9a-fA-FxXzZ]+)\s*$", line)
            if match:
                text = match.group(2)
                words[int(match.group(1))] = None if re.search(r"[xXzZ]", text) else int(text, 16)
            elif line.startswith("shift done"):
                finished = True
    failures = list(summary["errors"])
    if not finished or len(words) != cycles:
        failures.append(f"simulation log {arguments.log} holds {len(words)} of {cycles} cycles")

    rows = []
    for record in summary["chains"]:
        index = record["chain"]
        length = record["length"]
        stream = chain_stream(summary["seed"], index, random_bits, flush_bits, cycles)
        observed = [None if words.get(cycle) is None else (words[cycle] >> index) & 1 for cycle in range(cycles)]
        if record["error"] is not None:
            result = f"FAIL trace: {record['error']}"
        elif len(words) != cycles:
            result = "FAIL no simulation"
        else:
            parts = []
            for name, first, last in (("random", 0, random_bits), ("flush", random_bits, random_bits + flush_bits)):
                wrong = [bit for bit in range(first, last) if observed[bit + length] != stream[bit]]
                if wrong:
                    parts.append(f"{name} {len(wrong)} of {last - first} bits wrong from bit {wrong[0] - first}")
            if parts:
                known = [0 if bit is None else bit for bit in observed]
                result = "FAIL " + ", ".join(parts) + f" ({diagnose(known, stream, length)})"
            else:
                result = "PASS"
        if result != "PASS":
            failures.append(f"chain {index}: {result}")
        if record["error"] is not None:
            rows.append((index, "-", "-", result))
        else:
            rows.append((index, record["domain"], length, result))

    if not rows:
        failures.append("no chain was traced")

    # Print the table
    print(f"{summary['top']}: {len(rows)} chains, {random_bits} random and {flush_bits} flush bits a chain")
    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  result")
    for index, domain, length, result in rows:
        print(f"{index:>5}  {domain:<10} {length:>6}  {result}")
    for error in summary["errors"]:
        print(f"FAIL {error}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"SCAN SHIFT {verdict} {summary['top']}: {len(rows) - sum(1 for row in rows if row[3] != 'PASS')} of {len(rows)} chains shift")
    with open(os.path.join(arguments.folder, "result.json"), "w") as handle:
        json.dump({"top": summary["top"], "verdict": verdict,
                   "failing": [row[0] for row in rows if row[3] != "PASS"],
                   "errors": summary["errors"],
                   "chains": [{"chain": row[0], "clock": row[1], "length": row[2], "result": row[3]} for row in rows]},
                  handle, indent=1)
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="trace the chains and write the bench and its stimulus")
    command.add_argument("--top", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("judge", help="compare every scan_out with its delayed stream")
    command.add_argument("--folder", required=True)
    command.add_argument("--log", required=True)

    arguments = parser.parse_args()
    if arguments.command == "judge":
        return judge(arguments)
    try:
        prepare(arguments)
    except (KeyError, ValueError, OSError, netlist.NetlistError) as error:
        print(f"SCAN SHIFT FAIL {arguments.top}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
