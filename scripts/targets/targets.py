#!/usr/bin/env python3
# Targets outside the sign-off command
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(SCRIPTS))
ITEMS = ["utilization", "channels", "hold", "cells", "phase", "ir"]


class Unmeasured(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []
        self.misses = []
        self.notes = []

    def judge(self, target, level, figure, limit, ok, reason=""):
        self.rows.append((target, level, figure, limit, "pass" if ok else "FAIL"))
        if not ok:
            self.misses.append(f"{target}, {level}: {reason or figure}")

    def report(self, target, level, figure, limit="none"):
        self.rows.append((target, level, figure, limit, "report"))

    def unmeasured(self, target, level, limit, reason):
        self.rows.append((target, level, "not measured", limit, "FAIL"))
        self.misses.append(f"{target}, {level}: not measured, {reason}")

    def render(self):
        header = ("target", "level", "figure", "limit", "result")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(5)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        for row in self.rows:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append(rule)
        return "\n".join(lines)


def progress(text):
    print(text, file=sys.stderr, flush=True)


def literal(text):
    return f"``{text}``"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def openroad(script, environment, log):
    """Run one OpenROAD script and return its lines, which must end with done."""
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", "4", "-exit", os.path.join(SCRIPTS, script)]
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), cwd=ROOT,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unmeasured(f"openroad did not run {script}: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode or "done" not in lines:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "Error" in line]
        raise Unmeasured(f"openroad stopped in {script} ({errors[0] if errors else 'exit ' + str(result.returncode)}), see {log}")
    return lines


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Unmeasured(f"{path or 'no file'} does not exist ({what})")


class Database:
    """Outline, cell kinds, macros and named cells of one database."""

    def __init__(self, path, settings, log):
        need(path, "database")
        progress(f"reading {path}")
        environment = {
            "TARGETS_DB": path,
            "TARGETS_HOLD_NAMES": settings["hold_buffers"]["names"],
            "TARGETS_BUFFER_MASTERS": settings["hold_buffers"]["buffer_masters"],
            "TARGETS_CLOCK_TREE_NAMES": " ".join(settings["database"]["clock_tree_names"]),
            "TARGETS_SCAN_PIN": settings["database"]["scan_pin"],
        }
        self.path = path
        self.macros = []
        self.kinds = {}
        self.hold = []
        self.scan = None
        self.unplaced = None
        self.tree = None
        for line in openroad("database.tcl", environment, log):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("die", "core"):
                    setattr(self, words[0], [float(word) for word in words[1:5]])
                elif words[0] == "macro":
                    box = [float(word) for word in words[3:7]]
                    size = [float(word) for word in words[9:11]]
                    self.macros.append({"name": words[1], "master": words[2], "box": box, "orient": words[7], "size": size})
                elif words[0] == "kind":
                    self.kinds[words[1]] = (int(words[2]), float(words[3]))
                elif words[0] == "hold":
                    self.hold.append({"buffer": words[1] == "buffer", "master": words[2],
                                      "count": int(words[3]), "area": float(words[4])})
                elif words[0] == "scan":
                    self.scan = int(words[1])
                elif words[0] == "unplaced":
                    self.unplaced = int(words[1])
                elif words[0] == "tree":
                    self.tree = (int(words[1]), words[2:])
            except (ValueError, IndexError):
                raise Unmeasured(f"unread line from database.tcl: {line}")
        if not hasattr(self, "die") or not hasattr(self, "core") or self.scan is None or self.unplaced is None or self.tree is None \
                or set(self.kinds) != {"cell", "tie", "tap", "fill", "antenna"}:
            raise Unmeasured(f"database.tcl left figures out for {path}, see {log}")

    def width(self):
        return self.die[2] - self.die[0]

    def height(self):
        return self.die[3] - self.die[1]

    def outline(self):
        return f"{self.width():.2f} x {self.height():.2f} um, die {self.width() * self.height() / 1e6:.4f} mm2"

    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

    def macro_area(self):
        """Macro area inside the core."""
        total = 0.0
        for macro in self.macros:
            x0, y0, x1, y1 = macro["box"]
            width = min(x1, self.core[2]) - max(x0, self.core[0])
            height = min(y1, self.core[3]) - max(y0, self.core[1])
            total += max(width, 0.0) * max(height, 0.0)
        return total

    def cell_area(self):
        """Standard cell area with ties, taps and antenna diodes, fill and decap left out."""
        return sum(self.kinds[kind][1] for kind in ("cell", "tie", "tap", "antenna"))

    def cell_count(self):
        return sum(self.kinds[kind][0] for kind in ("cell", "tie", "tap", "antenna"))


def utilization(options, settings, table, cache):
    limits = settings["utilization"]
    target = limits["target_pct"]
    tolerance = limits["tolerance_points"]
    limit = f"{target:g}% within {tolerance:g} point either way"
    try:
        engine = cache.engine_placed()
    except Unmeasured as error:
        table.unmeasured("utilization", "engine", limit, str(error))
        return

    # Refuse a database after the clock tree, without scan or not placed
    count, names = engine.tree
    if count:
        table.unmeasured("utilization", "engine", limit,
                         f"{engine.path} holds {count} clock tree cells ({', '.join(names)}), so it is not before the clock tree")
        return
    if engine.scan == 0:
        table.unmeasured("utilization", "engine", limit, f"{engine.path} has no scan flop")
        return
    if engine.unplaced:
        table.unmeasured("utilization", "engine", limit, f"{engine.unplaced} standard cells of {engine.path} are not placed")
        return

    # Placed cells over the core less its macros
    free = engine.core_area() - engine.macro_area()
    placed = engine.cell_area()
    figure = 100 * placed / free
    off = figure - target
    table.judge("utilization", "engine", f"{figure:.2f}% ({number(placed)} of {number(free)} um2)", limit,
                abs(off) <= tolerance, f"{figure:.2f}% is {abs(off):.2f} points from {target:g}%, more than {tolerance:g}")

    # Tie cells and taps inside the figure
    ties, tie_area = engine.kinds["tie"]
    taps, tap_area = engine.kinds["tap"]
    table.report("utilization, tie cells", "engine",
                 f"{number(ties)} cells, {number(tie_area)} um2, {100 * tie_area / free:.2f} points", "included")
    table.report("utilization, tap cells", "engine",
                 f"{number(taps)} cells, {number(tap_area)} um2" if taps else "none, the kit needs no taps", "included")
    table.notes.append(
        f"Utilization is the area of every placed standard cell of {engine.path}, with scan flops ({number(engine.scan)}), "
        f"tie cells and taps, before the clock tree, over the core area less the macro area. "
        f"It passes within {tolerance:g} percentage point of {target:g}% either way.")


def channels(options, settings, table, cache):
    limits = settings["channels"]
    limit = f"at most {limits['max_um']:g} um"
    try:
        top = cache.top_placed()
    except Unmeasured as error:
        table.unmeasured("channels", "spectrometer", limit, str(error))
        return

    # Engines by index
    engines = {}
    for macro in top.macros:
        match = re.match(limits["engine_names"], macro["name"])
        if match:
            engines[int(match.group(1))] = macro
    if sorted(engines) != list(range(limits["engines"])):
        table.unmeasured("channels", "spectrometer", limit,
                         f"{top.path} holds engines {sorted(engines)}, not 0 to {limits['engines'] - 1}")
        return

    # Gap between neighbours from west to east
    for index in range(1, limits["engines"]):
        west = engines[index - 1]
        east = engines[index]
        gap = east["box"][0] - west["box"][2]
        name = f"channel {west['name']} to {east['name']}"
        table.judge(name, "spectrometer", f"{gap:.2f} um", limit, 0 < gap <= limits["max_um"],
                    f"{gap:.2f} um" + (" (the engines overlap or are out of order)" if gap <= 0 else f", over {limits['max_um']:g}"))

    # Outlines and the engine's cell area
    table.report("outline", "spectrometer", top.outline())
    try:
        engine = cache.engine_placed()
    except Unmeasured as error:
        table.unmeasured("outline", "engine", "none", str(error))
        return
    table.report("outline", "engine", engine.outline())
    size = engines[0]["size"]
    table.judge("engine abstract in the top", "spectrometer", f"{size[0]:.2f} x {size[1]:.2f} um",
                "the engine's outline", abs(size[0] - engine.width()) < 0.01 and abs(size[1] - engine.height()) < 0.01,
                f"the top places an engine of {size[0]:.2f} x {size[1]:.2f} um, the engine is {engine.width():.2f} x {engine.height():.2f} um")
    table.report("cell area, placed", "engine", f"{number(engine.cell_area())} um2 in {number(engine.cell_count())} cells")


def hold(options, settings, table, cache):
    limits = settings["hold_buffers"]
    limit = f"under {limits['max_share_pct']:g}%"
    for level, path in (("engine", options.engine_final), ("spectrometer", options.top_final)):
        try:
            database = cache.database(path)
        except Unmeasured as error:
            table.unmeasured("hold buffers", level, limit, str(error))
            continue

        # Every cell of the hold name must be a buffer
        others = [entry for entry in database.hold if not entry["buffer"]]
        if others:
            table.unmeasured("hold buffers", level, limit,
                             f"cells named as hold buffers are of {', '.join(entry['master'] for entry in others)}, not buffers")
            continue
        count = sum(entry["count"] for entry in database.hold)
        area = sum(entry["area"] for entry in database.hold)
        total = database.cell_area()
        share = 100 * area / total if total else float("nan")
        table.judge("hold buffers", level, f"{number(count)} cells, {number(area)} um2, {share:.2f}% of {number(total)} um2",
                    limit, share < limits["max_share_pct"], f"{share:.2f}% of the cell area is not under {limits['max_share_pct']:g}%")
    table.notes.append(
        f"Hold buffers are the cells whose name matches {literal(limits['names'])}, the name that repair_timing -hold gives them, "
        f"counted in the final databases. The cell area leaves fill, decap and macros out.")


def cells(options, settings, table, cache):
    limit = "none"
    files = options.cell_files
    missing = [path for path in files if not os.path.isfile(path)]
    present = [path for path in files if os.path.isfile(path)]
    if not present:
        table.unmeasured("removed cells", "both", limit, f"none of {', '.join(files)} exists")
        return

    # Run the project's cell check on what exists
    progress(f"checking cells in {len(present)} files")
    log = os.path.join(options.out, "check_cells.log")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_cells.py"), *present],
                            cwd=ROOT, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    offending = 0
    for line in result.stdout.splitlines():
        match = re.match(r"^(\S+): \d+ cells.*, (\d+) offending$", line)
        if match:
            offending += int(match.group(2))
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if not re.match(r"^(PASS|FAIL): ", verdict) or (result.returncode == 0) != verdict.startswith("PASS"):
        table.unmeasured("removed cells", "both", limit, f"scripts/check_cells.py gave no verdict, see {log}")
        return
    figure = f"{offending} in {len(present)} files"
    if missing:
        table.unmeasured("removed cells", "both", limit,
                         f"{figure}, and {len(missing)} files do not exist: {', '.join(missing)}")
        return
    table.judge("removed cells", "both", figure, limit, result.returncode == 0,
                f"{verdict}, see {log}")


def phase(options, settings, table, cache):
    limits = settings["phase"]
    most = limits["max_cycles"]
    limit = f"at most {most}, equal at every engine"
    environment = {
        "TARGETS_DATA_PIN": limits["data_pin"],
        "TARGETS_BLOCK_PINS": limits["engine_pins"],
        "TARGETS_START": limits["start"],
        "TARGETS_STAGE_LIMIT": str(limits["stage_limit"]),
        "PNR": options.out,
        "ENGINE_VIEWS": options.engine_views,
    }
    try:
        need(options.top_netlist, "top netlist")
        need(options.engine_netlist, "engine netlist")
        need(os.path.join(options.engine_views, "engine.lef"), "engine abstract")
        progress(f"tracing the phase in {options.top_netlist} and {options.engine_netlist}")
        top = openroad("phase.tcl", dict(environment, LEVEL="spectrometer", TARGETS_NETLIST=options.top_netlist),
                       os.path.join(options.out, "phase_spectrometer.log"))
        engine = openroad("phase.tcl", dict(environment, LEVEL="engine", TARGETS_NETLIST=options.engine_netlist),
                          os.path.join(options.out, "phase_engine.log"))
    except Unmeasured as error:
        table.unmeasured("phase latency", "both", limit, str(error))
        return

    # The engine's first register behind each phase port
    ports = {}
    for line in engine:
        words = line.split()
        if words[:1] == ["port"]:
            ports[words[1]] = int(words[2])
    unregistered = sorted(port for port, count in ports.items() if count == 0)
    if not ports or unregistered:
        table.unmeasured("phase latency", "engine", limit,
                         f"engine phase ports without a register behind them: {', '.join(unregistered) or 'no port found'}")
        return

    # Top stages from the predictor register to each engine pin
    starts = 0
    blocks = {}
    reached = {}
    drivers = {}
    loops = []
    for line in top:
        words = line.split()
        if words[:1] == ["start"]:
            starts = int(words[1])
        elif words[:1] == ["block"]:
            blocks[words[1]] = int(words[2])
        elif words[:1] == ["reach"]:
            instance, pin, stage, origin = words[1], words[2], int(words[3]), words[4]
            reached.setdefault(instance, {}).setdefault(pin, set()).add(stage)
            drivers.setdefault(origin, set()).add(instance)
        elif words[:1] == ["loop"]:
            loops.append(words[1])
    if starts == 0:
        table.unmeasured("phase latency", "spectrometer", limit, f"no register matches {limits['start']}")
        return
    if loops:
        table.notes.append(f"The phase trace met registers that feed back on themselves: {', '.join(map(literal, loops[:3]))}.")

    # Cycles to each engine's first phase register
    engines = sorted(name for name in blocks if re.match(settings["channels"]["engine_names"], name))
    if not engines:
        table.unmeasured("phase latency", "spectrometer", limit, "no engine instance has phase pins")
        return
    latencies = {}
    for name in engines:
        pins = reached.get(name, {})
        cycles = sorted({stage + 1 for stages in pins.values() for stage in stages})
        if len(pins) < blocks[name]:
            table.unmeasured(f"phase latency to {name}", "both", limit,
                             f"{blocks[name] - len(pins)} of {blocks[name]} phase pins are not reached from the predictor register")
            continue
        latencies[name] = cycles
        figure = f"{', '.join(map(str, cycles))} cycles on {len(pins)} bits"
        faults = (["the bits differ"] if len(cycles) > 1 else []) + ([f"{cycles[-1]} is over {most}"] if cycles[-1] > most else [])
        table.judge(f"phase latency to {name}", "both", figure, limit, not faults, f"{figure}, {' and '.join(faults)}")
    if len(latencies) == len(engines):
        values = {tuple(cycles) for cycles in latencies.values()}
        table.judge("phase latency, equal at every engine", "both",
                    ", ".join("/".join(map(str, cycles)) for cycles in latencies.values()), "equal at every engine",
                    len(values) == 1, "the engines see the phase after different numbers of cycles")

    # Registers at the engine pins that serve more than one engine
    shared = sorted(origin for origin, instances in drivers.items() if len(instances) > 1)
    if shared:
        table.report("phase registers shared by engines", "spectrometer",
                     f"{len(shared)}, such as {literal(shared[0])}")
    table.notes.append(
        f"Phase latency counts the register stages from the predictor register ({starts} registers matching "
        f"{literal(limits['start'])}) through the top's netlist to each engine's phase pins, plus the engine's own first "
        f"register behind each pin, following only the {literal(limits['data_pin'])} pin of each register.")


def ir(options, settings, table, cache):
    total = settings["ir_drop"]["total_pct"]
    drops = {}
    for level, path, limits_file in (("engine", options.engine_report, options.engine_limits),
                                     ("spectrometer", options.top_report, options.top_limits)):
        try:
            need(limits_file, "sign-off limits")
            with open(limits_file, "rb") as handle:
                share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
            if share is None:
                raise Unmeasured(f"{limits_file} gives no ir_drop_pct")
        except (Unmeasured, tomllib.TOMLDecodeError) as error:
            table.unmeasured("static IR drop", level, "the level's share", str(error))
            continue
        limit = f"{level} share {share:g}%"
        try:
            drops[level] = read_drops(path, level)
        except Unmeasured as error:
            table.unmeasured("static IR drop", level, limit, str(error))
            continue
        for rail, (value, where) in sorted(drops[level].items()):
            table.judge(f"static IR drop {rail}", level, f"{value:.3g}% ({where.split(' at ')[0]})", limit, value <= share,
                        f"{value:.3g}% is over the {level} share of {share:g}%")

    # The levels' drops add on each rail
    if len(drops) == 2:
        for rail in sorted(set(drops["engine"]) | set(drops["spectrometer"])):
            if rail not in drops["engine"] or rail not in drops["spectrometer"]:
                table.unmeasured(f"static IR drop {rail}", "both", f"{total:g}%", "the rail is in only one level's report")
                continue
            value = drops["engine"][rail][0] + drops["spectrometer"][rail][0]
            table.judge(f"static IR drop {rail}", "both", f"{value:.3g}%", f"{total:g}%", value <= total,
                        f"engine and top add up to {value:.3g}%, over {total:g}%")


def read_drops(path, level):
    """The worst drop of each rail from a sign-off report."""
    if not os.path.isfile(path):
        raise Unmeasured(f"no sign-off report at {path}; run signoff run signoff/{level}.toml")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Unmeasured(f"{path} is not readable: {error}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise Unmeasured(f"the sign-off run of {path} left the ir check out")

    # Refuse a report of another database than the one there now
    for input_path, digest in report.get("inputs", {}).items():
        if input_path.endswith(".odb") and os.path.isfile(input_path) and sha256(input_path) != digest:
            raise Unmeasured(f"{path} was made from another {input_path} than the one there now")

    check = report["checks"]["ir"]
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"^([-+0-9.eE]+) %.*?, (.*)$", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Unmeasured(f"the drop of {rail} could not be read: {item.get('text', '')}")
        drops[rail] = (float(match.group(1)), match.group(2))
    if not drops:
        notes = "; ".join(check.get("notes", [])) or check.get("status", "")
        raise Unmeasured(f"the ir check of {path} gives no drop ({notes})")
    return drops


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Cache:
    """Each database is read once."""

    def __init__(self, options, settings):
        self.options = options
        self.settings = settings
        self.read = {}

    def database(self, path):
        if path not in self.read:
            log = os.path.join(self.options.out, re.sub(r"\W+", "_", path).strip("_") + ".log")
            try:
                self.read[path] = Database(path, self.settings, log)
            except Unmeasured as error:
                self.read[path] = error
        if isinstance(self.read[path], Unmeasured):
            raise self.read[path]
        return self.read[path]

    def engine_placed(self):
        return self.database(self.options.engine_placed)

    def top_placed(self):
        return self.database(self.options.top_placed)


def load_settings(path, overrides):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    for override in overrides:
        key, _, value = override.partition("=")
        section, _, name = key.partition(".")
        if section not in settings or name not in settings[section]:
            sys.exit(f"error: {key} is not a setting of {path}")
        kind = type(settings[section][name])
        settings[section][name] = kind(value) if kind in (int, float) else value
    return settings


def main():
    parser = argparse.ArgumentParser(description="Measure the targets that the sign-off command does not measure")
    parser.add_argument("--only", default=",".join(ITEMS), help="comma list of " + ", ".join(ITEMS))
    parser.add_argument("--settings", default=os.path.join(SCRIPTS, "targets.toml"))
    parser.add_argument("--set", action="append", default=[], metavar="SECTION.KEY=VALUE", help="override a setting")
    parser.add_argument("--out", default="build/targets")
    parser.add_argument("--engine-placed", default="build/engine/pnr/4_place.odb")
    parser.add_argument("--top-placed", default="build/spectrometer/pnr/4_place.odb")
    parser.add_argument("--engine-final", default="build/engine/final/engine.odb")
    parser.add_argument("--top-final", default="build/spectrometer/final/spectrometer.odb")
    parser.add_argument("--engine-netlist", default="build/engine/final/engine.v")
    parser.add_argument("--top-netlist", default="build/spectrometer/final/spectrometer.v")
    parser.add_argument("--engine-views", default="build/engine/views")
    parser.add_argument("--cell-files", nargs="*", default=[
        "build/engine/synth.v", "build/spectrometer/synth.v", "build/engine/final/engine.v",
        "build/spectrometer/final/spectrometer.v", "build/engine/final/engine.odb",
        "build/spectrometer/final/spectrometer.odb"])
    parser.add_argument("--engine-report", default="build/signoff/engine/report.json")
    parser.add_argument("--top-report", default="build/signoff/spectrometer/report.json")
    parser.add_argument("--engine-limits", default="signoff/engine.limits.toml")
    parser.add_argument("--top-limits", default="signoff/spectrometer.limits.toml")
    options = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(options.out, exist_ok=True)
    settings = load_settings(options.settings, options.set)
    chosen = [item for item in options.only.split(",") if item]
    if not chosen or any(item not in ITEMS for item in chosen):
        sys.exit(f"error: --only takes {', '.join(ITEMS)}")

    # Measure each chosen target
    table = Table()
    cache = Cache(options, settings)
    functions = {"utilization": utilization, "channels": channels, "hold": hold, "cells": cells, "phase": phase, "ir": ir}
    for item in chosen:
        progress(f"measuring {item}")
        functions[item](options, settings, table, cache)

    # Print the table, the notes and the misses, and keep them for the documents
    judged = [row for row in table.rows if row[4] != "report"]
    verdict = f"TARGETS FAIL: {len(table.misses)} of {len(judged)} rows missed or not measured" if table.misses \
        else f"TARGETS PASS: {len(judged)} rows"
    misses = ["These rows missed their limit or could not be measured:", "\n".join(f"- {miss}" for miss in table.misses)]
    text = "\n\n".join([table.render()] + table.notes + (misses if table.misses else [])) + "\n"
    with open(os.path.join(options.out, "targets.rst"), "w") as handle:
        handle.write(text)
    print("\n\n".join([table.render()] + table.notes) + "\n")
    for miss in table.misses:
        print(f"miss: {miss}")
    print(verdict)
    return 1 if table.misses else 0


if __name__ == "__main__":
    sys.exit(main())
